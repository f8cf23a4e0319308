// ============================================================================
// trk_handshake_rsp.v  Four-phase handshake, responding end
// ============================================================================

module trk_handshake_rsp (
    input  wire clk,
    input  wire rst_n,
    input  wire peer_ready,
    input  wire req_async,
    input  wire done,
    output wire request,
    output reg  ack
);

    wire      req;
    reg [1:0] settle;
    reg       armed;
    reg       active;

    trk_sync u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req_async),
        .q     (req)
    );

    // The synchronizer reads zero for two cycles after reset, so req is
    // trusted low only once settle[1] is set. A req left high across this
    // end's reset is then never taken as new.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle <= 2'b00;
            armed  <= 1'b0;
        end else begin
            settle <= {settle[0], 1'b1};
            if (settle[1] && !req)
                armed <= 1'b1;
        end
    end

    assign request = armed & peer_ready & req & ~active & ~ack;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            ack    <= 1'b0;
        end else if (!peer_ready) begin
            active <= 1'b0;
            ack    <= 1'b0;
        end else begin
            if (done && (active || request)) begin
                active <= 1'b0;
                ack    <= 1'b1;
            end else if (request) begin
                active <= 1'b1;
            end

            if (ack && !req)
                ack <= 1'b0;
        end
    end

endmodule
