// ============================================================================
// trk_ahb_regs.v  AHB-Lite slave and hclk-domain registers
// ============================================================================

module trk_ahb_regs #(
    parameter NTAPS = 4
) (
    input  wire        hclk,
    input  wire        hresetn,
    input  wire        hsel,
    input  wire [11:0] haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire [31:0] hwdata,
    input  wire        hready,
    output reg  [31:0] hrdata,
    output reg         hreadyout,
    output reg         hresp,
    output reg         irq,
    input  wire        sample_ready,
    output wire        reg_req,
    output reg  [5:0]  reg_addr,
    output reg         reg_write,
    output reg  [31:0] reg_wdata,
    input  wire        reg_ack,
    input  wire [31:0] reg_rdata,
    input  wire        reg_error,
    output wire        bist_req,
    input  wire        bist_ack,
    input  wire [3:0]  event_pending,
    output wire [3:0]  event_ack,
    input  wire        bist_busy,
    input  wire        bist_done,
    input  wire        bist_fail,
    input  wire [3:0]  bist_fail_macro
);

    localparam [31:0] ID_VALUE = 32'h5452_4b01;

    // hclk register word indexes
    localparam [5:0] ID         = 6'd0;
    localparam [5:0] STATUS     = 6'd1;
    localparam [5:0] IRQ_STATUS = 6'd2;
    localparam [5:0] IRQ_ENABLE = 6'd3;
    localparam [5:0] BIST_CTRL  = 6'd4;

    // Read data sources
    localparam [2:0] READ_NONE       = 3'd0;
    localparam [2:0] READ_ID         = 3'd1;
    localparam [2:0] READ_STATUS     = 3'd2;
    localparam [2:0] READ_IRQ_STATUS = 3'd3;
    localparam [2:0] READ_IRQ_ENABLE = 3'd4;
    localparam [2:0] READ_SAMPLE     = 3'd5;

    localparam [1:0] OKAY         = 2'd0;
    localparam [1:0] ERROR_FIRST  = 2'd1;
    localparam [1:0] ERROR_SECOND = 2'd2;
    localparam [1:0] WAIT         = 2'd3;

    // ========================================================================
    // Synchronizers
    // ========================================================================

    // Sample-domain levels are synchronized without reset. hclk runs during
    // hresetn, so they are already true at release and the first address
    // phase after it sees the real sample ready and BIST state.

    wire       sample_ready_sync;
    wire       busy_sync;
    wire       done_sync;
    wire       fail_sync;
    wire [3:0] fail_macro_sync;

    trk_sync u_ready_sync (
        .clk   (hclk),
        .rst_n (1'b1),
        .d     (sample_ready),
        .q     (sample_ready_sync)
    );

    trk_sync u_busy_sync (
        .clk   (hclk),
        .rst_n (1'b1),
        .d     (bist_busy),
        .q     (busy_sync)
    );

    trk_sync u_done_sync (
        .clk   (hclk),
        .rst_n (1'b1),
        .d     (bist_done),
        .q     (done_sync)
    );

    trk_sync u_fail_sync (
        .clk   (hclk),
        .rst_n (1'b1),
        .d     (bist_fail),
        .q     (fail_sync)
    );

    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : g_fail_macro_sync
            trk_sync u_sync (
                .clk   (hclk),
                .rst_n (1'b1),
                .d     (bist_fail_macro[index]),
                .q     (fail_macro_sync[index])
            );
        end
    endgenerate

    // ========================================================================
    // Address phase decode
    // ========================================================================

    wire [5:0] word        = haddr[7:2];
    wire       transfer    = hsel & hready & htrans[1];
    wire       word_access = (hsize == 3'b010) & (haddr[1:0] == 2'b00);
    wire       hclk_area   = (haddr[11:8] == 4'h0);
    wire       sample_area = (haddr[11:8] == 4'h1);

    wire hclk_mapped    = hclk_area & (word <= BIST_CTRL);
    wire hclk_read_only = (word == ID) | (word == STATUS);

    // Sample words: 0..11 registers, 16.. the TAP_I/TAP_Q pairs
    wire tap_word         = (word >= 6'd16) & (word < 6'd16 + 2*NTAPS);
    wire sample_mapped    = sample_area & ((word <= 6'd11) | tap_word);
    wire sample_read_only = (word == 6'd4) | (word == 6'd5) | (word == 6'd10) | (word == 6'd11) | tap_word;

    // Both sample-domain words and a BIST start need the sample domain
    wire needs_sample = sample_mapped | (hclk_mapped & hwrite & (word == BIST_CTRL));

    wire access_error = ~word_access
                      | ~(hclk_mapped | sample_mapped)
                      | (hwrite & hclk_mapped & hclk_read_only)
                      | (hwrite & sample_mapped & sample_read_only)
                      | (needs_sample & ~sample_ready_sync);

    wire [2:0] hclk_select = (word == ID)         ? READ_ID :
                             (word == IRQ_STATUS) ? READ_IRQ_STATUS :
                             (word == IRQ_ENABLE) ? READ_IRQ_ENABLE :
                                                    READ_STATUS;

    // ========================================================================
    // Transfer control
    // ========================================================================

    reg  [1:0]  state;
    reg  [2:0]  read_select;
    reg         write_phase;
    reg  [5:0]  write_word;
    reg         launch;
    reg  [31:0] sample_rdata;
    wire        request_done;
    wire        request_abort;

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            state        <= OKAY;
            hreadyout    <= 1'b1;
            hresp        <= 1'b0;
            read_select  <= READ_NONE;
            write_phase  <= 1'b0;
            write_word   <= 6'd0;
            launch       <= 1'b0;
        end else begin
            launch      <= 1'b0;
            write_phase <= 1'b0;

            case (state)
                OKAY, ERROR_SECOND: begin
                    read_select <= READ_NONE;
                    hreadyout   <= 1'b1;
                    hresp       <= 1'b0;
                    state       <= OKAY;
                    if (transfer) begin
                        if (access_error) begin
                            hreadyout <= 1'b0;
                            hresp     <= 1'b1;
                            state     <= ERROR_FIRST;
                        end else if (sample_area) begin
                            hreadyout   <= 1'b0;
                            launch      <= 1'b1;
                            read_select <= READ_SAMPLE;
                            state       <= WAIT;
                        end else begin
                            write_phase <= hwrite;
                            write_word  <= word;
                            read_select <= hwrite ? READ_NONE : hclk_select;
                        end
                    end
                end

                ERROR_FIRST: begin
                    hreadyout <= 1'b1;
                    state     <= ERROR_SECOND;
                end

                WAIT: begin
                    if (request_abort || (request_done && reg_error)) begin
                        hresp <= 1'b1;
                        state <= ERROR_FIRST;
                    end else if (request_done) begin
                        hreadyout <= 1'b1;
                        state     <= OKAY;
                    end
                end

                default: begin
                    state <= OKAY;
                end
            endcase
        end
    end

    // Request fields carry no reset, so a request seen by the sample side
    // during an hclk reset is still the one that was sent. The write data
    // is held one cycle ahead of the request.
    wire sample_accept = (state == OKAY || state == ERROR_SECOND) & transfer & ~access_error & sample_area;

    always @(posedge hclk) begin
        if (sample_accept) begin
            reg_addr  <= word;
            reg_write <= hwrite;
        end
        if (launch)
            reg_wdata <= hwdata;
        if (request_done)
            sample_rdata <= reg_rdata;
    end

    trk_handshake_req u_reg_request (
        .clk        (hclk),
        .rst_n      (hresetn),
        .peer_ready (sample_ready_sync),
        .start      (launch),
        .ack_async  (reg_ack),
        .req        (reg_req),
        .done       (request_done),
        .abort      (request_abort),
        .busy       ()
    );

    // ========================================================================
    // Interrupt
    // ========================================================================

    reg  [3:0] irq_status;
    reg  [3:0] irq_enable;
    wire [3:0] event_set;
    wire [3:0] status_clear = (write_phase && write_word == IRQ_STATUS) ? hwdata[3:0] : 4'd0;

    generate
        for (index = 0; index < 4; index = index + 1) begin : g_event
            trk_event_receive u_receive (
                .clk           (hclk),
                .rst_n         (hresetn),
                .peer_ready    (sample_ready_sync),
                .pending_async (event_pending[index]),
                .event_pulse   (event_set[index]),
                .ack           (event_ack[index])
            );
        end
    endgenerate

    // An event in the cycle of a clearing write stays set
    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            irq_status <= 4'd0;
            irq_enable <= 4'd0;
            irq        <= 1'b0;
        end else begin
            irq_status <= (irq_status & ~status_clear) | event_set;
            if (write_phase && write_word == IRQ_ENABLE)
                irq_enable <= hwdata[3:0];
            irq <= |(irq_status & irq_enable);
        end
    end

    // ========================================================================
    // BIST start
    // ========================================================================

    wire bist_start = write_phase & (write_word == BIST_CTRL) & hwdata[0];
    wire bist_request_busy;

    trk_handshake_req u_bist_request (
        .clk        (hclk),
        .rst_n      (hresetn),
        .peer_ready (sample_ready_sync),
        .start      (bist_start),
        .ack_async  (bist_ack),
        .req        (bist_req),
        .done       (),
        .abort      (),
        .busy       (bist_request_busy)
    );

    // ========================================================================
    // Read data
    // ========================================================================

    // A start in flight reads as busy until the sample side shows it
    wire [31:0] status_word = {24'd0, fail_macro_sync, fail_sync, done_sync,
                               busy_sync | bist_request_busy, sample_ready_sync};

    // Selected by the address phase, sampled from the registers' state in the
    // data phase, so a read right after a write returns the written value
    always @(*) begin
        case (read_select)
            READ_ID:         hrdata = ID_VALUE;
            READ_STATUS:     hrdata = status_word;
            READ_IRQ_STATUS: hrdata = {28'd0, irq_status};
            READ_IRQ_ENABLE: hrdata = {28'd0, irq_enable};
            READ_SAMPLE:     hrdata = sample_rdata;
            default:         hrdata = 32'd0;
        endcase
    end

endmodule
