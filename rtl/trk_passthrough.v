// ============================================================================
// trk_passthrough.v  Channelizer bus pass-through registers
// ============================================================================

module trk_passthrough (
    input  wire         clk,
    input  wire [191:0] bus_in,
    output wire [191:0] bus_out
);

    reg [191:0] west_stage;
    reg [191:0] east_stage;

    // Stage one at the west edge
    always @(posedge clk) begin
        west_stage <= bus_in;
    end

    // Stage two at the east edge
    always @(posedge clk) begin
        east_stage <= west_stage;
    end

    assign bus_out = east_stage;

endmodule
