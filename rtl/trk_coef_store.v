// ============================================================================
// trk_coef_store.v  Coefficient store and set change sequencer
// ============================================================================

module trk_coef_store #(
    parameter NTAPS = 4
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire [NTAPS*64-1:0]   taps,
    input  wire                  set_req,
    input  wire [7:0]            set_index,
    input  wire                  store_rd_req,
    input  wire                  store_wr_req,
    input  wire [7:0]            store_index,
    input  wire [2:0]            store_part,
    input  wire [31:0]           store_wdata,
    input  wire                  store_lost_clear,
    input  wire                  bist_start,
    input  wire                  bist_end,
    input  wire [3:0]            bist_en,
    input  wire                  bist_men,
    input  wire                  bist_wen,
    input  wire                  bist_ren,
    input  wire [7:0]            bist_addr,
    input  wire [63:0]           bist_din,
    output reg                   update_freeze,
    output reg                   tap_load,
    output wire [NTAPS*64-1:0]   tap_load_value,
    output wire [255:0]          store_dout,
    output wire                  seq_busy,
    output reg                   req_done,
    output reg  [31:0]           store_rdata,
    output reg                   set_done_pulse,
    output reg  [7:0]            live_index,
    output reg                   live_valid,
    output reg                   store_lost
);

    localparam [3:0] IDLE         = 4'd0;
    localparam [3:0] SAVE         = 4'd1;
    localparam [3:0] LOAD         = 4'd2;
    localparam [3:0] LOAD_READ    = 4'd3;
    localparam [3:0] LOAD_CAPTURE = 4'd4;
    localparam [3:0] SWITCH       = 4'd5;
    localparam [3:0] PART_READ    = 4'd6;
    localparam [3:0] PART_CAPTURE = 4'd7;
    localparam [3:0] PART_SELECT  = 4'd8;
    localparam [3:0] PART_WRITE   = 4'd9;

    reg  [3:0]   state;
    reg  [7:0]   target_index;
    reg  [2:0]   part;
    reg          busy;

    reg  [3:0]   macro_enable;
    reg          macro_write;
    reg          macro_read;
    reg  [7:0]   macro_addr;
    reg  [255:0] macro_din;
    reg  [7:0]   macro_mask;
    wire [255:0] macro_dout;
    reg  [255:0] capture;

    wire [255:0] save_word;
    wire [3:0]   part_macro = 4'b0001 << store_part[2:1];

    // ========================================================================
    // Store word packing
    // ========================================================================

    // Round to 21 bits (add 2^10, shift 11) and saturate
    function [20:0] round21;
        input [31:0] value;
        reg   [32:0] sum;
        begin
            sum = {value[31], value} + 33'd1024;
            if (!sum[32] && sum[31])
                round21 = 21'h0fffff;
            else if (sum[32] && !sum[31])
                round21 = 21'h100000;
            else
                round21 = sum[31:11];
        end
    endfunction

    genvar k;
    generate
        if (NTAPS <= 4) begin : g_full
            assign save_word      = {{(256-NTAPS*64){1'b0}}, taps};
            assign tap_load_value = capture[NTAPS*64-1:0];
        end else begin : g_face
            // South face (bits 127:0) holds taps 0..2, north face taps 3..5
            for (k = 0; k < 6; k = k + 1) begin : g_record
                localparam BASE = 128*(k/3) + 42*(k%3);
                if (k < NTAPS) begin : g_used
                    assign save_word[BASE+20:BASE]    = round21(taps[64*k+31:64*k]);
                    assign save_word[BASE+41:BASE+21] = round21(taps[64*k+63:64*k+32]);
                    assign tap_load_value[64*k+31:64*k]    = {capture[BASE+20:BASE], 11'd0};
                    assign tap_load_value[64*k+63:64*k+32] = {capture[BASE+41:BASE+21], 11'd0};
                end else begin : g_unused
                    assign save_word[BASE+41:BASE] = 42'd0;
                end
            end
            assign save_word[127:126] = 2'b00;
            assign save_word[255:254] = 2'b00;
        end
    endgenerate

    // ========================================================================
    // Sequencer
    // ========================================================================

    // BIST waits on requests still in their first cycle too
    assign seq_busy = busy | set_req | store_rd_req | store_wr_req;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= IDLE;
            busy           <= 1'b0;
            target_index   <= 8'd0;
            part           <= 3'd0;
            update_freeze  <= 1'b0;
            tap_load       <= 1'b0;
            req_done       <= 1'b0;
            set_done_pulse <= 1'b0;
            live_index     <= 8'd0;
            live_valid     <= 1'b0;
            macro_enable     <= 4'b0000;
            macro_write      <= 1'b0;
            macro_read       <= 1'b0;
            macro_addr       <= 8'd0;
            macro_mask       <= 8'h00;
        end else begin
            req_done       <= 1'b0;
            set_done_pulse <= 1'b0;
            macro_enable     <= 4'b0000;
            macro_write      <= 1'b0;
            macro_read       <= 1'b0;

            case (state)
                IDLE: begin
                    if (set_req) begin
                        busy          <= 1'b1;
                        update_freeze <= 1'b1;
                        target_index  <= set_index;
                        state         <= live_valid ? SAVE : LOAD;
                    end else if (store_rd_req) begin
                        busy       <= 1'b1;
                        part       <= store_part;
                        macro_enable <= part_macro;
                        macro_read   <= 1'b1;
                        macro_addr   <= store_index;
                        state      <= PART_READ;
                    end else if (store_wr_req) begin
                        busy       <= 1'b1;
                        macro_enable <= part_macro;
                        macro_write  <= 1'b1;
                        macro_addr   <= store_index;
                        macro_mask   <= 8'h01 << store_part;
                        state      <= PART_WRITE;
                        if (store_index == live_index)
                            live_valid <= 1'b0;
                    end
                end

                // Updates are frozen from here, so the taps are final
                SAVE: begin
                    macro_enable <= 4'b1111;
                    macro_write  <= 1'b1;
                    macro_addr   <= live_index;
                    macro_mask   <= 8'hff;
                    state      <= LOAD;
                end

                LOAD: begin
                    macro_enable <= 4'b1111;
                    macro_read   <= 1'b1;
                    macro_addr   <= target_index;
                    state      <= LOAD_READ;
                end

                LOAD_READ: begin
                    state <= LOAD_CAPTURE;
                end

                LOAD_CAPTURE: begin
                    tap_load <= 1'b1;
                    state    <= SWITCH;
                end

                // Accumulators take tap_load_value at the end of this cycle
                SWITCH: begin
                    tap_load       <= 1'b0;
                    update_freeze  <= 1'b0;
                    live_index     <= target_index;
                    live_valid     <= 1'b1;
                    set_done_pulse <= 1'b1;
                    busy           <= 1'b0;
                    state          <= IDLE;
                end

                PART_READ: begin
                    state <= PART_CAPTURE;
                end

                PART_CAPTURE: begin
                    state <= PART_SELECT;
                end

                PART_SELECT: begin
                    req_done <= 1'b1;
                    busy     <= 1'b0;
                    state    <= IDLE;
                end

                PART_WRITE: begin
                    req_done <= 1'b1;
                    busy     <= 1'b0;
                    state    <= IDLE;
                end

                default: begin
                    state <= IDLE;
                end
            endcase

            if (bist_start || bist_end)
                live_valid <= 1'b0;
        end
    end

    // Write data and read capture
    always @(posedge clk) begin
        if (state == SAVE)
            macro_din <= save_word;
        else if (state == IDLE && store_wr_req && !set_req)
            macro_din <= {8{store_wdata}};

        if (state == PART_SELECT)
            store_rdata <= capture[32*part +: 32];

        capture <= macro_dout;
    end

    assign store_dout = capture;

    // Lost flag, set by reset and by BIST
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            store_lost <= 1'b1;
        else if (bist_start)
            store_lost <= 1'b1;
        else if (store_lost_clear)
            store_lost <= 1'b0;
    end

    // ========================================================================
    // Store macros
    // ========================================================================

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_macro
            trk_sram_256x64 u_sram (
                .clk       (clk),
                .rst_n     (rst_n),
                .men       (macro_enable[k]),
                .wen       (macro_write),
                .ren       (macro_read),
                .addr      (macro_addr),
                .din       (macro_din[64*k+63:64*k]),
                .bm        ({{32{macro_mask[2*k+1]}}, {32{macro_mask[2*k]}}}),
                .dout      (macro_dout[64*k+63:64*k]),
                .bist_en   (bist_en[k]),
                .bist_men  (bist_men),
                .bist_wen  (bist_wen),
                .bist_ren  (bist_ren),
                .bist_addr (bist_addr),
                .bist_din  (bist_din)
            );
        end
    endgenerate

endmodule
