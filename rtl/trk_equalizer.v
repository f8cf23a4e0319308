// ============================================================================
// trk_equalizer.v  Unity main tap plus adaptive complex FIR
// ============================================================================

module trk_equalizer #(
    parameter NTAPS = 4
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      scan_en,
    input  wire                      span_ok,
    input  wire [(NTAPS+1)*20-1:0]   span_x,
    input  wire [19:0]               span_s,
    input  wire                      adapt_en,
    input  wire [3:0]                lms_shift,
    input  wire [15:0]               eps_loop_i,
    input  wire [15:0]               eps_loop_q,
    input  wire                      adapt_hold,
    input  wire                      update_freeze,
    input  wire                      tap_load,
    input  wire [NTAPS*64-1:0]       tap_load_value,
    output wire [NTAPS*64-1:0]       taps,
    output wire                      y_ok,
    output wire [11:0]               y_i,
    output wire [11:0]               y_q,
    output wire [19:0]               y_s
);

    localparam PRE = NTAPS / 2;

    // Stage 9 controls fanned out to every slice
    reg              csgn_plus_i_s9;
    reg              csgn_plus_q_s9;
    reg              update_s9;
    reg  [3:0]       shift_s9;

    wire [NTAPS*27-1:0] product_i;
    wire [NTAPS*27-1:0] product_q;

    // ------------------------------------------------------------------------
    // Adaptive taps
    // ------------------------------------------------------------------------
    genvar k;
    generate
        for (k = 0; k < NTAPS; k = k + 1) begin : g_tap
            localparam SPAN_INDEX = (k < PRE) ? k : k + 1;

            trk_tap_slice u_slice (
                .clk            (clk),
                .rst_n          (rst_n),
                .scan_en        (scan_en),
                .span_x         (span_x[20*SPAN_INDEX +: 20]),
                .csgn_plus_i    (csgn_plus_i_s9),
                .csgn_plus_q    (csgn_plus_q_s9),
                .update         (update_s9),
                .shift          (shift_s9),
                .update_freeze  (update_freeze),
                .tap_load       (tap_load),
                .tap_load_value (tap_load_value[64*k +: 64]),
                .product_i      (product_i[27*k +: 27]),
                .product_q      (product_q[27*k +: 27]),
                .tap            (taps[64*k +: 64])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Stage 5: main tap and sum sample in
    // ------------------------------------------------------------------------
    reg  [19:0] main_s5;
    reg  [19:0] sum_s5;
    reg         ok_s5;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            main_s5 <= 20'd0;
            sum_s5  <= 20'd0;
            ok_s5   <= 1'b0;
        end else begin
            main_s5 <= span_x[20*PRE +: 20];
            sum_s5  <= span_s;
            ok_s5   <= span_ok;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 6: eps * s partial products
    // ------------------------------------------------------------------------
    wire signed [15:0] eps_i = eps_loop_i;
    wire signed [15:0] eps_q = eps_loop_q;

    wire signed [4:0]  s_i_high = sum_s5[19:15];
    wire signed [5:0]  s_i_low  = {1'b0, sum_s5[14:10]};
    wire signed [4:0]  s_q_high = sum_s5[9:5];
    wire signed [5:0]  s_q_low  = {1'b0, sum_s5[4:0]};

    reg  signed [20:0] loop_ii_high_s6;
    reg  signed [20:0] loop_ii_low_s6;
    reg  signed [20:0] loop_qq_high_s6;
    reg  signed [20:0] loop_qq_low_s6;
    reg  signed [20:0] loop_iq_high_s6;
    reg  signed [20:0] loop_iq_low_s6;
    reg  signed [20:0] loop_qi_high_s6;
    reg  signed [20:0] loop_qi_low_s6;
    reg         [19:0] main_s6;
    reg         [19:0] sum_s6;
    reg                ok_s6;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loop_ii_high_s6 <= 21'sd0;
            loop_ii_low_s6  <= 21'sd0;
            loop_qq_high_s6 <= 21'sd0;
            loop_qq_low_s6  <= 21'sd0;
            loop_iq_high_s6 <= 21'sd0;
            loop_iq_low_s6  <= 21'sd0;
            loop_qi_high_s6 <= 21'sd0;
            loop_qi_low_s6  <= 21'sd0;
            main_s6         <= 20'd0;
            sum_s6          <= 20'd0;
            ok_s6           <= 1'b0;
        end else begin
            loop_ii_high_s6 <= eps_i * s_i_high;
            loop_ii_low_s6  <= eps_i * s_i_low;
            loop_qq_high_s6 <= eps_q * s_q_high;
            loop_qq_low_s6  <= eps_q * s_q_low;
            loop_iq_high_s6 <= eps_i * s_q_high;
            loop_iq_low_s6  <= eps_i * s_q_low;
            loop_qi_high_s6 <= eps_q * s_i_high;
            loop_qi_low_s6  <= eps_q * s_i_low;
            main_s6         <= main_s5;
            sum_s6          <= sum_s5;
            ok_s6           <= ok_s5;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 7: eps * s
    // ------------------------------------------------------------------------
    wire signed [26:0] loop_ii_s6 = (loop_ii_high_s6 <<< 5) + loop_ii_low_s6;
    wire signed [26:0] loop_qq_s6 = (loop_qq_high_s6 <<< 5) + loop_qq_low_s6;
    wire signed [26:0] loop_iq_s6 = (loop_iq_high_s6 <<< 5) + loop_iq_low_s6;
    wire signed [26:0] loop_qi_s6 = (loop_qi_high_s6 <<< 5) + loop_qi_low_s6;

    reg  signed [26:0] loop_i_s7;
    reg  signed [26:0] loop_q_s7;
    reg         [19:0] main_s7;
    reg         [19:0] sum_s7;
    reg                ok_s7;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loop_i_s7 <= 27'sd0;
            loop_q_s7 <= 27'sd0;
            main_s7   <= 20'd0;
            sum_s7    <= 20'd0;
            ok_s7     <= 1'b0;
        end else begin
            loop_i_s7 <= loop_ii_s6 - loop_qq_s6;
            loop_q_s7 <= loop_iq_s6 + loop_qi_s6;
            main_s7   <= main_s6;
            sum_s7    <= sum_s6;
            ok_s7     <= ok_s6;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 8: tap sum and y
    // ------------------------------------------------------------------------
    reg  [29:0] total_i;
    reg  [29:0] total_q;
    integer     tap_index;

    always @* begin
        total_i = {{5{main_s7[19]}}, main_s7[19:10], 15'd0};
        total_q = {{5{main_s7[9]}}, main_s7[9:0], 15'd0};
        for (tap_index = 0; tap_index < NTAPS; tap_index = tap_index + 1) begin
            total_i = total_i + {{3{product_i[27*tap_index+26]}}, product_i[27*tap_index +: 27]};
            total_q = total_q + {{3{product_q[27*tap_index+26]}}, product_q[27*tap_index +: 27]};
        end
    end

    // y = Y >>> 15 limited to [-2048, 2047]
    function [11:0] saturate_y;
        input [14:0] shifted;
        begin
            if (shifted[14:11] == {4{shifted[11]}})
                saturate_y = shifted[11:0];
            else
                saturate_y = {shifted[14], {11{~shifted[14]}}};
        end
    endfunction

    // The sum is registered ahead of its saturation, which is done at the
    // start of stage 9, so the products from the slices have the whole cycle
    // for their wires and the sum.
    reg         [14:0] total_i_s8;
    reg         [14:0] total_q_s8;
    reg  signed [26:0] loop_i_s8;
    reg  signed [26:0] loop_q_s8;
    reg         [19:0] sum_s8;
    reg                ok_s8;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            total_i_s8 <= 15'd0;
            total_q_s8 <= 15'd0;
            loop_i_s8  <= 27'sd0;
            loop_q_s8  <= 27'sd0;
            sum_s8     <= 20'd0;
            ok_s8      <= 1'b0;
        end else begin
            total_i_s8 <= total_i[29:15];
            total_q_s8 <= total_q[29:15];
            loop_i_s8  <= loop_i_s7;
            loop_q_s8  <= loop_q_s7;
            sum_s8     <= sum_s7;
            ok_s8      <= ok_s7;
        end
    end

    wire signed [11:0] y_i_s8 = saturate_y(total_i_s8);
    wire signed [11:0] y_q_s8 = saturate_y(total_q_s8);

    assign y_ok = ok_s8;
    assign y_i  = y_i_s8;
    assign y_q  = y_q_s8;
    assign y_s  = sum_s8;

    // ------------------------------------------------------------------------
    // Stage 9: loop error sign and update decision
    // ------------------------------------------------------------------------
    // csgn is +1 for E >= 0, that is for (y << 13) >= eps * s. Samples that
    // read the old taps are kept from updating the new ones: those past this
    // stage by the tap_load terms here and in the slices, those behind it by
    // adapt_hold, which the correlator sets at the same edge.
    wire signed [26:0] y_i_scaled = {{2{y_i_s8[11]}}, y_i_s8, 13'd0};
    wire signed [26:0] y_q_scaled = {{2{y_q_s8[11]}}, y_q_s8, 13'd0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            csgn_plus_i_s9 <= 1'b0;
            csgn_plus_q_s9 <= 1'b0;
            update_s9       <= 1'b0;
            shift_s9        <= 4'd0;
        end else begin
            csgn_plus_i_s9 <= (y_i_scaled >= loop_i_s8);
            csgn_plus_q_s9 <= (y_q_scaled >= loop_q_s8);
            update_s9       <= ok_s8 & adapt_en & ~adapt_hold & ~tap_load;
            shift_s9        <= lms_shift;
        end
    end

endmodule
