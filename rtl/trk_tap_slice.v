// ============================================================================
// trk_tap_slice.v  Adaptive tap with sign-error LMS update
// ============================================================================

module trk_tap_slice (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [19:0] span_x,
    input  wire        csgn_plus_i,
    input  wire        csgn_plus_q,
    input  wire        update,
    input  wire [3:0]  shift,
    input  wire        update_freeze,
    input  wire        tap_load,
    input  wire [63:0] tap_load_value,
    output wire [26:0] product_i,
    output wire [26:0] product_q,
    output wire [63:0] tap
);

    reg  [31:0] accumulator_i;
    reg  [31:0] accumulator_q;

    // Coefficient copies, one per product pair
    reg  signed [15:0] coefficient_ii;
    reg  signed [15:0] coefficient_iq;
    reg  signed [15:0] coefficient_qq;
    reg  signed [15:0] coefficient_qi;

    // ------------------------------------------------------------------------
    // Stage 5: sample in
    // ------------------------------------------------------------------------
    // The second copy feeds the coefficient_q products. Both copies are kept
    // through synthesis, which would otherwise merge equal registers.
    reg  [19:0] x_s5;
    reg  [19:0] x_copy_s5;

    (* keep *)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x_s5 <= 20'd0;
        end else begin
            x_s5 <= span_x;
        end
    end

    (* keep *)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x_copy_s5 <= 20'd0;
        end else begin
            x_copy_s5 <= span_x;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 6: partial products
    // ------------------------------------------------------------------------
    // Each 10-bit operand is split into a signed upper half and an unsigned
    // lower half, so one stage holds a 16 x 5 multiplier at most.
    wire signed [4:0] x_i_high      = x_s5[19:15];
    wire signed [5:0] x_i_low       = {1'b0, x_s5[14:10]};
    wire signed [4:0] x_q_high      = x_s5[9:5];
    wire signed [5:0] x_q_low       = {1'b0, x_s5[4:0]};
    wire signed [4:0] x_copy_i_high = x_copy_s5[19:15];
    wire signed [5:0] x_copy_i_low  = {1'b0, x_copy_s5[14:10]};
    wire signed [4:0] x_copy_q_high = x_copy_s5[9:5];
    wire signed [5:0] x_copy_q_low  = {1'b0, x_copy_s5[4:0]};

    reg  signed [20:0] ii_high_s6;
    reg  signed [20:0] ii_low_s6;
    reg  signed [20:0] qq_high_s6;
    reg  signed [20:0] qq_low_s6;
    reg  signed [20:0] iq_high_s6;
    reg  signed [20:0] iq_low_s6;
    reg  signed [20:0] qi_high_s6;
    reg  signed [20:0] qi_low_s6;
    reg         [19:0] x_s6;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ii_high_s6 <= 21'sd0;
            ii_low_s6  <= 21'sd0;
            qq_high_s6 <= 21'sd0;
            qq_low_s6  <= 21'sd0;
            iq_high_s6 <= 21'sd0;
            iq_low_s6  <= 21'sd0;
            qi_high_s6 <= 21'sd0;
            qi_low_s6  <= 21'sd0;
            x_s6       <= 20'd0;
        end else begin
            ii_high_s6 <= coefficient_ii * x_i_high;
            ii_low_s6  <= coefficient_ii * x_i_low;
            qq_high_s6 <= coefficient_qq * x_copy_q_high;
            qq_low_s6  <= coefficient_qq * x_copy_q_low;
            iq_high_s6 <= coefficient_iq * x_q_high;
            iq_low_s6  <= coefficient_iq * x_q_low;
            qi_high_s6 <= coefficient_qi * x_copy_i_high;
            qi_low_s6  <= coefficient_qi * x_copy_i_low;
            x_s6       <= x_s5;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 7: complex product
    // ------------------------------------------------------------------------
    wire signed [26:0] ii_s6 = (ii_high_s6 <<< 5) + ii_low_s6;
    wire signed [26:0] qq_s6 = (qq_high_s6 <<< 5) + qq_low_s6;
    wire signed [26:0] iq_s6 = (iq_high_s6 <<< 5) + iq_low_s6;
    wire signed [26:0] qi_s6 = (qi_high_s6 <<< 5) + qi_low_s6;

    reg  signed [26:0] product_i_s7;
    reg  signed [26:0] product_q_s7;
    reg         [19:0] x_s7;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_i_s7 <= 27'sd0;
            product_q_s7 <= 27'sd0;
            x_s7         <= 20'd0;
        end else begin
            product_i_s7 <= ii_s6 - qq_s6;
            product_q_s7 <= iq_s6 + qi_s6;
            x_s7         <= x_s6;
        end
    end

    assign product_i = product_i_s7;
    assign product_q = product_q_s7;

    // ------------------------------------------------------------------------
    // Stages 8 and 9: sample carried to the update
    // ------------------------------------------------------------------------
    reg  [19:0] x_s8;
    reg  [19:0] x_s9;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x_s8 <= 20'd0;
            x_s9 <= 20'd0;
        end else begin
            x_s8 <= x_s7;
            x_s9 <= x_s8;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 10: csgn(e) * conj(x) scaled, registered beside the slice
    // ------------------------------------------------------------------------
    // With both signs equal, uI = aI * (xI + xQ) and uQ = aQ * (xI - xQ);
    // otherwise the two sums swap. The step is kept as the addend and carry
    // of A - u, so stage 11 holds a single carry-propagate add.
    wire signed [9:0]  x_i_s9 = x_s9[19:10];
    wire signed [9:0]  x_q_s9 = x_s9[9:0];
    wire signed [10:0] x_sum  = x_i_s9 + x_q_s9;
    wire signed [10:0] x_diff = x_i_s9 - x_q_s9;
    wire               same_sign = (csgn_plus_i == csgn_plus_q);

    wire signed [10:0] magnitude_i = same_sign ? x_sum : x_diff;
    wire signed [10:0] magnitude_q = same_sign ? x_diff : x_sum;
    wire signed [25:0] scaled_i = {{15{magnitude_i[10]}}, magnitude_i} << shift;
    wire signed [25:0] scaled_q = {{15{magnitude_q[10]}}, magnitude_q} << shift;

    reg  [25:0] step_i_s10;
    reg  [25:0] step_q_s10;
    reg         carry_i_s10;
    reg         carry_q_s10;
    reg         update_s10;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_i_s10  <= 26'd0;
            step_q_s10  <= 26'd0;
            carry_i_s10 <= 1'b0;
            carry_q_s10 <= 1'b0;
            update_s10  <= 1'b0;
        end else begin
            step_i_s10  <= csgn_plus_i ? ~scaled_i : scaled_i;
            step_q_s10  <= csgn_plus_q ? ~scaled_q : scaled_q;
            carry_i_s10 <= csgn_plus_i;
            carry_q_s10 <= csgn_plus_q;
            update_s10  <= update & ~tap_load;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 11: saturating accumulators on a gated clock
    // ------------------------------------------------------------------------
    wire [32:0] total_i = {accumulator_i[31], accumulator_i} + {{7{step_i_s10[25]}}, step_i_s10} + {32'd0, carry_i_s10};
    wire [32:0] total_q = {accumulator_q[31], accumulator_q} + {{7{step_q_s10[25]}}, step_q_s10} + {32'd0, carry_q_s10};

    wire [31:0] next_i = (total_i[32] == total_i[31]) ? total_i[31:0] : {total_i[32], {31{~total_i[32]}}};
    wire [31:0] next_q = (total_q[32] == total_q[31]) ? total_q[31:0] : {total_q[32], {31{~total_q[32]}}};

    wire accumulator_enable = (update_s10 & ~update_freeze) | tap_load;
    wire accumulator_clk;

    trk_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (accumulator_enable),
        .test_enable (scan_en),
        .gated_clk   (accumulator_clk)
    );

    (* keep *)
    always @(posedge accumulator_clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulator_i <= 32'd0;
            accumulator_q <= 32'd0;
        end else if (tap_load) begin
            accumulator_i <= tap_load_value[31:0];
            accumulator_q <= tap_load_value[63:32];
        end else begin
            accumulator_i <= next_i;
            accumulator_q <= next_q;
        end
    end

    // The copies load with the accumulators, so stage 6 still multiplies by
    // the live coefficients. The accumulators are kept as well, because a
    // plain register equal to a kept one is merged into it.
    (* keep *)
    always @(posedge accumulator_clk or negedge rst_n) begin
        if (!rst_n) begin
            coefficient_ii <= 16'sd0;
            coefficient_iq <= 16'sd0;
        end else if (tap_load) begin
            coefficient_ii <= tap_load_value[31:16];
            coefficient_iq <= tap_load_value[31:16];
        end else begin
            coefficient_ii <= next_i[31:16];
            coefficient_iq <= next_i[31:16];
        end
    end

    (* keep *)
    always @(posedge accumulator_clk or negedge rst_n) begin
        if (!rst_n) begin
            coefficient_qq <= 16'sd0;
            coefficient_qi <= 16'sd0;
        end else if (tap_load) begin
            coefficient_qq <= tap_load_value[63:48];
            coefficient_qi <= tap_load_value[63:48];
        end else begin
            coefficient_qq <= next_q[31:16];
            coefficient_qi <= next_q[31:16];
        end
    end

    assign tap = {accumulator_q, accumulator_i};

endmodule
