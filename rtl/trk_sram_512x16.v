// ============================================================================
// trk_sram_512x16.v  Delay buffer SRAM macro wrapper
// ============================================================================

module trk_sram_512x16 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        men,
    input  wire        wen,
    input  wire        ren,
    input  wire [8:0]  addr,
    input  wire [15:0] din,
    output wire [15:0] dout,
    input  wire        bist_en,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [8:0]  bist_addr,
    input  wire [15:0] bist_din
);

    RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        (16'hffff),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   (16'hffff)
    );

    // Functional enable low around every BIST port change, as the macro datasheet requires
    reg bist_en_last;
    reg men_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_en_last <= 1'b0;
            men_last     <= 1'b0;
        end else begin
            bist_en_last <= bist_en;
            men_last     <= men;
        end
    end

    always @(posedge clk) begin
        if (rst_n && bist_en != bist_en_last) begin
            assert (!men && !men_last);
        end
    end

endmodule
