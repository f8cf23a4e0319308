// ============================================================================
// trk_event_receive.v  Event level receiver with acknowledge
// ============================================================================

module trk_event_receive (
    input  wire clk,
    input  wire rst_n,
    input  wire peer_ready,
    input  wire pending_async,
    output wire event_pulse,
    output reg  ack
);

    wire pending;

    trk_sync u_pending_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (pending_async),
        .q     (pending)
    );

    assign event_pulse = peer_ready & pending & ~ack;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            ack <= 1'b0;
        else if (!peer_ready)
            ack <= 1'b0;
        else if (pending && !ack)
            ack <= 1'b1;
        else if (!pending && ack)
            ack <= 1'b0;
    end

endmodule
