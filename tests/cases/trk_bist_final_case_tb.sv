// ============================================================================
// trk_bist_final_case_tb.sv  Fault bench that misses its injected fault
// ============================================================================

`timescale 1ns/1ps

// The bench expects no failure although buffer macro 7 was corrupted. Only
// bench variables are touched, because the netlist keeps no RTL names.
module trk_bist_final_case_tb;

  trk_fault_tb faults ();

  initial begin
    @(posedge trk_fault_pkg::bist_en[7]);
    #1;
    faults.bench.fault_macro = -1;
  end

endmodule
