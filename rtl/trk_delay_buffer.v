// ============================================================================
// trk_delay_buffer.v  Mode sample delay buffer and tap span
// ============================================================================

module trk_delay_buffer #(
    parameter NTAPS = 4
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    mode_valid,
    input  wire [19:0]             mode_data,
    input  wire                    sum_valid,
    input  wire [19:0]             sum_data,
    input  wire [11:0]             sum_tag,
    input  wire                    bist_active,
    input  wire                    bist_end,
    input  wire [9:0]              bist_en,
    input  wire                    bist_men,
    input  wire                    bist_wen,
    input  wire                    bist_ren,
    input  wire [8:0]              bist_addr,
    input  wire [15:0]             bist_din,
    output wire [159:0]            buffer_dout,
    output reg                     span_valid_out,
    output reg                     span_ok,
    output reg  [(NTAPS+1)*20-1:0] span_x,
    output reg  [19:0]             span_s,
    output reg                     slip_pulse,
    output reg                     range_err_pulse
);

    localparam PRE       = NTAPS / 2;
    localparam SPAN      = NTAPS + 1;
    localparam RANGE_MIN = 12'd48;
    localparam RANGE_MAX = 12'd4032;

    genvar index;

    wire bist_block = bist_active | bist_end;

    // ========================================================================
    // Mode input register (west)
    // ========================================================================

    reg        mode_valid_in;
    reg [19:0] mode_data_in;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            mode_valid_in <= 1'b0;
        else
            mode_valid_in <= mode_valid;
    end

    always @(posedge clk) begin
        mode_data_in <= mode_data;
    end

    // ========================================================================
    // Sum input register (stage 0)
    // ========================================================================

    reg        sum_valid_0;
    reg [19:0] sum_data_0;
    reg [11:0] sum_tag_0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sum_valid_0 <= 1'b0;
        else
            sum_valid_0 <= sum_valid;
    end

    always @(posedge clk) begin
        sum_data_0 <= sum_data;
        sum_tag_0  <= sum_tag;
    end

    // ========================================================================
    // Mode sample number and packer
    // ========================================================================

    reg  [11:0]  mode_number;
    reg  [11:0]  mode_previous;
    reg  [8:0]   mode_word_next;
    wire         lane_last = mode_valid_in & (mode_number[2:0] == 3'd7);
    wire [139:0] pack_lanes;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode_number    <= 12'd0;
            mode_previous  <= 12'd4095;
            mode_word_next <= 9'd1;
        end else if (mode_valid_in) begin
            mode_number   <= mode_number + 12'd1;
            mode_previous <= mode_number;
            if (lane_last)
                mode_word_next <= mode_word_next + 9'd1;
        end
    end

    generate
        for (index = 0; index < 7; index = index + 1) begin : g_lane
            reg [19:0] sample;

            always @(posedge clk) begin
                if (mode_valid_in && mode_number[2:0] == index)
                    sample <= mode_data_in;
            end

            assign pack_lanes[20*index+19:20*index] = sample;
        end
    endgenerate

    // Holding buffer
    reg [159:0] hold_data;
    reg [8:0]   hold_addr;
    reg         hold_full;
    reg         hold_waited;

    always @(posedge clk) begin
        if (lane_last) begin
            hold_data <= {mode_data_in, pack_lanes};
            hold_addr <= mode_number[11:3];
        end
    end

    // Fill count
    reg  [9:0] fill_words;
    wire       fill_step = lane_last & ~fill_words[9];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            fill_words <= 10'd0;
        else if (bist_block)
            fill_words <= 10'd0;
        else if (fill_step)
            fill_words <= fill_words + 10'd1;
    end

    // ========================================================================
    // Stage 1 distance, word gap and tag sequence
    // ========================================================================

    reg        sum_valid_1;
    reg        restart_1;
    reg        bist_1;
    reg        jump_1;
    reg [19:0] sum_data_1;
    reg [11:0] sum_tag_1;
    reg [11:0] distance_1;
    reg [8:0]  word_gap_1;
    reg [9:0]  fill_1;
    reg [11:0] tag_expect;
    reg        restart_pending;

    wire [11:0] newest_0     = mode_valid_in ? mode_number : mode_previous;
    wire [8:0]  count_word_0 = lane_last ? mode_word_next : mode_number[11:3];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid_1     <= 1'b0;
            restart_1       <= 1'b0;
            bist_1          <= 1'b0;
            restart_pending <= 1'b1;
        end else begin
            sum_valid_1 <= sum_valid_0;
            restart_1   <= restart_pending;
            bist_1      <= bist_block;
            if (bist_block)
                restart_pending <= 1'b1;
            else if (sum_valid_0)
                restart_pending <= 1'b0;
        end
    end

    always @(posedge clk) begin
        sum_data_1 <= sum_data_0;
        sum_tag_1  <= sum_tag_0;
        distance_1 <= newest_0 - sum_tag_0;
        word_gap_1 <= count_word_0 - sum_tag_0[11:3];
        fill_1     <= fill_words + {9'd0, fill_step};
        jump_1     <= (sum_tag_0 != tag_expect);
        if (sum_valid_0)
            tag_expect <= sum_tag_0 + 12'd1;
    end

    // ========================================================================
    // Stage 2 range and fill checks, refill control and window
    // ========================================================================

    reg        sum_valid_2;
    reg        ok_2;
    reg        range_err_2;
    reg        refill_2;
    reg [19:0] sum_data_2;
    reg [4:0]  sum_tag_2;
    reg        prev_bad;
    reg [2:0]  refill_left;

    wire range_ok_1     = (distance_1 >= RANGE_MIN) & (distance_1 <= RANGE_MAX);
    wire fill_ok_1      = ({1'b0, word_gap_1} < fill_1);
    wire refill_start_1 = sum_valid_1 & (restart_1 | jump_1 | prev_bad);
    wire in_refill_1    = refill_start_1 | (refill_left != 3'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid_2 <= 1'b0;
            ok_2        <= 1'b0;
            range_err_2 <= 1'b0;
            refill_2    <= 1'b0;
            prev_bad    <= 1'b0;
            refill_left <= 3'd0;
        end else begin
            sum_valid_2 <= sum_valid_1;
            ok_2        <= sum_valid_1 & range_ok_1 & fill_ok_1 & ~in_refill_1 & ~bist_1 & ~bist_block;
            range_err_2 <= sum_valid_1 & ~range_ok_1;
            refill_2    <= refill_start_1;
            if (sum_valid_1)
                prev_bad <= ~(range_ok_1 & fill_ok_1);
            if (refill_start_1)
                refill_left <= 3'd7;
            else if (sum_valid_1 && refill_left != 3'd0)
                refill_left <= refill_left - 3'd1;
        end
    end

    always @(posedge clk) begin
        sum_data_2 <= sum_data_1;
        sum_tag_2  <= sum_tag_1[4:0];
    end

    // Words W-1 to W+2 of the newest window, one per slot
    reg        win_armed;
    reg [1:0]  win_base;
    wire [35:0] win_expect;

    wire [8:0] word_1       = sum_tag_1[11:3];
    wire [8:0] word_prev_1  = word_1 - 9'd1;
    wire [8:0] word_next_1  = word_1 + 9'd1;
    wire [8:0] word_ahead_1 = word_1 + 9'd2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            win_armed <= 1'b0;
        else if (bist_active)
            win_armed <= 1'b0;
        else if (sum_valid_1 && !bist_1)
            win_armed <= 1'b1;
    end

    always @(posedge clk) begin
        if (sum_valid_1)
            win_base <= word_1[1:0];
    end

    generate
        for (index = 0; index < 4; index = index + 1) begin : g_expect
            localparam [1:0] SLOT = index;

            wire [1:0] rank = SLOT - word_1[1:0];
            reg  [8:0] word;

            always @(posedge clk) begin
                if (sum_valid_1) begin
                    case (rank)
                        2'd0:    word <= word_1;
                        2'd1:    word <= word_next_1;
                        2'd2:    word <= word_ahead_1;
                        default: word <= word_prev_1;
                    endcase
                end
            end

            assign win_expect[9*index+8:9*index] = word;
        end
    endgenerate

    // ========================================================================
    // Read scheduler and macro port
    // ========================================================================

    wire [3:0]  slot_full;
    wire [3:0]  slot_pending;
    wire [35:0] slot_addr;
    wire [3:0]  slot_match;
    wire [3:0]  write_hit;
    wire [3:0]  missing;
    wire [5:0]  missing_twice;
    wire [2:0]  missing_ranked;
    wire [1:0]  read_rank;
    wire [1:0]  read_slot;
    wire [8:0]  read_addr;
    wire        read_want;
    wire        read_go;
    wire        write_go;
    wire [3:0]  read_select;
    wire [3:0]  slot_kill;
    wire        clear_all = refill_2 | bist_active;

    // Priority W, W+1, W+2, then W-1
    assign missing        = clear_all ? 4'b1111 : ~((slot_full | slot_pending) & slot_match);
    assign missing_twice  = {missing[1:0], missing};
    assign missing_ranked = missing_twice[{1'b0, win_base} +: 3];
    assign read_rank      = missing_ranked[0] ? 2'd0 :
                            missing_ranked[1] ? 2'd1 :
                            missing_ranked[2] ? 2'd2 : 2'd3;
    assign read_slot      = win_base + read_rank;
    assign read_addr      = win_expect[9*read_slot +: 9];

    // A read wins a collision, and a write that has already waited once wins
    // the next cycle, so the holding buffer is always free for the next word.
    assign read_want   = win_armed & ~bist_active & (|missing);
    assign write_go    = hold_full & ~bist_active & (hold_waited | ~read_want);
    assign read_go     = read_want & ~write_go;
    assign read_select = read_go ? (4'b0001 << read_slot) : 4'b0000;
    assign slot_kill   = {4{clear_all}} | write_hit | read_select;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_full   <= 1'b0;
            hold_waited <= 1'b0;
        end else begin
            if (bist_active)
                hold_full <= 1'b0;
            else if (lane_last)
                hold_full <= 1'b1;
            else if (write_go)
                hold_full <= 1'b0;
            hold_waited <= hold_full & read_go;
        end
    end

    // Macro port registers
    reg       mem_enable;
    reg       mem_write;
    reg       mem_read;
    reg [8:0] mem_addr;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_enable <= 1'b0;
            mem_write  <= 1'b0;
            mem_read   <= 1'b0;
        end else begin
            mem_enable <= read_go | write_go;
            mem_write  <= write_go;
            mem_read   <= read_go;
        end
    end

    always @(posedge clk) begin
        mem_addr <= write_go ? hold_addr : read_addr;
    end

    // Reads in flight, from issue to the capture register.
    // The last stage is one-hot per slot because it enables 160 data flops each.
    reg  [1:0] flight_valid;
    reg  [1:0] flight_slot_0;
    reg  [1:0] flight_slot_1;
    reg  [3:0] flight_land;
    wire [1:0] flight_kill;
    wire [3:0] flight_next;

    assign flight_kill[0] = slot_kill[flight_slot_0];
    assign flight_kill[1] = slot_kill[flight_slot_1];
    assign flight_next    = (flight_valid[1] & ~flight_kill[1]) ? (4'b0001 << flight_slot_1) : 4'b0000;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flight_valid <= 2'b00;
            flight_land  <= 4'b0000;
        end else begin
            flight_valid <= {flight_valid[0] & ~flight_kill[0], read_go};
            flight_land  <= flight_next;
        end
    end

    always @(posedge clk) begin
        flight_slot_0 <= read_slot;
        flight_slot_1 <= flight_slot_0;
    end

    // Read data capture, straight from the macro pins
    reg [159:0] read_capture;

    always @(posedge clk) begin
        read_capture <= buffer_dout;
    end

    // ========================================================================
    // Window slots
    // ========================================================================

    wire [639:0] window_data;

    generate
        for (index = 0; index < 4; index = index + 1) begin : g_slot
            reg  [8:0]   addr;
            reg          full;
            reg          pending;
            reg  [159:0] data;

            assign slot_full[index]             = full;
            assign slot_pending[index]          = pending;
            assign slot_addr[9*index+8:9*index] = addr;
            assign slot_match[index]            = (addr == win_expect[9*index+8:9*index]);
            assign write_hit[index]             = write_go & (addr == hold_addr);
            assign window_data[160*index+159:160*index] = data;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    addr    <= 9'd0;
                    full    <= 1'b0;
                    pending <= 1'b0;
                end else if (read_select[index]) begin
                    addr    <= read_addr;
                    full    <= 1'b0;
                    pending <= 1'b1;
                end else if (slot_kill[index]) begin
                    full    <= 1'b0;
                    pending <= 1'b0;
                end else if (flight_land[index]) begin
                    full    <= 1'b1;
                    pending <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (flight_land[index])
                    data <= read_capture;
            end
        end
    endgenerate

    // ========================================================================
    // Stage 3 span select
    // ========================================================================

    reg                 sum_valid_3;
    reg                 ok_3;
    reg                 range_err_3;
    reg [19:0]          sum_data_3;
    reg [35:0]          expect_3;
    reg [3:0]           need_3;
    reg [SPAN*5-1:0]    select_3;
    wire [SPAN*5-1:0]   select_2;

    wire [1:0]          ahead_slot_2 = win_base + 2'd2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid_3 <= 1'b0;
            ok_3        <= 1'b0;
            range_err_3 <= 1'b0;
        end else begin
            sum_valid_3 <= sum_valid_2;
            ok_3        <= ok_2 & ~bist_block;
            range_err_3 <= range_err_2;
        end
    end

    // Sample t+o sits in slot (t+o)[4:3], lane (t+o)[2:0]
    generate
        for (index = 0; index < SPAN; index = index + 1) begin : g_select
            localparam integer OFFSET = index - PRE + 32;

            assign select_2[5*index+4:5*index] = sum_tag_2 + OFFSET[4:0];
        end
    endgenerate

    always @(posedge clk) begin
        sum_data_3 <= sum_data_2;
        expect_3   <= win_expect;
        need_3     <= ~(4'b0001 << ahead_slot_2);
        select_3   <= select_2;
    end

    // ========================================================================
    // Stage 4 span extraction and outputs
    // ========================================================================

    wire [3:0]          slot_ready;
    wire                window_ok_3;
    wire [SPAN*20-1:0]  span_next;

    generate
        for (index = 0; index < 4; index = index + 1) begin : g_ready
            assign slot_ready[index] = slot_full[index] & (slot_addr[9*index+8:9*index] == expect_3[9*index+8:9*index]);
        end
    endgenerate

    // BIST in any cycle up to the span output makes the sample invalid
    assign window_ok_3 = &(slot_ready | ~need_3) & ~bist_block;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            span_valid_out  <= 1'b0;
            span_ok         <= 1'b0;
            slip_pulse      <= 1'b0;
            range_err_pulse <= 1'b0;
        end else begin
            span_valid_out  <= sum_valid_3;
            span_ok         <= sum_valid_3 & ok_3 & window_ok_3;
            slip_pulse      <= sum_valid_3 & ~(ok_3 & window_ok_3);
            range_err_pulse <= range_err_3;
        end
    end

    generate
        for (index = 0; index < SPAN; index = index + 1) begin : g_span
            assign span_next[20*index+19:20*index] = window_data[20*select_3[5*index+4:5*index] +: 20];
        end
    endgenerate

    always @(posedge clk) begin
        span_s <= sum_data_3;
        span_x <= span_next;
    end

    // ========================================================================
    // Buffer macros
    // ========================================================================

    generate
        for (index = 0; index < 10; index = index + 1) begin : g_macro
            trk_sram_512x16 u_sram (
                .clk       (clk),
                .rst_n     (rst_n),
                .men       (mem_enable),
                .wen       (mem_write),
                .ren       (mem_read),
                .addr      (mem_addr),
                .din       (hold_data[16*index+15:16*index]),
                .dout      (buffer_dout[16*index+15:16*index]),
                .bist_en   (bist_en[index]),
                .bist_men  (bist_men),
                .bist_wen  (bist_wen),
                .bist_ren  (bist_ren),
                .bist_addr (bist_addr),
                .bist_din  (bist_din)
            );
        end
    endgenerate

endmodule
