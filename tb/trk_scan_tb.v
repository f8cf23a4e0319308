// ============================================================================
// trk_scan_tb.v  Shift through every scan chain of the netlist
// ============================================================================
`timescale 1ns/10ps

module trk_scan_tb;

    localparam integer CHAINS = 8;
    localparam integer PERIOD = 40;

    reg          clock = 1'b0;
    reg  [7:0]   scan_in = 8'd0;
    wire [7:0]   scan_out;
    wire [191:0] bus_out;
    wire [31:0]  hrdata;
    wire         hreadyout;
    wire         hresp;
    wire         irq;
    wire         tdo;

    integer      length [0:CHAINS-1];
    integer      value;
    integer      cycles;
    integer      errors = 0;
    integer      chain;
    integer      cycle;
    integer      delay;
    integer      found;
    reg  [31:0]  lfsr [0:CHAINS-1];
    reg  [4095:0] sent [0:CHAINS-1];
    reg  [4095:0] seen [0:CHAINS-1];

    trk dut (
        .sample_clk   (clock),
        .sample_rst_n (1'b1),
        .hclk         (clock),
        .hresetn      (1'b1),
        .tck          (clock),
        .trst_n       (1'b1),
        .mode_valid   (1'b0),
        .mode_data    (20'd0),
        .bus_in       (192'd0),
        .sum_valid    (1'b0),
        .sum_data     (20'd0),
        .sum_tag      (12'd0),
        .bus_out      (bus_out),
        .hsel         (1'b0),
        .haddr        (12'd0),
        .htrans       (2'd0),
        .hwrite       (1'b0),
        .hsize        (3'd2),
        .hwdata       (32'd0),
        .hready       (1'b1),
        .hrdata       (hrdata),
        .hreadyout    (hreadyout),
        .hresp        (hresp),
        .irq          (irq),
        .tms          (1'b1),
        .tdi          (1'b0),
        .tdo          (tdo),
        .test_mode    (1'b1),
        .scan_en      (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // All three clocks at the shift period, in phase
    always #(PERIOD / 2) clock = ~clock;

    initial begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
                $display("SCAN FAIL: no length for chain %0d", chain);
                $finish;
            end
            length[chain] = value;
            lfsr[chain] = 32'h1234_5678 ^ (chain * 32'h9e37_79b9);
        end
        cycles = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            if (length[chain] + 200 > cycles)
                cycles = length[chain] + 200;

        // Drive between the edges, sample before the next rising edge
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            #(PERIOD / 4);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
                scan_in[chain] = lfsr[chain][0];
                sent[chain][cycle] = lfsr[chain][0];
            end
            #(PERIOD / 2);
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                seen[chain][cycle] = scan_out[chain];
            #(PERIOD / 4);
        end

        // Sampled between the edges, a chain of N flops returns the stream N-1 cycles later
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            found = -1;
            for (delay = length[chain] - 1; delay <= length[chain] - 1; delay = delay + 1) begin
                if (found < 0 && stream_returned(chain, delay))
                    found = delay;
            end
            if (found < 0) begin
                errors = errors + 1;
                $display("SCAN FAIL chain %0d: %0d flops, stream not returned", chain, length[chain]);
            end else begin
                $display("SCAN chain %0d: %0d flops, stream returned after %0d cycles", chain, length[chain], found);
            end
        end

        if (errors == 0)
            $display("SCAN PASS");
        else
            $display("SCAN FAIL %0d chains", errors);
        $finish;
    end

    function stream_returned;
        input integer which;
        input integer shift;
        integer t;
        begin
            stream_returned = 1'b1;
            for (t = shift; t < cycles; t = t + 1)
                if (seen[which][t] !== sent[which][t - shift])
                    stream_returned = 1'b0;
        end
    endfunction

endmodule
