// ============================================================================
// trk_mbist.v  March C- memory BIST for all macros
// ============================================================================

module trk_mbist (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         start,
    input  wire         seq_busy,
    input  wire [159:0] buffer_dout,
    input  wire [255:0] store_dout,
    output reg          bist_active,
    output reg          bist_start,
    output reg          bist_end,
    output reg          busy,
    output reg          done,
    output reg          done_pulse,
    output reg          fail,
    output reg  [3:0]   fail_macro,
    output reg  [9:0]   buffer_bist_en,
    output reg          buffer_bist_men,
    output reg          buffer_bist_wen,
    output reg          buffer_bist_ren,
    output reg  [8:0]   buffer_bist_addr,
    output wire [15:0]  buffer_bist_din,
    output reg  [3:0]   store_bist_en,
    output reg          store_bist_men,
    output reg          store_bist_wen,
    output reg          store_bist_ren,
    output reg  [7:0]   store_bist_addr,
    output wire [63:0]  store_bist_din
);

    localparam [2:0] IDLE   = 3'd0;
    localparam [2:0] WAIT   = 3'd1;
    localparam [2:0] LEAD   = 3'd2;
    localparam [2:0] SELECT = 3'd3;
    localparam [2:0] TEST   = 3'd4;
    localparam [2:0] NEXT   = 3'd5;
    localparam [2:0] TAIL   = 3'd6;

    // Macros 0..9 are the buffer, 10..13 the store
    localparam [3:0] LAST_MACRO  = 4'd13;
    localparam [3:0] FIRST_STORE = 4'd10;

    reg  [2:0] state;
    reg  [3:0] macro;
    reg  [2:0] element;
    reg  [8:0] address;
    reg        second;
    reg  [2:0] tail_count;
    reg        buffer_data;
    reg        store_data;

    // ========================================================================
    // March C- element decode
    // ========================================================================
    // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)

    wire       store_macro = (macro >= FIRST_STORE);
    wire [8:0] last_addr   = store_macro ? 9'd255 : 9'd511;
    wire       two_ops     = (element >= 3'd1) && (element <= 3'd4);
    wire       is_read     = two_ops ? ~second : (element == 3'd5);
    wire       read_value  = (element == 3'd2) || (element == 3'd4);
    wire       write_value = (element == 3'd1) || (element == 3'd3);
    wire       down        = (element == 3'd3) || (element == 3'd4);
    wire       next_down   = (element == 3'd2) || (element == 3'd3);
    wire [8:0] end_addr    = down ? 9'd0 : last_addr;
    wire       element_end = (address == end_addr) && (!two_ops || second);
    wire       macro_end   = element_end && (element == 3'd5);

    // ========================================================================
    // Sequencer
    // ========================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state            <= IDLE;
            macro            <= 4'd0;
            element          <= 3'd0;
            address          <= 9'd0;
            second           <= 1'b0;
            tail_count       <= 3'd0;
            bist_active      <= 1'b0;
            bist_start       <= 1'b0;
            bist_end         <= 1'b0;
            busy             <= 1'b0;
            done             <= 1'b0;
            done_pulse       <= 1'b0;
            buffer_bist_en   <= 10'd0;
            buffer_bist_men  <= 1'b0;
            buffer_bist_wen  <= 1'b0;
            buffer_bist_ren  <= 1'b0;
            buffer_bist_addr <= 9'd0;
            buffer_data      <= 1'b0;
            store_bist_en    <= 4'd0;
            store_bist_men   <= 1'b0;
            store_bist_wen   <= 1'b0;
            store_bist_ren   <= 1'b0;
            store_bist_addr  <= 8'd0;
            store_data       <= 1'b0;
        end else begin
            bist_start      <= 1'b0;
            bist_end        <= 1'b0;
            done_pulse      <= 1'b0;
            buffer_bist_men <= 1'b0;
            buffer_bist_wen <= 1'b0;
            buffer_bist_ren <= 1'b0;
            store_bist_men  <= 1'b0;
            store_bist_wen  <= 1'b0;
            store_bist_ren  <= 1'b0;

            case (state)
                IDLE: begin
                    if (start) begin
                        busy  <= 1'b1;
                        done  <= 1'b0;
                        state <= WAIT;
                    end
                end

                WAIT: begin
                    if (!seq_busy) begin
                        bist_active <= 1'b1;
                        bist_start  <= 1'b1;
                        macro       <= 4'd0;
                        element     <= 3'd0;
                        address     <= 9'd0;
                        second      <= 1'b0;
                        state       <= LEAD;
                    end
                end

                // Functional enables drop one cycle after bist_active, so
                // A_BIST_EN rises two cycles after it.
                LEAD: begin
                    state <= SELECT;
                end

                SELECT: begin
                    buffer_bist_en <= store_macro ? 10'd0 : (10'd1 << macro);
                    store_bist_en  <= store_macro ? (4'd1 << (macro - FIRST_STORE)) : 4'd0;
                    state          <= TEST;
                end

                TEST: begin
                    if (store_macro) begin
                        store_bist_men  <= 1'b1;
                        store_bist_wen  <= ~is_read;
                        store_bist_ren  <= is_read;
                        store_bist_addr <= address[7:0];
                        store_data      <= write_value;
                    end else begin
                        buffer_bist_men  <= 1'b1;
                        buffer_bist_wen  <= ~is_read;
                        buffer_bist_ren  <= is_read;
                        buffer_bist_addr <= address;
                        buffer_data      <= write_value;
                    end

                    if (two_ops && !second) begin
                        second <= 1'b1;
                    end else begin
                        second <= 1'b0;
                        if (macro_end)
                            state <= NEXT;
                        else if (element_end) begin
                            element <= element + 3'd1;
                            address <= next_down ? last_addr : 9'd0;
                        end else if (down)
                            address <= address - 9'd1;
                        else
                            address <= address + 9'd1;
                    end
                end

                NEXT: begin
                    element <= 3'd0;
                    address <= 9'd0;
                    if (macro == LAST_MACRO) begin
                        tail_count <= 3'd0;
                        state      <= TAIL;
                    end else begin
                        macro <= macro + 4'd1;
                        state <= SELECT;
                    end
                end

                // Last read is compared four cycles after it was issued
                TAIL: begin
                    tail_count     <= tail_count + 3'd1;
                    buffer_bist_en <= 10'd0;
                    store_bist_en  <= 4'd0;
                    if (tail_count == 3'd3) begin
                        done        <= 1'b1;
                        bist_active <= 1'b0;
                        bist_end    <= 1'b1;
                    end
                    if (tail_count == 3'd5) begin
                        busy       <= 1'b0;
                        done_pulse <= 1'b1;
                        state      <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign buffer_bist_din = {16{buffer_data}};
    assign store_bist_din  = {64{store_data}};

    // ========================================================================
    // Read compare
    // ========================================================================

    reg  [159:0] buffer_capture;
    reg          check_1;
    reg          check_2;
    reg          check_3;
    reg          expect_1;
    reg          expect_2;
    reg          expect_3;
    reg  [3:0]   macro_1;
    reg  [3:0]   macro_2;
    reg  [3:0]   macro_3;
    reg          check_4;
    reg          expect_4;
    reg  [3:0]   macro_4;
    reg  [15:0]  select_4;
    reg  [15:0]  zeros_4;
    reg  [15:0]  ones_4;
    wire [15:0]  zeros;
    wire [15:0]  ones;
    wire         miss;

    always @(posedge clk) begin
        buffer_capture <= buffer_dout;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_1  <= 1'b0;
            check_2  <= 1'b0;
            check_3  <= 1'b0;
            expect_1 <= 1'b0;
            expect_2 <= 1'b0;
            expect_3 <= 1'b0;
            macro_1  <= 4'd0;
            macro_2  <= 4'd0;
            macro_3  <= 4'd0;
            check_4  <= 1'b0;
            expect_4 <= 1'b0;
            macro_4  <= 4'd0;
            select_4 <= 16'd0;
        end else begin
            check_1  <= (state == TEST) && is_read;
            check_2  <= check_1;
            check_3  <= check_2;
            expect_1 <= read_value;
            expect_2 <= expect_1;
            expect_3 <= expect_2;
            macro_1  <= macro;
            macro_2  <= macro_1;
            macro_3  <= macro_2;
            check_4  <= check_3;
            expect_4 <= expect_3;
            macro_4  <= macro_3;
            select_4 <= 16'd1 << macro_3;
        end
    end

    // Each word is reduced to all-zeros and all-ones flags, which are
    // registered before the expected background is applied. The expected bit
    // then reaches a few flops instead of the compare of every macro.
    genvar index;
    generate
        for (index = 0; index < 10; index = index + 1) begin : g_buffer_compare
            assign zeros[index] = ~|buffer_capture[16*index+15:16*index];
            assign ones[index]  = &buffer_capture[16*index+15:16*index];
        end
        for (index = 0; index < 4; index = index + 1) begin : g_store_compare
            assign zeros[10+index] = ~|store_dout[64*index+63:64*index];
            assign ones[10+index]  = &store_dout[64*index+63:64*index];
        end
    endgenerate

    assign zeros[15:14] = 2'b11;
    assign ones[15:14]  = 2'b11;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            zeros_4 <= 16'd0;
            ones_4  <= 16'd0;
        end else begin
            zeros_4 <= zeros;
            ones_4  <= ones;
        end
    end

    // The macro under test is decoded a cycle early, so no index has to
    // reach the flags of every macro.
    assign miss = check_4 & |(select_4 & ~(expect_4 ? ones_4 : zeros_4));

    // Status
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail       <= 1'b0;
            fail_macro <= 4'd0;
        end else if (state == IDLE && start) begin
            fail       <= 1'b0;
            fail_macro <= 4'd0;
        end else if (miss && !fail) begin
            fail       <= 1'b1;
            fail_macro <= macro_4;
        end
    end

endmodule
