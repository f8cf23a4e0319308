// ============================================================================
// trk_bist_cases_tb.sv  Bad inputs the BIST checks must fail
// ============================================================================

`timescale 1ns/1ps

module trk_bist_cases_tb;

  trk_fault_tb faults ();

  string bad;

  initial begin
    if (!$value$plusargs("bad=%s", bad))
      bad = "none";
    case (bad)

      "none": ;

      // Store macro 0's BIST select stuck on from the pass of buffer macro 2
      "select": begin
        @(posedge trk_fault_pkg::bist_en[2]);
        force faults.bench.dut.u_mbist.store_bist_en[0] = 1'b1;
      end

      // A_BIST_REN high on the writes of the buffer macros
      "read_enable": begin
        @(posedge trk_fault_pkg::bist_en[0]);
        force faults.bench.dut.u_mbist.buffer_bist_ren = 1'b1;
      end

      // A_BIST_MEN high in the first cycle of the pass of buffer macro 1
      "guard": begin
        @(posedge trk_fault_pkg::bist_en[1]);
        force faults.bench.dut.u_mbist.buffer_bist_men = 1'b1;
        @(posedge faults.bench.sample_clk);
        release faults.bench.dut.u_mbist.buffer_bist_men;
      end

      // A functional read of the buffer during the pass of buffer macro 3
      "access": begin
        @(posedge trk_fault_pkg::bist_en[3]);
        repeat (100) @(posedge faults.bench.sample_clk);
        force faults.bench.dut.u_delay_buffer.mem_enable = 1'b1;
        force faults.bench.dut.u_delay_buffer.mem_read = 1'b1;
      end

      // A read of store macro 1 in the cycle before the first A_BIST_EN rises
      "before": begin
        @(posedge faults.bench.dut.u_mbist.bist_active);
        @(posedge faults.bench.sample_clk);
        #1;
        force faults.bench.dut.u_coef_store.macro_enable = 4'b0010;
        force faults.bench.dut.u_coef_store.macro_read = 1'b1;
        @(posedge faults.bench.sample_clk);
        release faults.bench.dut.u_coef_store.macro_enable;
        release faults.bench.dut.u_coef_store.macro_read;
      end

      // A read of the buffer in the third cycle after the last A_BIST_EN falls
      "after": begin
        @(negedge trk_fault_pkg::bist_en[13]);
        repeat (2) @(posedge faults.bench.sample_clk);
        #1;
        force faults.bench.dut.u_delay_buffer.mem_enable = 1'b1;
        force faults.bench.dut.u_delay_buffer.mem_read = 1'b1;
        @(posedge faults.bench.sample_clk);
        release faults.bench.dut.u_delay_buffer.mem_enable;
        release faults.bench.dut.u_delay_buffer.mem_read;
      end

      // The bench expects no failure although buffer macro 7 was corrupted
      "no_failure": begin
        @(posedge trk_fault_pkg::bist_en[7]);
        #1;
        faults.bench.fault_macro = -1;
      end

      // The TAP sees failing macro 6 where AHB-Lite sees 7
      "tap_macro": begin
        @(negedge trk_fault_pkg::bist_en[7]);
        force faults.bench.dut.u_tap.fail_macro_sync[0] = 1'b0;
      end

      // A second run that starts right after the one that the late starts hit
      "second_run": begin
        @(posedge trk_fault_pkg::bist_en[13]);
        @(posedge trk_fault_pkg::bist_en[13]);
        @(negedge trk_fault_pkg::bist_en[13]);
        repeat (12) @(posedge faults.bench.sample_clk);
        force faults.bench.dut.u_sample_regs.bist_request = 1'b1;
        @(posedge faults.bench.sample_clk);
        release faults.bench.dut.u_sample_regs.bist_request;
      end

      default: $display("BENCH FAIL: +bad names no case");
    endcase
  end

endmodule

// Clock gate cell for this simulation alone: a latch open while CLK is low
module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic enable;
  always_latch
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
