// ============================================================================
// trk_correlator.v  Window correlator, eps result and live eps
// ============================================================================

module trk_correlator (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        span_valid_out,
    input  wire        y_ok,
    input  wire [11:0] y_i,
    input  wire [11:0] y_q,
    input  wire [19:0] y_s,
    input  wire [4:0]  win_log2,
    input  wire [16:0] count_floor,
    input  wire [31:0] power_floor,
    input  wire        win_restart,
    input  wire        tap_load,
    output wire [15:0] eps_i,
    output wire [15:0] eps_q,
    output wire [15:0] eps_live_i,
    output wire [15:0] eps_live_q,
    output wire [15:0] eps_loop_i,
    output wire [15:0] eps_loop_q,
    output wire        eps_valid,
    output wire        floor_flag,
    output wire [16:0] win_valid,
    output wire [31:0] win_count,
    output wire        window_pulse,
    output wire        adapt_hold
);

    wire restart = tap_load | win_restart;

    // ------------------------------------------------------------------------
    // Window position at stage 5
    // ------------------------------------------------------------------------
    // Every sum sample counts toward the window length. The length is taken
    // when a window starts, so a WIN_LOG2 change acts from the next window
    // unless a restart comes with it.
    reg  [15:0] position;
    reg  [4:0]  length_log2;

    wire [15:0] length_mask = ~(16'hffff << length_log2);
    wire        first_now   = span_valid_out & (restart | (position == 16'd0));
    wire        last_now    = span_valid_out & ~first_now & (position == length_mask);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position    <= 16'd0;
            length_log2 <= 5'd0;
        end else if (first_now) begin
            position    <= 16'd1;
            length_log2 <= win_log2;
        end else if (last_now | restart) begin
            position    <= 16'd0;
        end else if (span_valid_out) begin
            position    <= position + 16'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Window flags, stages 5 to 12
    // ------------------------------------------------------------------------
    // Samples of a discarded partial window still in flight need no marking:
    // they reach the sums before the first sample of the new window, which
    // restarts the sums.
    reg  [7:0] first_flag;
    reg  [7:0] last_flag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_flag <= 8'd0;
            last_flag  <= 8'd0;
        end else begin
            first_flag <= {first_flag[6:0], first_now};
            last_flag  <= {last_flag[6:0], last_now};
        end
    end

    // ------------------------------------------------------------------------
    // Stages 9 and 10: y and s carried to the multipliers
    // ------------------------------------------------------------------------
    // y and s come a long way from the equalizer, so they first pass a plain
    // register that leaves the wire a cycle without logic. A copy for each
    // group of products then sits beside its multipliers. The copies are kept
    // through synthesis, which would otherwise merge equal registers.
    reg  [23:0] y_s9;
    reg  [19:0] s_s9;
    reg         ok_s9;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            y_s9  <= 24'd0;
            s_s9  <= 20'd0;
            ok_s9 <= 1'b0;
        end else begin
            y_s9  <= {y_i, y_q};
            s_s9  <= y_s;
            ok_s9 <= y_ok;
        end
    end

    reg  [23:0] y_in_phase_s10;
    reg  [19:0] s_in_phase_s10;
    reg  [23:0] y_quadrature_s10;
    reg  [19:0] s_quadrature_s10;
    reg  [19:0] s_power_s10;
    reg         ok_s10;

    (* keep *)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            y_in_phase_s10 <= 24'd0;
            s_in_phase_s10 <= 20'd0;
        end else begin
            y_in_phase_s10 <= y_s9;
            s_in_phase_s10 <= s_s9;
        end
    end

    (* keep *)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            y_quadrature_s10 <= 24'd0;
            s_quadrature_s10 <= 20'd0;
        end else begin
            y_quadrature_s10 <= y_s9;
            s_quadrature_s10 <= s_s9;
        end
    end

    (* keep *)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_power_s10 <= 20'd0;
        end else begin
            s_power_s10 <= s_s9;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ok_s10 <= 1'b0;
        end else begin
            ok_s10 <= ok_s9;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 11: partial products of y * conj(s) and |s|^2
    // ------------------------------------------------------------------------
    // CI takes yI*sI + yQ*sQ, CQ takes yQ*sI - yI*sQ.
    wire signed [11:0] in_phase_y_i      = y_in_phase_s10[23:12];
    wire signed [11:0] in_phase_y_q      = y_in_phase_s10[11:0];
    wire signed [4:0]  in_phase_s_i_high = s_in_phase_s10[19:15];
    wire signed [5:0]  in_phase_s_i_low  = {1'b0, s_in_phase_s10[14:10]};
    wire signed [4:0]  in_phase_s_q_high = s_in_phase_s10[9:5];
    wire signed [5:0]  in_phase_s_q_low  = {1'b0, s_in_phase_s10[4:0]};

    wire signed [11:0] quadrature_y_i      = y_quadrature_s10[23:12];
    wire signed [11:0] quadrature_y_q      = y_quadrature_s10[11:0];
    wire signed [4:0]  quadrature_s_i_high = s_quadrature_s10[19:15];
    wire signed [5:0]  quadrature_s_i_low  = {1'b0, s_quadrature_s10[14:10]};
    wire signed [4:0]  quadrature_s_q_high = s_quadrature_s10[9:5];
    wire signed [5:0]  quadrature_s_q_low  = {1'b0, s_quadrature_s10[4:0]};

    wire signed [9:0]  power_s_i       = s_power_s10[19:10];
    wire signed [9:0]  power_s_q       = s_power_s10[9:0];
    wire signed [4:0]  power_s_i_high  = s_power_s10[19:15];
    wire signed [5:0]  power_s_i_low   = {1'b0, s_power_s10[14:10]};
    wire signed [4:0]  power_s_q_high  = s_power_s10[9:5];
    wire signed [5:0]  power_s_q_low   = {1'b0, s_power_s10[4:0]};

    reg  signed [16:0] yi_si_high_s11;
    reg  signed [16:0] yi_si_low_s11;
    reg  signed [16:0] yq_sq_high_s11;
    reg  signed [16:0] yq_sq_low_s11;
    reg  signed [16:0] yq_si_high_s11;
    reg  signed [16:0] yq_si_low_s11;
    reg  signed [16:0] yi_sq_high_s11;
    reg  signed [16:0] yi_sq_low_s11;
    reg  signed [14:0] si_si_high_s11;
    reg  signed [14:0] si_si_low_s11;
    reg  signed [14:0] sq_sq_high_s11;
    reg  signed [14:0] sq_sq_low_s11;
    reg                ok_s11;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            yi_si_high_s11 <= 17'sd0;
            yi_si_low_s11  <= 17'sd0;
            yq_sq_high_s11 <= 17'sd0;
            yq_sq_low_s11  <= 17'sd0;
            yq_si_high_s11 <= 17'sd0;
            yq_si_low_s11  <= 17'sd0;
            yi_sq_high_s11 <= 17'sd0;
            yi_sq_low_s11  <= 17'sd0;
            si_si_high_s11 <= 15'sd0;
            si_si_low_s11  <= 15'sd0;
            sq_sq_high_s11 <= 15'sd0;
            sq_sq_low_s11  <= 15'sd0;
            ok_s11         <= 1'b0;
        end else begin
            yi_si_high_s11 <= in_phase_y_i * in_phase_s_i_high;
            yi_si_low_s11  <= in_phase_y_i * in_phase_s_i_low;
            yq_sq_high_s11 <= in_phase_y_q * in_phase_s_q_high;
            yq_sq_low_s11  <= in_phase_y_q * in_phase_s_q_low;
            yq_si_high_s11 <= quadrature_y_q * quadrature_s_i_high;
            yq_si_low_s11  <= quadrature_y_q * quadrature_s_i_low;
            yi_sq_high_s11 <= quadrature_y_i * quadrature_s_q_high;
            yi_sq_low_s11  <= quadrature_y_i * quadrature_s_q_low;
            si_si_high_s11 <= power_s_i * power_s_i_high;
            si_si_low_s11  <= power_s_i * power_s_i_low;
            sq_sq_high_s11 <= power_s_q * power_s_q_high;
            sq_sq_low_s11  <= power_s_q * power_s_q_low;
            ok_s11         <= ok_s10;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 12: per-sample terms
    // ------------------------------------------------------------------------
    wire signed [22:0] yi_si = (yi_si_high_s11 <<< 5) + yi_si_low_s11;
    wire signed [22:0] yq_sq = (yq_sq_high_s11 <<< 5) + yq_sq_low_s11;
    wire signed [22:0] yq_si = (yq_si_high_s11 <<< 5) + yq_si_low_s11;
    wire signed [22:0] yi_sq = (yi_sq_high_s11 <<< 5) + yi_sq_low_s11;
    wire signed [19:0] si_si = (si_si_high_s11 <<< 5) + si_si_low_s11;
    wire signed [19:0] sq_sq = (sq_sq_high_s11 <<< 5) + sq_sq_low_s11;
    wire        [19:0] power_sum = si_si + sq_sq;

    reg  signed [22:0] cross_i_s12;
    reg  signed [22:0] cross_q_s12;
    reg         [19:0] power_s12;
    reg                ok_s12;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cross_i_s12 <= 23'sd0;
            cross_q_s12 <= 23'sd0;
            power_s12   <= 20'd0;
            ok_s12      <= 1'b0;
        end else begin
            cross_i_s12 <= yi_si + yq_sq;
            cross_q_s12 <= yq_si - yi_sq;
            power_s12   <= power_sum;
            ok_s12      <= ok_s11;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 13: window sums
    // ------------------------------------------------------------------------
    reg  signed [38:0] sum_i;
    reg  signed [38:0] sum_q;
    reg         [35:0] sum_power;
    reg         [16:0] sum_count;
    reg                close_start;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_i       <= 39'sd0;
            sum_q       <= 39'sd0;
            sum_power   <= 36'd0;
            sum_count   <= 17'd0;
            close_start <= 1'b0;
        end else begin
            if (first_flag[7]) begin
                sum_i     <= ok_s12 ? {{16{cross_i_s12[22]}}, cross_i_s12} : 39'sd0;
                sum_q     <= ok_s12 ? {{16{cross_q_s12[22]}}, cross_q_s12} : 39'sd0;
                sum_power <= ok_s12 ? {16'd0, power_s12} : 36'd0;
                sum_count <= {16'd0, ok_s12};
            end else if (ok_s12) begin
                sum_i     <= sum_i + {{16{cross_i_s12[22]}}, cross_i_s12};
                sum_q     <= sum_q + {{16{cross_q_s12[22]}}, cross_q_s12};
                sum_power <= sum_power + {16'd0, power_s12};
                sum_count <= sum_count + 17'd1;
            end
            close_start <= last_flag[7];
        end
    end

    // ------------------------------------------------------------------------
    // Window close: floors and division
    // ------------------------------------------------------------------------
    // POWER_FLOOR is unsigned, so P > POWER_FLOOR also ensures P > 0.
    reg  [35:0] close_power;
    reg  [16:0] close_count;
    reg         close_negative_i;
    reg         close_negative_q;
    reg         close_produces;
    reg         publish_wait;

    wire [38:0] magnitude_i = sum_i[38] ? (~sum_i + 39'd1) : sum_i;
    wire [38:0] magnitude_q = sum_q[38] ? (~sum_q + 39'd1) : sum_q;
    wire        floors_met  = (sum_count >= count_floor) & (sum_power > {4'd0, power_floor});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            close_power      <= 36'd0;
            close_count      <= 17'd0;
            close_negative_i <= 1'b0;
            close_negative_q <= 1'b0;
            close_produces   <= 1'b0;
        end else if (close_start) begin
            close_power      <= sum_power;
            close_count      <= sum_count;
            close_negative_i <= sum_i[38];
            close_negative_q <= sum_q[38];
            close_produces   <= floors_met;
        end
    end

    wire        divider_busy_i;
    wire        divider_busy_q;
    wire [14:0] quotient_i;
    wire [14:0] quotient_q;

    trk_divider u_divider_i (
        .clk      (clk),
        .rst_n    (rst_n),
        .start    (close_start),
        .dividend (magnitude_i),
        .divisor  (close_power),
        .busy     (divider_busy_i),
        .quotient (quotient_i)
    );

    trk_divider u_divider_q (
        .clk      (clk),
        .rst_n    (rst_n),
        .start    (close_start),
        .dividend (magnitude_q),
        .divisor  (close_power),
        .busy     (divider_busy_q),
        .quotient (quotient_q)
    );

    // ------------------------------------------------------------------------
    // Publication
    // ------------------------------------------------------------------------
    wire publish = publish_wait & ~divider_busy_i & ~divider_busy_q;

    reg  [15:0] result_i;
    reg  [15:0] result_q;
    reg         result_valid;
    reg         result_fresh;
    reg         floor_state;
    reg  [16:0] valid_count;
    reg  [31:0] window_count;
    reg         window_event;
    reg         complete_fresh;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            publish_wait <= 1'b0;
        end else if (close_start) begin
            publish_wait <= 1'b1;
        end else if (publish) begin
            publish_wait <= 1'b0;
        end
    end

    // A window is fresh when no tap_load came after its start. Its last
    // sample entering stage 5 marks it complete, and a later tap_load before
    // publication takes the mark away.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            complete_fresh <= 1'b0;
        end else if (tap_load) begin
            complete_fresh <= 1'b0;
        end else if (last_now) begin
            complete_fresh <= 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_i     <= 16'd0;
            result_q     <= 16'd0;
            result_valid <= 1'b0;
            floor_state  <= 1'b0;
            valid_count  <= 17'd0;
            window_count <= 32'd0;
            window_event <= 1'b0;
        end else begin
            window_event <= publish;
            if (publish) begin
                valid_count  <= close_count;
                window_count <= window_count + 32'd1;
                floor_state  <= ~close_produces;
                if (close_produces) begin
                    result_i     <= close_negative_i ? -{1'b0, quotient_i} : {1'b0, quotient_i};
                    result_q     <= close_negative_q ? -{1'b0, quotient_q} : {1'b0, quotient_q};
                    result_valid <= 1'b1;
                end
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_fresh <= 1'b0;
        end else if (tap_load) begin
            result_fresh <= 1'b0;
        end else if (publish & close_produces) begin
            result_fresh <= complete_fresh;
        end
    end

    // ------------------------------------------------------------------------
    // Loop eps, live eps and adaptation hold
    // ------------------------------------------------------------------------
    // The value for the next window is taken when a window closes, while its
    // own division has only started, so the loop always runs on the result
    // of the window before last, whatever gaps sum_valid has.
    reg  [15:0] pending_i;
    reg  [15:0] pending_q;
    reg         pending_fresh;
    reg  [15:0] loop_i;
    reg  [15:0] loop_q;
    reg  [15:0] live_i;
    reg  [15:0] live_q;
    reg         hold;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_i <= 16'd0;
            pending_q <= 16'd0;
        end else if (last_now) begin
            pending_i <= result_i;
            pending_q <= result_q;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_fresh <= 1'b0;
        end else if (tap_load) begin
            pending_fresh <= 1'b0;
        end else if (last_now) begin
            pending_fresh <= result_fresh;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loop_i <= 16'd0;
            loop_q <= 16'd0;
        end else if (first_now) begin
            loop_i <= pending_i;
            loop_q <= pending_q;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            live_i <= 16'd0;
            live_q <= 16'd0;
        end else if (first_flag[2]) begin
            live_i <= pending_i;
            live_q <= pending_q;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold <= 1'b1;
        end else if (tap_load) begin
            hold <= 1'b1;
        end else if (first_flag[2] & pending_fresh) begin
            hold <= 1'b0;
        end
    end

    assign eps_i        = result_i;
    assign eps_q        = result_q;
    assign eps_live_i   = live_i;
    assign eps_live_q   = live_q;
    assign eps_loop_i   = loop_i;
    assign eps_loop_q   = loop_q;
    assign eps_valid    = result_valid;
    assign floor_flag   = floor_state;
    assign win_valid    = valid_count;
    assign win_count    = window_count;
    assign window_pulse = window_event;
    assign adapt_hold   = hold;

endmodule
