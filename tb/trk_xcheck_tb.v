// ============================================================================
// trk_xcheck_tb.v  Four-state check of control outputs after reset
// ============================================================================
`timescale 1ns/1ps

module trk_xcheck_tb;

    reg          sample_clk = 1'b0;
    reg          hclk = 1'b0;
    reg          tck = 1'b0;
    reg          sample_rst_n = 1'b0;
    reg          hresetn = 1'b0;
    reg          trst_n = 1'b0;

    reg          mode_valid = 1'b0;
    reg  [19:0]  mode_data = 20'd0;
    reg          sum_valid = 1'b0;
    reg  [19:0]  sum_data = 20'd0;
    reg  [11:0]  sum_tag = 12'd0;
    reg  [191:0] bus_in = 192'd0;
    wire [191:0] bus_out;

    reg          hsel = 1'b0;
    reg  [11:0]  haddr = 12'd0;
    reg  [1:0]   htrans = 2'b00;
    reg          hwrite = 1'b0;
    reg  [2:0]   hsize = 3'd2;
    reg  [31:0]  hwdata = 32'd0;
    reg          hready = 1'b1;
    wire [31:0]  hrdata;
    wire         hreadyout;
    wire         hresp;
    wire         irq;

    reg          tms = 1'b1;
    reg          tdi = 1'b0;
    wire         tdo;

    reg          test_mode = 1'b0;
    reg          scan_en = 1'b0;
    reg  [7:0]   scan_in = 8'd0;
    wire [7:0]   scan_out;

    integer      errors = 0;
    integer      cycle;

    trk dut (
        .sample_clk   (sample_clk),
        .sample_rst_n (sample_rst_n),
        .hclk         (hclk),
        .hresetn      (hresetn),
        .tck          (tck),
        .trst_n       (trst_n),
        .mode_valid   (mode_valid),
        .mode_data    (mode_data),
        .bus_in       (bus_in),
        .sum_valid    (sum_valid),
        .sum_data     (sum_data),
        .sum_tag      (sum_tag),
        .bus_out      (bus_out),
        .hsel         (hsel),
        .haddr        (haddr),
        .htrans       (htrans),
        .hwrite       (hwrite),
        .hsize        (hsize),
        .hwdata       (hwdata),
        .hready       (hready),
        .hrdata       (hrdata),
        .hreadyout    (hreadyout),
        .hresp        (hresp),
        .irq          (irq),
        .tms          (tms),
        .tdi          (tdi),
        .tdo          (tdo),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // Clocks
    always #4.0  sample_clk = ~sample_clk;
    always #5.0  hclk = ~hclk;
    always #25.0 tck = ~tck;

    // Control outputs
    task check_outputs;
        begin
            if (^{hreadyout, hresp, irq, tdo} === 1'bx) begin
                errors = errors + 1;
                $display("XCHECK unknown control output at %0t: hreadyout=%b hresp=%b irq=%b tdo=%b",
                         $time, hreadyout, hresp, irq, tdo);
            end
        end
    endtask

    initial begin
        #300;
        sample_rst_n = 1'b1;
        hresetn = 1'b1;
        trst_n = 1'b1;

        // Settle through the reset synchronizers
        #200;
        for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
            @(negedge hclk);
            check_outputs;
        end

        if (errors == 0) begin
            $display("XCHECK PASS");
        end else begin
            $display("XCHECK FAIL %0d unknown samples", errors);
        end
        $finish;
    end

endmodule
