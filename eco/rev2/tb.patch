--- a/tb/trk_tb.sv
+++ b/tb/trk_tb.sv
@@ -13,7 +13,7 @@
   // ==========================================================================
 
   localparam int          NTAPS        = 3;
-  localparam logic [31:0] ID_VALUE     = 32'h5452_4B01;
+  localparam logic [31:0] ID_VALUE     = 32'h5452_4B02;
   localparam logic [31:0] IDCODE_VALUE = 32'h1254_B001;
   localparam int          BIST_CYCLES  = 61440;
   localparam int          BIST_RUN     = 61477;
@@ -23,6 +23,7 @@
   localparam int ADDR_IRQ_STATUS = 'h008;
   localparam int ADDR_IRQ_ENABLE = 'h00C;
   localparam int ADDR_BIST_CTRL  = 'h010;
+  localparam int ADDR_IRQ_TEST   = 'h014;
 
   localparam bit [1:0] IDLE   = 2'b00;
   localparam bit [1:0] BUSY   = 2'b01;
@@ -535,7 +536,9 @@
   // ==========================================================================
 
   bit ahb_aborted      = 1'b0;
+  int ahb_waits        = 0;
   int irq_enable_value = 0;
+  bit irq_force_value  = 1'b0;
 
   // The master works on falling hclk edges: it drives there and reads the slave's
   // outputs there, half a period clear of the rising edge that samples both.
@@ -546,6 +549,7 @@
     int waits;
     bit error_seen;
     ahb_aborted = 1'b0;
+    ahb_waits   = 0;
     rdata       = 32'd0;
     error       = 1'b0;
     if (hclk)
@@ -588,8 +592,9 @@
         fail($sformatf("transfer at 0x%03h never completes", address));
       @(negedge hclk);
     end
-    rdata = hrdata;
-    error = hresp;
+    ahb_waits = waits;
+    rdata     = hrdata;
+    error     = hresp;
   endtask
 
   task automatic ahb_read(input int address, output bit [31:0] rdata, output bit error);
@@ -664,13 +669,14 @@
     end
   endtask
 
