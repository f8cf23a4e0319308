// ============================================================================
// trk_divider.v  Sequential saturating divider for eps
// ============================================================================

module trk_divider (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [38:0] dividend,
    input  wire [35:0] divisor,
    output wire        busy,
    output wire [14:0] quotient
);

    // quotient = min(floor(dividend * 2^13 / divisor), 32767)
    // The first step compares the dividend with 4 * divisor, which is exactly
    // the saturation test. Each of the 15 steps after it yields one bit.
    reg         running;
    reg         checking;
    reg  [3:0]  step;
    reg  [38:0] remainder;
    reg  [14:0] result;

    wire [39:0] scaled_divisor = {2'b00, divisor, 2'b00};
    wire [39:0] trial_operand  = checking ? {1'b0, remainder} : {remainder, 1'b0};
    wire [39:0] difference     = trial_operand - scaled_divisor;
    wire        fits           = ~difference[39];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running   <= 1'b0;
            checking  <= 1'b0;
            step      <= 4'd0;
            remainder <= 39'd0;
            result    <= 15'd0;
        end else if (start) begin
            running   <= 1'b1;
            checking  <= 1'b1;
            step      <= 4'd0;
            remainder <= dividend;
            result    <= 15'd0;
        end else if (running) begin
            checking <= 1'b0;
            if (checking) begin
                if (fits) begin
                    running <= 1'b0;
                    result  <= 15'h7fff;
                end
            end else if (fits) begin
                remainder <= difference[38:0];
                result    <= {result[13:0], 1'b1};
            end else begin
                remainder <= trial_operand[38:0];
                result    <= {result[13:0], 1'b0};
            end
            step <= step + 4'd1;
            if (step == 4'd15)
                running <= 1'b0;
        end
    end

    assign busy     = running;
    assign quotient = result;

endmodule
