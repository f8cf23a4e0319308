// ============================================================================
// trk_handshake_req.v  Four-phase handshake, requesting end
// ============================================================================

module trk_handshake_req (
    input  wire clk,
    input  wire rst_n,
    input  wire peer_ready,
    input  wire start,
    input  wire ack_async,
    output reg  req,
    output wire done,
    output wire abort,
    output wire busy
);

    wire ack;
    reg  pending;
    reg  closing;
    wire launch;

    trk_sync u_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ack_async),
        .q     (ack)
    );

    // A new request waits until the previous acknowledge is seen low
    assign launch = pending & ~req & ~closing & ~ack;

    assign done  = req & ack & peer_ready;
    assign abort = (start | pending | req) & ~peer_ready;
    assign busy  = pending | req | closing;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
            req     <= 1'b0;
            closing <= 1'b0;
        end else if (!peer_ready) begin
            pending <= 1'b0;
            req     <= 1'b0;
            closing <= 1'b0;
        end else begin
            pending <= (pending & ~launch) | start;
            req     <= launch | (req & ~ack);
            closing <= (req & ack) | (closing & ack);
        end
    end

endmodule
