// ============================================================================
// trk_sample_regs.v  Sample-domain registers and crossing ends
// ============================================================================

module trk_sample_regs #(
    parameter NTAPS = 4
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  hclk_ready,
    input  wire                  tck_ready,
    input  wire                  reg_req,
    input  wire [5:0]            reg_addr,
    input  wire                  reg_write,
    input  wire [31:0]           reg_wdata,
    output wire                  reg_ack,
    output reg  [31:0]           reg_rdata,
    output reg                   reg_error,
    input  wire                  ahb_bist_req,
    output wire                  ahb_bist_ack,
    input  wire                  tap_bist_req,
    output wire                  tap_bist_ack,
    output wire [3:0]            event_pending,
    input  wire [3:0]            event_ack,
    output reg                   adapt_en,
    output reg  [3:0]            lms_shift,
    output reg  [4:0]            win_log2,
    output reg  [16:0]           count_floor,
    output reg  [31:0]           power_floor,
    output reg                   win_restart,
    input  wire [15:0]           eps_i,
    input  wire [15:0]           eps_q,
    input  wire [15:0]           eps_live_i,
    input  wire [15:0]           eps_live_q,
    input  wire                  eps_valid,
    input  wire                  floor_flag,
    input  wire [16:0]           win_valid,
    input  wire [31:0]           win_count,
    input  wire                  window_pulse,
    input  wire                  adapt_hold,
    input  wire                  slip_pulse,
    input  wire                  range_err_pulse,
    input  wire [NTAPS*64-1:0]   taps,
    output reg                   set_req,
    output reg  [7:0]            set_index,
    output reg                   store_rd_req,
    output reg                   store_wr_req,
    output reg  [7:0]            store_index,
    output reg  [2:0]            store_part,
    output reg  [31:0]           store_wdata,
    output reg                   store_lost_clear,
    input  wire                  req_done,
    input  wire [31:0]           store_rdata,
    input  wire                  set_done_pulse,
    input  wire [7:0]            live_index,
    input  wire                  live_valid,
    input  wire                  store_lost,
    input  wire                  seq_busy,
    output wire                  bist_request,
    input  wire                  bist_busy,
    input  wire                  bist_done_pulse
);

    // Register word indexes (byte address 0x100 + 4 * index)
    localparam [5:0] CTRL          = 6'd0;
    localparam [5:0] SAMPLE_STATUS = 6'd1;
    localparam [5:0] COUNT_FLOOR   = 6'd2;
    localparam [5:0] POWER_FLOOR   = 6'd3;
    localparam [5:0] EPS           = 6'd4;
    localparam [5:0] WIN_VALID     = 6'd5;
    localparam [5:0] SLIP_COUNT    = 6'd6;
    localparam [5:0] SET_SELECT    = 6'd7;
    localparam [5:0] STORE_ADDR    = 6'd8;
    localparam [5:0] STORE_DATA    = 6'd9;
    localparam [5:0] EPS_LIVE      = 6'd10;
    localparam [5:0] WIN_COUNT     = 6'd11;
    localparam [5:0] TAP_FIRST     = 6'd16;

    // ========================================================================
    // Crossing ends
    // ========================================================================

    wire hclk_ready_sync;
    wire tck_ready_sync;
    wire reg_take;
    wire ahb_bist_take;
    wire tap_bist_take;
    reg  respond;

    trk_sync u_hclk_ready_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (hclk_ready),
        .q     (hclk_ready_sync)
    );

    trk_sync u_tck_ready_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (tck_ready),
        .q     (tck_ready_sync)
    );

    trk_handshake_rsp u_reg_response (
        .clk        (clk),
        .rst_n      (rst_n),
        .peer_ready (hclk_ready_sync),
        .req_async  (reg_req),
        .done       (respond),
        .request    (reg_take),
        .ack        (reg_ack)
    );

    trk_handshake_rsp u_ahb_bist_response (
        .clk        (clk),
        .rst_n      (rst_n),
        .peer_ready (hclk_ready_sync),
        .req_async  (ahb_bist_req),
        .done       (ahb_bist_take),
        .request    (ahb_bist_take),
        .ack        (ahb_bist_ack)
    );

    trk_handshake_rsp u_tap_bist_response (
        .clk        (clk),
        .rst_n      (rst_n),
        .peer_ready (tck_ready_sync),
        .req_async  (tap_bist_req),
        .done       (tap_bist_take),
        .request    (tap_bist_take),
        .ack        (tap_bist_ack)
    );

    // Starts from AHB and TAP in one cycle give one run
    assign bist_request = ahb_bist_take | tap_bist_take;

    // Events: window, slip, set done, BIST done
    wire [3:0] event_pulse = {bist_done_pulse, set_done_pulse, slip_pulse, window_pulse};

    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : g_event
            trk_event_send u_send (
                .clk         (clk),
                .rst_n       (rst_n),
                .peer_ready  (hclk_ready_sync),
                .event_pulse (event_pulse[index]),
                .ack_async   (event_ack[index]),
                .pending     (event_pending[index])
            );
        end
    endgenerate

    // ========================================================================
    // Request decode
    // ========================================================================

    reg  [5:0]  access_addr;
    reg         access_write;
    reg  [31:0] access_wdata;
    reg         access_valid;
    reg         waiting;
    reg         range_err;
    reg  [31:0] slip_count;

    wire store_blocked = bist_busy | seq_busy;
    wire ctrl_legal    = (access_wdata[12:8] >= 5'd6) && (access_wdata[12:8] <= 5'd16);
    wire access_store      = (access_addr == SET_SELECT && access_write) || access_addr == STORE_DATA;

    // Held request fields are taken only once the synchronized req is seen
    always @(posedge clk) begin
        if (reg_take) begin
            access_addr  <= reg_addr;
            access_write <= reg_write;
            access_wdata <= reg_wdata;
        end
    end

    wire [5:0]  tap_word = access_addr - TAP_FIRST;
    reg  [31:0] read_value;

    always @(*) begin
        case (access_addr)
            CTRL:          read_value = {19'd0, win_log2, lms_shift, 3'd0, adapt_en};
            SAMPLE_STATUS: read_value = {25'd0, seq_busy, live_valid, store_lost, adapt_hold,
                                         range_err, floor_flag, eps_valid};
            COUNT_FLOOR:   read_value = {15'd0, count_floor};
            POWER_FLOOR:   read_value = power_floor;
            EPS:           read_value = {eps_q, eps_i};
            WIN_VALID:     read_value = {15'd0, win_valid};
            SLIP_COUNT:    read_value = slip_count;
            SET_SELECT:    read_value = {24'd0, live_index};
            STORE_ADDR:    read_value = {21'd0, store_part, store_index};
            EPS_LIVE:      read_value = {eps_live_q, eps_live_i};
            WIN_COUNT:     read_value = win_count;
            default:       read_value = (access_addr >= TAP_FIRST && tap_word < 2*NTAPS) ?
                                        taps[32*tap_word +: 32] : 32'd0;
        endcase
    end

    // ========================================================================
    // Register writes and responses
    // ========================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_valid         <= 1'b0;
            waiting          <= 1'b0;
            respond          <= 1'b0;
            adapt_en         <= 1'b0;
            lms_shift        <= 4'd0;
            win_log2         <= 5'd10;
            count_floor      <= 17'd32;
            power_floor      <= 32'd1024;
            win_restart      <= 1'b0;
            set_req          <= 1'b0;
            set_index        <= 8'd0;
            store_rd_req     <= 1'b0;
            store_wr_req     <= 1'b0;
            store_index      <= 8'd0;
            store_part       <= 3'd0;
            store_wdata      <= 32'd0;
            store_lost_clear <= 1'b0;
        end else begin
            access_valid         <= reg_take;
            respond          <= 1'b0;
            win_restart      <= 1'b0;
            set_req          <= 1'b0;
            store_rd_req     <= 1'b0;
            store_wr_req     <= 1'b0;
            store_lost_clear <= 1'b0;

            if (!hclk_ready_sync) begin
                // The requester has gone, so nothing is answered
                access_valid <= 1'b0;
                waiting  <= 1'b0;
            end else if (access_valid) begin
                respond <= 1'b1;

                if (access_store) begin
                    if (!store_blocked) begin
                        respond      <= 1'b0;
                        waiting      <= 1'b1;
                        set_req      <= (access_addr == SET_SELECT);
                        set_index    <= access_wdata[7:0];
                        store_rd_req <= (access_addr == STORE_DATA) && !access_write;
                        store_wr_req <= (access_addr == STORE_DATA) && access_write;
                        store_wdata  <= access_wdata;
                    end
                end else if (access_write) begin
                    case (access_addr)
                        CTRL: begin
                            if (ctrl_legal) begin
                                adapt_en    <= access_wdata[0];
                                lms_shift   <= access_wdata[7:4];
                                win_log2    <= access_wdata[12:8];
                                win_restart <= (access_wdata[12:8] != win_log2);
                            end
                        end
                        SAMPLE_STATUS: store_lost_clear <= access_wdata[4];
                        COUNT_FLOOR:   count_floor      <= access_wdata[16:0];
                        POWER_FLOOR:   power_floor      <= access_wdata;
                        STORE_ADDR: begin
                            store_index <= access_wdata[7:0];
                            store_part  <= access_wdata[10:8];
                        end
                        default: ;
                    endcase
                end
            end else if (waiting && (req_done || set_done_pulse)) begin
                waiting <= 1'b0;
                respond <= 1'b1;
            end
        end
    end

    // Response data carries no reset. It must stay as it was while a
    // reset of this domain races the acknowledge already seen by hclk.
    always @(posedge clk) begin
        if (hclk_ready_sync && access_valid) begin
            reg_rdata <= read_value;
            reg_error <= (access_store && store_blocked) || (access_write && access_addr == CTRL && !ctrl_legal);
        end else if (hclk_ready_sync && waiting && (req_done || set_done_pulse)) begin
            reg_rdata <= store_rdata;
            reg_error <= 1'b0;
        end
    end

    // ========================================================================
    // Status and counters
    // ========================================================================

    wire status_write = access_valid & access_write & hclk_ready_sync;
    wire range_clear  = status_write & (access_addr == SAMPLE_STATUS) & access_wdata[2];
    wire slip_clear   = status_write & (access_addr == SLIP_COUNT);

    // A pulse in the cycle of a clearing write is kept
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            range_err  <= 1'b0;
            slip_count <= 32'd0;
        end else begin
            if (range_err_pulse)
                range_err <= 1'b1;
            else if (range_clear)
                range_err <= 1'b0;

            if (slip_clear)
                slip_count <= {31'd0, slip_pulse};
            else if (slip_pulse && slip_count != 32'hffff_ffff)
                slip_count <= slip_count + 32'd1;
        end
    end

endmodule
