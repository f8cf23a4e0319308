// ============================================================================
// trk_event_send.v  Sticky event level toward another clock domain
// ============================================================================

module trk_event_send (
    input  wire clk,
    input  wire rst_n,
    input  wire peer_ready,
    input  wire event_pulse,
    input  wire ack_async,
    output reg  pending
);

    wire ack;
    reg  queued;
    wire launch;

    trk_sync u_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ack_async),
        .q     (ack)
    );

    // Events that arrive during a round trip are queued and sent as one
    // further round trip, so none is lost to a status clear in between.
    assign launch = ~pending & ~ack & (queued | event_pulse);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
            queued  <= 1'b0;
        end else if (!peer_ready) begin
            pending <= 1'b0;
            queued  <= 1'b0;
        end else begin
            pending <= launch | (pending & ~ack);
            queued  <= (queued | event_pulse) & ~launch;
        end
    end

endmodule
