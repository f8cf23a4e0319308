// ============================================================================
// trk_scan_flop.v  Scan flop models with a clock-to-output delay
// ============================================================================
// Replace the kit's zero-delay models in the shift simulation only. Without a
// delay, a flop behind a clock gate samples its neighbour's new value in the
// same time step and a bit is lost at every gated-to-free boundary.
`timescale 1ns/10ps

module sg13g2_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
    output reg Q;
    input      CLK, D, RESET_B, SCD, SCE;

    always @(posedge CLK or negedge RESET_B) begin
        if (!RESET_B)
            Q <= #0.1 1'b0;
        else
            Q <= #0.1 (SCE ? SCD : D);
    end
endmodule

module sg13g2_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);
    output reg Q;
    input      CLK, D, RESET_B, SCD, SCE;

    always @(posedge CLK or negedge RESET_B) begin
        if (!RESET_B)
            Q <= #0.1 1'b0;
        else
            Q <= #0.1 (SCE ? SCD : D);
    end
endmodule