-  // IRQ_STATUS against the models, irq against the enables, then clear both
+  // IRQ_STATUS against the models, irq against the enables and FORCE, then clear both
   task automatic check_events(bit clear = 1'b1);
     bit [31:0] status;
     read_ok(ADDR_IRQ_STATUS, status);
     keep_events(status[3:0]);
-    if (irq !== |(status[3:0] & irq_enable_value[3:0]))
-      fail($sformatf("irq %0b with IRQ_STATUS 0x%01h and IRQ_ENABLE 0x%01h", irq, status[3:0], irq_enable_value[3:0]));
+    if (irq !== (irq_force_value || |(status[3:0] & irq_enable_value[3:0])))
+      fail($sformatf("irq %0b with IRQ_STATUS 0x%01h, IRQ_ENABLE 0x%01h and FORCE %0b",
+                     irq, status[3:0], irq_enable_value[3:0], irq_force_value));
     if (clear) begin
       write_ok(ADDR_IRQ_STATUS, 32'hF);
       foreach (models[n])
@@ -709,6 +715,43 @@
     irq_enable_value = value & 'hF;
   endtask
 
+  task automatic check_waits(int address, int expected);
+    if (ahb_waits != expected)
+      fail($sformatf("transfer at 0x%03h waits %0d cycles, expected %0d", address, ahb_waits, expected));
+  endtask
+
+  task automatic set_irq_test(bit [31:0] value);
+    write_ok(ADDR_IRQ_TEST, value);
+    check_waits(ADDR_IRQ_TEST, 0);
+    irq_force_value = value[0];
+  endtask
+
+  task automatic check_irq_test();
+    bit [31:0] data;
+    read_ok(ADDR_IRQ_TEST, data);
+    check_waits(ADDR_IRQ_TEST, 0);
+    if (data !== {31'd0, irq_force_value})
+      fail($sformatf("IRQ_TEST 0x%08h, expected 0x%08h", data, {31'd0, irq_force_value}));
+  endtask
+
+  // Let edge 0 end the address phase: FORCE changes on edge 1 and irq on edge 2.
+  // Only where no event is in flight, since IRQ_STATUS is read once beforehand.
+  task automatic write_irq_test(bit [31:0] value);
+    bit [31:0] status;
+    bit        previous;
+    bit        expected;
+    read_ok(ADDR_IRQ_STATUS, status);
+    expected = value[0] || |(status[3:0] & irq_enable_value[3:0]);
+    set_irq_test(value);
+    previous = irq;
+    @(negedge hclk);
+    if (irq !== previous)
+      fail($sformatf("irq changes on the edge that ends the write of 0x%08h to IRQ_TEST", value));
+    @(negedge hclk);
+    if (irq !== expected)
+      fail($sformatf("irq %0b one edge after the write of 0x%08h to IRQ_TEST, expected %0b", irq, value, expected));
+  endtask
+
   task automatic check_status(bit ready, bit busy, bit done);
     bit [31:0] status;
     bit [31:0] bist_view;
@@ -953,10 +996,24 @@
     hresetn = 1'b0;
     hsel    = 1'b0;
     htrans  = IDLE;
+    fork
+      check_irq_in_reset();
+    join_none
     repeat (cycles) @(posedge hclk);
     #(1.0);
     hresetn = 1'b1;
     irq_enable_value = 0;
+    irq_force_value  = 1'b0;
+  endtask
+
+  // irq is cleared without a clock edge and held at 0 until the release
+  task automatic check_irq_in_reset();
+    #(0.5);
+    while (!hresetn) begin
+      if (irq !== 1'b0)
+        fail("irq is not held at 0 while hresetn is asserted");
+      @(negedge hclk);
+    end
   endtask
 
   task automatic start_up();
@@ -1033,6 +1090,7 @@
     read_ok(ADDR_IRQ_ENABLE, data);
     if (data[3:0] !== irq_enable_value[3:0])
       fail($sformatf("IRQ_ENABLE 0x%01h, expected 0x%01h", data[3:0], irq_enable_value[3:0]));
+    check_irq_test();
     check_all();
   endtask
 
@@ -1429,6 +1487,66 @@
       fail($sformatf("pipelined transfers read 0x%08h and 0x%08h, expected 0x%08h and 0x%08h", rdata0, rdata1, expected0, expected1));
   endtask
 
+  task automatic raise_slip();
+    traffic(1'b1, 1'b0);
+    sum_script.push_back(follow(10));
+    run_script();
+    pause();
+  endtask
+
+  // Two writes on consecutive edges, then irq on the edge that ends the second
+  // data phase and on the next. The models drop their SLIP event, so one of the
+  // writes must clear SLIP with no slip in flight.
+  task automatic write_pair_irq(int address0, bit [31:0] data0, int address1, bit [31:0] data1,
+                                bit first, bit second);
+    bit [31:0] unused0;
+    bit [31:0] unused1;
+    bit        error0;
+    bit        error1;
+    ahb_pair(1'b1, address0, data0, 1'b1, address1, data1, unused0, error0, unused1, error1);
+    if (error0 || error1)
+      fail("pipelined writes end in ERROR");
+    if (address0 == ADDR_IRQ_TEST)
+      irq_force_value = data0[0];
+    if (address1 == ADDR_IRQ_TEST)
+      irq_force_value = data1[0];
+    foreach (models[n])
+      models[n].event_slip = 1'b0;
+    @(negedge hclk);
+    if (irq !== first)
+      fail($sformatf("irq %0b at the end of writes to 0x%03h and 0x%03h, expected %0b", irq, address0, address1, first));
+    @(negedge hclk);
+    if (irq !== second)
+      fail($sformatf("irq %0b one edge after writes to 0x%03h and 0x%03h, expected %0b", irq, address0, address1, second));
+  endtask
+
+  // irq follows FORCE two edges behind each write until the SLIP bit is set,
+  // then stays high. Needs IRQ_ENABLE 2, FORCE 0 and no SLIP pending.
+  task automatic force_across_event();
+    bit written[$];
+    bit landed;
+    landed = 1'b0;
+    traffic(1'b1, 1'b0);
+    sum_script.push_back(follow(10));
+    for (int n = 0; n < 60; n++) begin
+      write_ok(ADDR_IRQ_TEST, n % 2);
+      check_waits(ADDR_IRQ_TEST, 0);
+      written.push_back(1'(n % 2));
+      if (n >= 2 && (landed || irq !== written[n - 2])) begin
+        if (irq !== 1'b1)
+          fail("irq falls after the SLIP bit was set under FORCE writes");
+        landed = 1'b1;
+      end
+    end
+    irq_force_value = written[59];
+    pause();
+    if (!landed)
+      fail("the SLIP event did not reach irq during the FORCE writes");
+    check_irq_test();
+    check_events();
+    write_irq_test(32'h0);
+  endtask
+
   task automatic test_ahb();
     bit [31:0]  data;
     bit [31:0]  enable_before;
@@ -1445,7 +1563,8 @@
     int         log2_values[4];
     int         read_only[6];
     bit [2:0]   sizes[4];
-    int         unaligned[4];
+    int         unaligned[6];
+    bit [31:0]  force_before;
     bit [1:0]   idle_kinds[2];
     int         sample_registers[6];
 
@@ -1453,7 +1572,7 @@
     log2_values      = '{0, 5, 17, 31};
     read_only        = '{ADDR_EPS, ADDR_WIN_VALID, ADDR_EPS_LIVE, ADDR_WIN_COUNT, ADDR_TAP, ADDR_TAP + 8 * NTAPS - 4};
     sizes            = '{3'd0, 3'd1, 3'd3, 3'd5};
-    unaligned        = '{'h001, 'h00E, 'h102, 'h127};
+    unaligned        = '{'h001, 'h00E, 'h015, 'h016, 'h102, 'h127};
     idle_kinds       = '{IDLE, BUSY};
     sample_registers = '{ADDR_CTRL, ADDR_SAMPLE_STATUS, ADDR_EPS, ADDR_STORE_DATA, ADDR_SET_SELECT, ADDR_TAP};
 
@@ -1496,6 +1615,21 @@
     if (data !== ID_VALUE)
       fail("ID changed after a write");
 
+    // FORCE alone drives irq and sets no IRQ_STATUS bit
+    write_irq_test(32'hFFFF_FFFF);
+    check_irq_test();
+    read_ok(ADDR_IRQ_STATUS, data);
+    if (data !== 32'd0)
+      fail($sformatf("IRQ_STATUS 0x%08h under FORCE", data));
+    write_irq_test(32'hFFFF_FFFE);
+    check_irq_test();
+    write_irq_test(32'h1);
+    check_irq_test();
+    wait_hclk(20);
+    check_events(1'b0);
+    write_irq_test(32'h0);
+    check_irq_test();
+
     // Sample-domain registers
     write_ctrl(1'b1, 15, 16);
     check_sample(ADDR_CTRL);
@@ -1535,7 +1669,7 @@
     check_all();
 
     // Unmapped addresses, sizes, alignment
-    unmapped = '{'h014, 'h020, 'h0FC, 'h130, 'h134, 'h13C, ADDR_TAP + 8 * NTAPS, 'h1FC, 'h200, 'h800, 'hFFC};
+    unmapped = '{'h018, 'h01C, 'h020, 'h0FC, 'h130, 'h134, 'h13C, ADDR_TAP + 8 * NTAPS, 'h1FC, 'h200, 'h800, 'hFFC};
     for (int k = NTAPS + 1; k < 6; k++)
       unmapped.push_back(ADDR_TAP + 8 * k + 4);
     foreach (unmapped[n]) begin
@@ -1543,9 +1677,14 @@
       expect_error(1'b1, unmapped[n]);
     end
     read_ok(ADDR_IRQ_ENABLE, enable_before);
+    read_ok(ADDR_IRQ_TEST, force_before);
     foreach (sizes[n]) begin
       expect_error(1'b1, ADDR_IRQ_ENABLE, sizes[n]);
       expect_error(1'b0, ADDR_ID, sizes[n]);
+      expect_error(1'b1, ADDR_IRQ_TEST, sizes[n]);
+      check_waits(ADDR_IRQ_TEST, 1);
+      expect_error(1'b0, ADDR_IRQ_TEST, sizes[n]);
+      check_waits(ADDR_IRQ_TEST, 1);
       expect_error(1'b1, ADDR_CTRL, sizes[n]);
       expect_error(1'b0, ADDR_WIN_COUNT, sizes[n]);
     end
@@ -1556,6 +1695,9 @@
     read_ok(ADDR_IRQ_ENABLE, data);
     if (data !== enable_before)
       fail("a rejected write changed IRQ_ENABLE");
+    read_ok(ADDR_IRQ_TEST, data);
+    if (data !== force_before)
+      fail("a rejected write changed IRQ_TEST");
     check_sample(ADDR_CTRL);
     check_sample(ADDR_STORE_DATA);
 
@@ -1591,11 +1733,20 @@
     void'(model().read(ADDR_COUNT_FLOOR, other, data));
     check_pair(1'b0, ADDR_COUNT_FLOOR, 32'h0, 1'b0, ADDR_COUNT_FLOOR, 32'h0, other, 32'h1FFFF, other, 32'h1FFFF);
     set_irq_enable(0);
+    check_pair(1'b1, ADDR_IRQ_TEST, 32'hFFFF_FFFF, 1'b0, ADDR_IRQ_TEST, 32'h0, 32'h0, 32'h0, 32'h1, 32'hFFFF_FFFF);
+    irq_force_value = 1'b1;
+    check_pair(1'b0, ADDR_IRQ_TEST, 32'h0, 1'b0, ADDR_ID, 32'h0, 32'h1, 32'hFFFF_FFFF, ID_VALUE, 32'hFFFF_FFFF);
+    check_pair(1'b0, ADDR_ID, 32'h0, 1'b0, ADDR_IRQ_TEST, 32'h0, ID_VALUE, 32'hFFFF_FFFF, 32'h1, 32'hFFFF_FFFF);
+    set_irq_test(32'h0);
+    check_pair(1'b0, ADDR_IRQ_TEST, 32'h0, 1'b0, ADDR_ID, 32'h0, 32'h0, 32'hFFFF_FFFF, ID_VALUE, 32'hFFFF_FFFF);
 
-    // Sample domain held in reset: its registers and the store answer ERROR
+    // Sample domain held in reset: its registers and the store answer ERROR, FORCE stays
+    set_irq_test(32'h1);
     sample_rst_n = 1'b0;
     wait_hclk(20);
     check_status(1'b0, 1'b0, 1'b0);
+    if (irq !== 1'b1)
+      fail("irq falls in a sample reset with FORCE set");
     foreach (sample_registers[n]) begin
       expect_error(1'b0, sample_registers[n]);
       expect_error(1'b1, sample_registers[n]);
@@ -1606,6 +1757,7 @@
     expect_error(1'b0, ADDR_CTRL);
     wait_ready();
     check_reset_values();
+    write_irq_test(32'h0);
 
     // Each interrupt source, enabled and masked
     write_ctrl(1'b0, 0, 6);
@@ -1624,11 +1776,33 @@
     check_events(1'b0);
     if (!irq)
       fail("SLIP interrupt does not reach irq");
+    write_irq_test(32'h1);
+    write_irq_test(32'h0);
     clear_event_bits(4'h2);
     wait_hclk(2);
     if (irq)
       fail("irq stays high after its status is cleared");
     check_events();
+
+    // W1C clears next to FORCE writes, each pair on consecutive edges
+    raise_slip();
+    write_pair_irq(ADDR_IRQ_TEST, 32'h1, ADDR_IRQ_STATUS, 32'h2, 1'b1, 1'b1);
+    wait_hclk(5);
+    if (irq !== 1'b1)
+      fail("clearing IRQ_STATUS lowers irq while FORCE is 1");
+    check_events(1'b0);
+    write_irq_test(32'h0);
+    raise_slip();
+    write_pair_irq(ADDR_IRQ_STATUS, 32'h2, ADDR_IRQ_TEST, 32'h1, 1'b0, 1'b1);
+    raise_slip();
+    write_pair_irq(ADDR_IRQ_STATUS, 32'h2, ADDR_IRQ_TEST, 32'h0, 1'b1, 1'b0);
+    raise_slip();
+    write_irq_test(32'h1);
+    write_pair_irq(ADDR_IRQ_TEST, 32'h0, ADDR_IRQ_STATUS, 32'h2, 1'b1, 1'b0);
+    check_events();
+
+    // FORCE written on every edge while a SLIP event lands
+    force_across_event();
     set_irq_enable(4);
     index = random_range(1, 255);
     store_set(index, word);
@@ -2582,6 +2756,7 @@
     write_ctrl(1'b0, 0, 6);
     clear_events();
     set_irq_enable(15);
+    set_irq_test(step % 2);
     traffic(1'b1, 1'b0);
     event_burst();
     run_script();
@@ -2596,6 +2771,8 @@
     read_ok(ADDR_IRQ_ENABLE, data);
     if (data[3:0] !== 4'hF)
       fail("IRQ_ENABLE changed by a sample reset");
+    check_irq_test();
+    set_irq_test(32'h0);
     wait_ready();
     pause();
     check_quiet_after(32'h3);
@@ -2610,6 +2787,7 @@
   task automatic hclk_reset_in_read(int step);
     bit [31:0] data;
     bit        error;
+    set_irq_test(32'h1);
     @(posedge hclk);
     fork
       ahb_read(ADDR_CTRL, data, error);
@@ -2622,17 +2800,46 @@
       expect_ctrl(data);
 
     // First cycle after the release
-    if (step % 2 == 0) begin
-      read_ok(ADDR_CTRL, data);
-      expect_ctrl(data);
-    end else begin
-      read_ok(ADDR_ID, data);
-      if (data !== ID_VALUE)
-        fail("ID read in the first cycle after hresetn");
-    end
+    case (step % 4)
+      0: begin
+        read_ok(ADDR_CTRL, data);
+        expect_ctrl(data);
+      end
+      1: begin
+        read_ok(ADDR_ID, data);
+        if (data !== ID_VALUE)
+          fail("ID read in the first cycle after hresetn");
+      end
+      2:
+        check_irq_test();
+      default: begin
+        set_irq_test(32'h1);
+        check_irq_test();
+        write_irq_test(32'h0);
+      end
+    endcase
     read_ok(ADDR_IRQ_ENABLE, data);
     if (data[3:0] != 0)
       fail("IRQ_ENABLE survives hresetn");
+    check_irq_test();
+    if (irq)
+      fail("irq after hresetn with no event enabled");
+  endtask
+
+  // hclk reset across a FORCE write: FORCE reads 0 afterwards whether or not the write landed
+  task automatic hclk_reset_in_force(int step);
+    bit error;
+    @(posedge hclk);
+    fork
+      ahb_write(ADDR_IRQ_TEST, 32'h1, error);
+      begin
+        wait_hclk(step);
+        hclk_reset_pulse(4, 0.0);
+      end
+    join
+    check_irq_test();
+    if (irq)
+      fail($sformatf("irq after hresetn %0d cycles into a FORCE write", step));
   endtask
 
   task automatic hclk_reset_in_event(int step);
@@ -2774,6 +2981,8 @@
     pause();
     check_all();
     clear_events();
+    for (int step = 0; step < 5; step++)
+      hclk_reset_in_force(step);
 
     // hclk reset in each cycle of an event crossing
     for (int step = 0; step < 16; step++)
@@ -2796,7 +3005,8 @@
     for (int part = 0; part < 8; part++)
       store_check(0, part);
 
-    // trst_n alone from a random TAP state in mid-traffic
+    // trst_n alone from a random TAP state in mid-traffic, FORCE stays
+    set_irq_test(32'h1);
     traffic(1'b1, 1'b1);
     for (int n = 0; n < 4; n++) begin
       tap_walk = 1'b1;
@@ -2804,9 +3014,13 @@
       tap_reset_pulse();
       tap_move(1'b0);
       tap_check_idcode();
+      if (irq !== 1'b1)
+        fail("irq falls with trst_n while FORCE is set");
     end
     pause();
     check_all();
+    check_irq_test();
+    write_irq_test(32'h0);
 
     // trst_n in each tck cycle of the BIST request crossing
     starts = 0;
@@ -2841,6 +3055,7 @@
       random_configuration();
       traffic(1'b1, 1'b1);
       wait_sample(random_range(200, 600));
+      set_irq_test(32'h1);
       tap_walk = 1'b1;
       @(posedge hclk);
       fork
@@ -2865,6 +3080,7 @@
               #(1.0);
               hresetn = 1'b1;
               irq_enable_value = 0;
+              irq_force_value  = 1'b0;
               read_ok(ADDR_ID, data);
               if (data !== ID_VALUE)
                 fail("ID read in the first cycle after hresetn");
