--- a/rtl/trk_ahb_regs.v
+++ b/rtl/trk_ahb_regs.v
@@ -36,7 +36,7 @@
     input  wire [3:0]  bist_fail_macro
 );
 
-    localparam [31:0] ID_VALUE = 32'h5452_4b01;
+    localparam [31:0] ID_VALUE = 32'h5452_4b02;
 
     // hclk register word indexes
     localparam [5:0] ID         = 6'd0;
@@ -44,6 +44,7 @@
     localparam [5:0] IRQ_STATUS = 6'd2;
     localparam [5:0] IRQ_ENABLE = 6'd3;
     localparam [5:0] BIST_CTRL  = 6'd4;
+    localparam [5:0] IRQ_TEST   = 6'd5;
 
     // Read data sources
     localparam [2:0] READ_NONE       = 3'd0;
@@ -123,6 +124,7 @@
     wire       sample_area = (haddr[11:8] == 4'h1);
 
     wire hclk_mapped    = hclk_area & (word <= BIST_CTRL);
+    wire test_access    = word_access & hclk_area & (word == IRQ_TEST);
     wire hclk_read_only = (word == ID) | (word == STATUS);
 
     // Sample words: 0..11 registers, 16.. the TAP_I/TAP_Q pairs
@@ -156,6 +158,7 @@
     reg  [31:0] sample_rdata;
     wire        request_done;
     wire        request_abort;
+    wire        idle = (state == OKAY) | (state == ERROR_SECOND);
 
     always @(posedge hclk or negedge hresetn) begin
         if (!hresetn) begin
@@ -213,6 +216,15 @@
                     state <= OKAY;
                 end
             endcase
+
+            // Revision 2 adds IRQ_TEST as a metal-only change. Its accesses
+            // leave this state machine as after an idle cycle and run through
+            // flags of their own, so the other registers keep their logic.
+            if (idle & transfer & test_access) begin
+                state     <= OKAY;
+                hreadyout <= 1'b1;
+                hresp     <= 1'b0;
+            end
         end
     end
 
@@ -245,6 +257,27 @@
     );
 
     // ========================================================================
+    // Interrupt test register
+    // ========================================================================
+
+    reg test_write;
+    reg test_read;
+    reg irq_force;
+
+    always @(posedge hclk or negedge hresetn) begin
+        if (!hresetn) begin
+            test_write <= 1'b0;
+            test_read  <= 1'b0;
+            irq_force  <= 1'b0;
+        end else begin
+            test_write <= idle & transfer & test_access & hwrite;
+            test_read  <= idle & transfer & test_access & ~hwrite;
+            if (test_write)
+                irq_force <= hwdata[0];
+        end
+    end
+
+    // ========================================================================
     // Interrupt
     // ========================================================================
 
@@ -276,7 +309,7 @@
             irq_status <= (irq_status & ~status_clear) | event_set;
             if (write_phase && write_word == IRQ_ENABLE)
                 irq_enable <= hwdata[3:0];
-            irq <= |(irq_status & irq_enable);
+            irq <= |(irq_status & irq_enable) | irq_force;
         end
     end
 
@@ -318,6 +351,10 @@
             READ_SAMPLE:     hrdata = sample_rdata;
             default:         hrdata = 32'd0;
         endcase
+
+        // An IRQ_TEST read leaves read_select at READ_NONE
+        if (test_read)
+            hrdata[0] = irq_force;
     end
 
 endmodule
