// ============================================================================
// trk_fault_tb.sv  Macro faults and BIST pin checks around trk_tb
// ============================================================================

`timescale 1ns/1ps

package trk_fault_pkg;

  // Indexed by BIST_FAIL_MACRO: buffer macros 0 to 9, store macros 10 to 13
  localparam int MACROS      = 14;
  localparam int FIRST_STORE = 10;

  bit [MACROS-1:0] bist_en;
  bit [MACROS-1:0] bist_men;
  bit [MACROS-1:0] bist_wen;
  bit [MACROS-1:0] bist_ren;
  bit [MACROS-1:0] bist_zeros;
  bit [MACROS-1:0] bist_ones;
  bit [MACROS-1:0] men;
  bit [MACROS-1:0] access;
  bit [8:0]        bist_addr [MACROS];

  // Macro whose read data is corrupted, or -1
  int corrupt = -1;

  // Number of the macro whose instance path is given
  function automatic int macro_number(string path, bit store);
    int number;
    for (int k = 0; k + 8 < path.len(); k++)
      if (path.substr(k, k + 7) == "g_macro[") begin
        number = 0;
        for (int d = k + 8; d < path.len() && path.getc(d) != "]"; d++)
          number = 10 * number + (path.getc(d) - "0");
        return store ? FIRST_STORE + number : number;
      end
    return -1;
  endfunction

endpackage

// ============================================================================
// Probe in every macro instance
// ============================================================================

// Bound to the macro cells, whose names are the same in the RTL and in every
// netlist, where the instance paths differ. The probe publishes the pins, and
// the fault modules force a read data bit from inside the cell.
module trk_macro_probe #(
  parameter bit STORE = 1'b0,
  parameter int WIDTH = 16,
  parameter int DEPTH = 9
) (
  input wire             A_MEN,
  input wire             A_WEN,
  input wire             A_REN,
  input wire             A_BIST_EN,
  input wire             A_BIST_MEN,
  input wire             A_BIST_WEN,
  input wire             A_BIST_REN,
  input wire [DEPTH-1:0] A_BIST_ADDR,
  input wire [WIDTH-1:0] A_BIST_DIN
);

  int number = -1;

  initial begin
    number = trk_fault_pkg::macro_number($sformatf("%m"), STORE);
    if (number < 0 || number >= trk_fault_pkg::MACROS)
      $display("BENCH FAIL: no macro number in the instance path %m");
  end

  always @(A_MEN, A_WEN, A_REN, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, number)
    if (number >= 0) begin
      trk_fault_pkg::bist_en[number]    = A_BIST_EN;
      trk_fault_pkg::bist_men[number]   = A_BIST_MEN;
      trk_fault_pkg::bist_wen[number]   = A_BIST_WEN;
      trk_fault_pkg::bist_ren[number]   = A_BIST_REN;
      trk_fault_pkg::bist_addr[number]  = 9'(A_BIST_ADDR);
      trk_fault_pkg::bist_zeros[number] = ~|A_BIST_DIN;
      trk_fault_pkg::bist_ones[number]  = &A_BIST_DIN;
      trk_fault_pkg::men[number]        = A_MEN;
      trk_fault_pkg::access[number]     = A_MEN & (A_WEN | A_REN);
    end

endmodule

// Read data bit 5 of a buffer macro, stuck at 1 while it is the corrupted one
module trk_buffer_fault;

  int number = -1;

  initial number = trk_fault_pkg::macro_number($sformatf("%m"), 1'b0);

  always @(trk_fault_pkg::corrupt)
    if (number >= 0 && trk_fault_pkg::corrupt == number)
      force RM_IHPSG13_1P_512x16_c2_bm_bist.A_DOUT[5] = 1'b1;
    else
      release RM_IHPSG13_1P_512x16_c2_bm_bist.A_DOUT[5];

endmodule

// Read data bit 41 of a store macro, stuck at 1 while it is the corrupted one
module trk_store_fault;

  int number = -1;

  initial number = trk_fault_pkg::macro_number($sformatf("%m"), 1'b1);

  always @(trk_fault_pkg::corrupt)
    if (number >= 0 && trk_fault_pkg::corrupt == number)
      force RM_IHPSG13_1P_256x64_c2_bm_bist.A_DOUT[41] = 1'b1;
    else
      release RM_IHPSG13_1P_256x64_c2_bm_bist.A_DOUT[41];

endmodule

bind RM_IHPSG13_1P_512x16_c2_bm_bist trk_macro_probe #(.STORE(1'b0), .WIDTH(16), .DEPTH(9)) probe (
  .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_BIST_EN(A_BIST_EN), .A_BIST_MEN(A_BIST_MEN),
  .A_BIST_WEN(A_BIST_WEN), .A_BIST_REN(A_BIST_REN), .A_BIST_ADDR(A_BIST_ADDR), .A_BIST_DIN(A_BIST_DIN));
bind RM_IHPSG13_1P_512x16_c2_bm_bist trk_buffer_fault fault ();

bind RM_IHPSG13_1P_256x64_c2_bm_bist trk_macro_probe #(.STORE(1'b1), .WIDTH(64), .DEPTH(8)) probe (
  .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_BIST_EN(A_BIST_EN), .A_BIST_MEN(A_BIST_MEN),
  .A_BIST_WEN(A_BIST_WEN), .A_BIST_REN(A_BIST_REN), .A_BIST_ADDR(A_BIST_ADDR), .A_BIST_DIN(A_BIST_DIN));
bind RM_IHPSG13_1P_256x64_c2_bm_bist trk_store_fault fault ();

// ============================================================================
// Bench
// ============================================================================

module trk_fault_tb;

  import trk_fault_pkg::*;

  trk_tb bench ();

  localparam int BUFFER_WORDS = 512;
  localparam int STORE_WORDS  = 256;

  // ==========================================================================
  // March C- at the pins
  // ==========================================================================

  // Operation number n of a pass: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0),
  // 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  function automatic void march(input int n, input int words, output bit write, output bit value,
                                output int address);
    int element;
    int step;
    if (n < words) begin
      write   = 1'b1;
      value   = 1'b0;
      address = n;
    end else if (n < 9 * words) begin
      element = 1 + (n - words) / (2 * words);
      step    = (n - words) % (2 * words);
      write   = step[0];
      value   = write ? (element == 1 || element == 3) : (element == 2 || element == 4);
      address = (element <= 2) ? step / 2 : words - 1 - step / 2;
    end else begin
      write   = 1'b0;
      value   = 1'b0;
      address = n - 9 * words;
    end
  endfunction

  // ==========================================================================
  // Pin checks
  // ==========================================================================

  // Pins are sampled at the falling edge, half a cycle before the macro takes them
  bit [MACROS-1:0] en_last     = '0;
  bit [MACROS-1:0] men_last    = '0;
  bit [MACROS-1:0] bist_last   = '0;
  bit [MACROS-1:0] access_last = '0;
  bit              held        = 1'b0;
  int              hold_after  = 0;
  int              pass_macro  = -1;
  int              operations  = 0;
  int              passes      = 0;

  function automatic string macro_name(int macro);
    if (macro < FIRST_STORE)
      return $sformatf("buffer macro %0d", macro);
    return $sformatf("store macro %0d", macro - FIRST_STORE);
  endfunction

  always @(negedge bench.sample_clk) begin : pins
    int  words;
    bit  write;
    bit  value;
    int  address;

    if (!bench.sample_rst_n) begin
      en_last     = '0;
      men_last    = '0;
      bist_last   = '0;
      access_last = '0;
      held        = 1'b0;
      hold_after  = 0;
      pass_macro  = -1;
    end else begin
      // One macro at a time
      if ($countones(bist_en) > 1)
        bench.fail($sformatf("A_BIST_EN 0x%04h: more than one macro under BIST", bist_en));

      // Enables low around every A_BIST_EN change
      for (int m = 0; m < MACROS; m++)
        if (bist_en[m] != en_last[m] && (men[m] || men_last[m] || bist_men[m] || bist_last[m]))
          bench.fail($sformatf("%s: A_BIST_EN changes with A_MEN %0b%0b and A_BIST_MEN %0b%0b over the cycle before and after",
                               macro_name(m), men_last[m], men[m], bist_last[m], bist_men[m]));

      // Functional ports held from the cycle before the first A_BIST_EN of a
      // run rises until three cycles after store macro 3's falls. The cycle
      // before that can still carry a buffer access issued ahead of the run.
      if (|bist_en && !(|en_last) && !held) begin
        if (|access_last)
          bench.fail($sformatf("functional macro access 0x%04h in the cycle before BIST", access_last));
        held = 1'b1;
      end
      if (!bist_en[MACROS-1] && en_last[MACROS-1])
        hold_after = 3;
      if (held && |access && hold_after > 0)
        bench.fail($sformatf("functional macro access 0x%04h in the three cycles after BIST", access));
      else if (held && |access)
        bench.fail($sformatf("functional macro access 0x%04h during BIST", access));
      if (hold_after > 0) begin
        hold_after--;
        held = (hold_after > 0);
      end

      // Pass boundaries
      for (int m = 0; m < MACROS; m++) begin
        if (bist_en[m] && !en_last[m]) begin
          pass_macro = m;
          operations = 0;
        end
        if (!bist_en[m] && en_last[m] && m == pass_macro) begin
          words = (m < FIRST_STORE) ? BUFFER_WORDS : STORE_WORDS;
          if (operations != 10 * words)
            bench.fail($sformatf("%s: BIST pass ends after %0d of %0d operations", macro_name(m), operations, 10 * words));
          pass_macro = -1;
          passes++;
        end
      end

      // Each operation as the macro datasheet's table decodes it
      if (pass_macro >= 0 && bist_en[pass_macro] && bist_men[pass_macro] &&
          (bist_wen[pass_macro] || bist_ren[pass_macro])) begin
        words = (pass_macro < FIRST_STORE) ? BUFFER_WORDS : STORE_WORDS;
        if (operations >= 10 * words)
          bench.fail($sformatf("%s: more than %0d BIST operations", macro_name(pass_macro), 10 * words));
        march(operations, words, write, value, address);
        if (bist_wen[pass_macro] && bist_ren[pass_macro])
          bench.fail($sformatf("%s: BIST operation %0d is a write-through, expected a %s",
                               macro_name(pass_macro), operations, write ? "write" : "read"));
        else if (bist_wen[pass_macro] != write)
          bench.fail($sformatf("%s: BIST operation %0d is a %s, expected a %s", macro_name(pass_macro), operations,
                               write ? "read" : "write", write ? "write" : "read"));
        else if (int'(bist_addr[pass_macro]) != address)
          bench.fail($sformatf("%s: BIST operation %0d at address %0d, expected %0d", macro_name(pass_macro),
                               operations, bist_addr[pass_macro], address));
        else if (write && !(value ? bist_ones[pass_macro] : bist_zeros[pass_macro]))
          bench.fail($sformatf("%s: BIST write %0d does not carry all %0b", macro_name(pass_macro), operations, value));
        operations++;
      end

      en_last     = bist_en;
      men_last    = men;
      bist_last   = bist_men;
      access_last = access;
    end
  end

  // ==========================================================================
  // Read data faults
  // ==========================================================================

  // Buffer macro 7 is corrupted in its first pass and store macro 3 in its
  // second, which falls in the second complete run.
  int injected = 0;

  task automatic corrupt_pass(int macro);
    corrupt           = macro;
    bench.fault_macro = macro;
    injected++;
    wait (!bist_en[macro]);
    corrupt = -1;
  endtask

  initial begin : faults
    @(posedge bist_en[7]);
    corrupt_pass(7);
    @(posedge bist_en[13]);
    @(posedge bist_en[13]);
    corrupt_pass(13);
  end

  // Both faults reported through AHB-Lite and the TAP, and two whole runs checked at the pins
  final begin
    if (injected != 2 || bench.failures_checked != 2 || passes < 2 * MACROS)
      $display("BENCH FAIL: %0d faults injected, %0d reported and %0d BIST passes checked, expected 2, 2 and %0d",
               injected, bench.failures_checked, passes, 2 * MACROS);
  end

endmodule
