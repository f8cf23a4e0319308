// ============================================================================
// trk_tb.sv  Self-checking top-level testbench of trk
// ============================================================================

`timescale 1ns/1ps

module trk_tb;

  import trk_model_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int          NTAPS        = 3;
  localparam logic [31:0] ID_VALUE     = 32'h5452_4B01;
  localparam logic [31:0] IDCODE_VALUE = 32'h1254_B001;
  localparam int          BIST_CYCLES  = 61440;
  localparam int          BIST_RUN     = 61477;

  localparam int ADDR_ID         = 'h000;
  localparam int ADDR_STATUS     = 'h004;
  localparam int ADDR_IRQ_STATUS = 'h008;
  localparam int ADDR_IRQ_ENABLE = 'h00C;
  localparam int ADDR_BIST_CTRL  = 'h010;

  localparam bit [1:0] IDLE   = 2'b00;
  localparam bit [1:0] BUSY   = 2'b01;
  localparam bit [1:0] NONSEQ = 2'b10;
  localparam bit [2:0] WORD   = 3'd2;

  localparam int NOISE = 0;
  localparam int ECHO  = 1;
  localparam int SMALL = 2;

  localparam int SCRIPT_IDLE = -1;

  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_BIST   = 4'b1000;
  localparam bit [3:0] IR_BYPASS = 4'b1111;

  localparam int TAP_RESET      = 0;
  localparam int TAP_IDLE       = 1;
  localparam int TAP_SELECT_DR  = 2;
  localparam int TAP_CAPTURE_DR = 3;
  localparam int TAP_SHIFT_DR   = 4;
  localparam int TAP_EXIT1_DR   = 5;
  localparam int TAP_PAUSE_DR   = 6;
  localparam int TAP_EXIT2_DR   = 7;
  localparam int TAP_UPDATE_DR  = 8;
  localparam int TAP_SELECT_IR  = 9;
  localparam int TAP_CAPTURE_IR = 10;
  localparam int TAP_SHIFT_IR   = 11;
  localparam int TAP_EXIT1_IR   = 12;
  localparam int TAP_PAUSE_IR   = 13;
  localparam int TAP_EXIT2_IR   = 14;
  localparam int TAP_UPDATE_IR  = 15;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  reg          sample_clk;
  reg          sample_rst_n;
  reg          hclk;
  reg          hresetn;
  reg          tck;
  reg          trst_n;
  reg          mode_valid;
  reg  [19:0]  mode_data;
  reg  [191:0] bus_in;
  reg          sum_valid;
  reg  [19:0]  sum_data;
  reg  [11:0]  sum_tag;
  wire [191:0] bus_out;
  reg          hsel;
  reg  [11:0]  haddr;
  reg  [1:0]   htrans;
  reg          hwrite;
  reg  [2:0]   hsize;
  reg  [31:0]  hwdata;
  wire         hready;
  wire [31:0]  hrdata;
  wire         hreadyout;
  wire         hresp;
  wire         irq;
  reg          tms;
  reg          tdi;
  wire         tdo;
  reg          test_mode;
  reg          scan_en;
  reg  [7:0]   scan_in;
  wire [7:0]   scan_out;

  // Single slave on the bus
  assign hready = hreadyout;

  trk dut (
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
    .scan_out     (scan_out),
    .sample_clk   (sample_clk),
    .sample_rst_n (sample_rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .tck          (tck),
    .trst_n       (trst_n)
  );

  // ==========================================================================
  // Verdict
  // ==========================================================================

  bit    failed          = 1'b0;
  string test_name;
  int    register_checks = 0;
  int    window_checks   = 0;

  function automatic void fail(string reason);
    if (!failed)
      $display("BENCH FAIL: %s: %s (at %0.1f ns)", test_name, reason, $realtime);
    failed = 1;
    $finish;
  endfunction

  function automatic void note(string text);
    $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real sample_period = 8.0;
  real hclk_half   = 5.0;
  real hclk_spread = 0.0;
  real tck_half    = 25.0;

  initial begin : sample_clock
    if (!$value$plusargs("period_ns=%f", sample_period))
      sample_period = 8.0;
    sample_clk = 1'b0;
    #($urandom_range(7999, 0) / 1000.0);
    forever begin
      #(sample_period / 2.0);
      sample_clk = ~sample_clk;
    end
  end

  // The spread moves the phase of hclk against sample_clk by a random amount each half period.
  initial begin : bus_clock
    real half;
    int  spread;
    hclk = 1'b0;
    #($urandom_range(9999, 0) / 1000.0);
    forever begin
      half   = hclk_half;
      spread = int'($urandom_range(2000, 0)) - 1000;
      if (hclk_spread > 0.0)
        half = half + hclk_spread * spread / 1000.0;
      #(half);
      hclk = ~hclk;
    end
  end

  initial begin : test_clock
    tck = 1'b0;
    #($urandom_range(49999, 0) / 1000.0);
    forever begin
      #(tck_half);
      tck = ~tck;
    end
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic int random_range(int low, int high);
    return low + int'($urandom_range(high - low, 0));
  endfunction

  // Full-scale 10-bit value with the extremes drawn more often than uniform
  function automatic int full_scale();
    int pick;
    pick = int'($urandom_range(31, 0));
    if (pick == 0)
      return -512;
    if (pick == 1)
      return 511;
    return int'($urandom_range(1023, 0)) - 512;
  endfunction

  function automatic int to_sample(real value);
    int rounded;
    rounded = (value >= 0.0) ? $rtoi(value + 0.5) : -$rtoi(-value + 0.5);
    if (rounded > 511)
      return 511;
    if (rounded < -512)
      return -512;
    return rounded;
  endfunction

  task automatic wait_sample(int cycles);
    repeat (cycles) @(posedge sample_clk);
  endtask

  task automatic wait_hclk(int cycles);
    repeat (cycles) @(negedge hclk);
  endtask

  // ==========================================================================
  // Sample source
  // ==========================================================================

  bit  mode_on       = 1'b0;
  int  mode_percent  = 100;
  bit  sum_on        = 1'b0;
  int  sum_percent   = 100;
  int  sum_delay     = 100;
  int  sum_start     = 0;
  int  data_kind     = NOISE;
  int  sum_script[$];
  int  source_start  = 4;
  bit  reset_traffic = 1'b0;
  int  source_edges  = 0;
  int  source_count  = 0;
  int  ring_i[4096];
  int  ring_q[4096];
  real point_i       = 0.0;
  real point_q       = 0.0;
  real echo_i        = 0.0;
  real echo_q        = 0.0;
  int  echo_span     = 400;

  // Script entries: SCRIPT_IDLE, a tag (0..4095), or follow(distance)
  function automatic int follow(int distance);
    return -2 - distance;
  endfunction

  function automatic bit [19:0] make_mode(int number);
    int  slot;
    int  prior;
    int  value_i;
    int  value_q;
    real clean_i;
    real clean_q;
    real prior_i;
    real prior_q;
    slot  = number & 4095;
    prior = (number - 1) & 4095;
    case (data_kind)
      ECHO: begin
        ring_i[slot] = random_range(-echo_span, echo_span);
        ring_q[slot] = random_range(-echo_span, echo_span);
        clean_i = point_i * ring_i[slot] - point_q * ring_q[slot];
        clean_q = point_i * ring_q[slot] + point_q * ring_i[slot];
        prior_i = point_i * ring_i[prior] - point_q * ring_q[prior];
        prior_q = point_i * ring_q[prior] + point_q * ring_i[prior];
        value_i = to_sample(clean_i + echo_i * prior_i - echo_q * prior_q + random_range(-2, 2));
        value_q = to_sample(clean_q + echo_i * prior_q + echo_q * prior_i + random_range(-2, 2));
      end
      SMALL: begin
        ring_i[slot] = random_range(-1, 1);
        ring_q[slot] = random_range(-1, 1);
        value_i = full_scale();
        value_q = full_scale();
      end
      default: begin
        ring_i[slot] = full_scale();
        ring_q[slot] = full_scale();
        value_i = full_scale();
        value_q = full_scale();
      end
    endcase
    return {value_i[9:0], value_q[9:0]};
  endfunction

  always @(posedge sample_clk) begin : source
    bit        next_mode_valid;
    bit [19:0] next_mode_data;
    bit        next_sum_valid;
    bit [19:0] next_sum_data;
    bit [11:0] next_sum_tag;
    int        newest;
    int        entry;

    bus_in <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};

    next_mode_valid = 1'b0;
    next_mode_data  = 20'd0;
    next_sum_valid  = 1'b0;
    next_sum_data   = 20'd0;
    next_sum_tag    = 12'd0;

    if (!sample_rst_n) begin
      source_edges = 0;
      source_count = 0;
      if (reset_traffic) begin
        next_mode_valid = 1'($urandom);
        next_mode_data  = 20'($urandom);
        next_sum_valid  = 1'($urandom);
        next_sum_data   = 20'($urandom);
        next_sum_tag    = 12'($urandom);
      end
    end else begin
      if (source_edges < 1000)
        source_edges++;

      // Valid stays low for the first edges after the reset rises, as the source must
      if (source_edges >= source_start) begin
        if (mode_on && random_range(0, 99) < mode_percent) begin
          next_mode_valid = 1'b1;
          next_mode_data  = make_mode(source_count);
          source_count++;
        end
        newest = source_count - 1;

        if (sum_script.size() > 0) begin
          entry = sum_script.pop_front();
          if (entry >= 0) begin
            next_sum_valid = 1'b1;
            next_sum_tag   = 12'(entry);
          end else if (entry <= -2) begin
            next_sum_valid = 1'b1;
            next_sum_tag   = 12'(newest - (-2 - entry));
          end
        end else if (sum_on && source_count > sum_start && random_range(0, 99) < sum_percent) begin
          next_sum_valid = 1'b1;
          next_sum_tag   = 12'(newest - sum_delay);
        end

        if (next_sum_valid)
          next_sum_data = {ring_i[next_sum_tag][9:0], ring_q[next_sum_tag][9:0]};
        else
          next_sum_data = 20'($urandom);
        if (!next_mode_valid)
          next_mode_data = 20'($urandom);
      end
    end

    mode_valid <= next_mode_valid;
    mode_data  <= next_mode_data;
    sum_valid  <= next_sum_valid;
    sum_data   <= next_sum_data;
    sum_tag    <= next_sum_tag;
  end

  task automatic traffic(bit mode, bit sum);
    mode_on = mode;
    sum_on  = sum;
  endtask

  // Stop both inputs and let the pipeline, the divider and the event crossings settle
  task automatic pause(int cycles = 150);
    mode_on = 1'b0;
    sum_on  = 1'b0;
    sum_script.delete();
    wait_sample(cycles);
  endtask

  task automatic run_script();
    while (sum_script.size() > 0)
      @(posedge sample_clk);
    @(posedge sample_clk);
  endtask

  // ==========================================================================
  // Models
  // ==========================================================================

  typedef struct {
    bit        mode_valid;
    bit [19:0] mode_data;
    bit        sum_valid;
    bit [19:0] sum_data;
    bit [11:0] sum_tag;
  } edge_t;

  trk_model models[$];
  trk_model snapshot;
  edge_t    record[$];
  bit       recording          = 1'b0;
  bit       models_stale       = 1'b0;
  int       sample_phase       = 0;
  bit       models_reset       = 1'b0;
  longint   bus_edges          = 0;
  bit [191:0] bus_history [2] = '{192'd0, 192'd0};
  bit       bist_done_expected = 1'b0;

  // A bench around this one sets fault_macro to the macro whose read data it
  // corrupts during the current run. bist_failure holds the fail fields that
  // the last completed run must report, {BIST_FAIL_MACRO, BIST_FAIL}.
  int       fault_macro        = -1;
  bit [4:0] bist_failure       = 5'd0;
  int       failures_checked   = 0;

  // Every edge at which the block takes samples steps the models. The
  // synchronized reset is high before the third rising edge after release.
  always @(posedge sample_clk) begin : monitor
    edge_t taken;

    if (bus_edges >= 2 && bus_out !== bus_history[1])
      fail($sformatf("bus_out 0x%048h, expected 0x%048h two edges after bus_in", bus_out, bus_history[1]));
    bus_history[1] = bus_history[0];
    bus_history[0] = bus_in;
    bus_edges++;

    if (bus_edges > 4 && scan_out !== 8'd0)
      fail("scan_out is not tied low");

    if (!sample_rst_n) begin
      if (!models_reset) begin
        foreach (models[n])
          models[n].reset();
        models_reset       = 1'b1;
        recording          = 1'b0;
        bist_done_expected = 1'b0;
        bist_failure       = 5'd0;
        fault_macro        = -1;
      end
      sample_phase = 0;
    end else begin
      models_reset = 1'b0;
      if (sample_phase < 3)
        sample_phase++;
      if (sample_phase >= 3) begin
        taken.mode_valid = mode_valid;
        taken.mode_data  = mode_data;
        taken.sum_valid  = sum_valid;
        taken.sum_data   = sum_data;
        taken.sum_tag    = sum_tag;
        foreach (models[n])
          models[n].step(taken.mode_valid, taken.mode_data, taken.sum_valid, taken.sum_data, taken.sum_tag);
        if (recording)
          record.push_back(taken);
      end
    end
  end

  function automatic trk_model model();
    return models[0];
  endfunction

  // Keep the models that agree with a register read
  function automatic void keep_matching(int address, bit [31:0] got, bit error);
    trk_model  kept[$];
    bit [31:0] expected;
    bit [31:0] mask;
    bit        expected_error;
    string     first;
    first = "";
    foreach (models[n]) begin
      expected_error = models[n].read(address, expected, mask);
      if (expected_error == error && (error || ((got ^ expected) & mask) == 0))
        kept.push_back(models[n]);
      else if (first == "")
        first = $sformatf("register 0x%03h: expected %s0x%08h under mask 0x%08h, got %s0x%08h",
                          address, expected_error ? "ERROR " : "", expected, mask, error ? "ERROR " : "", got);
    end
    if (kept.size() == 0) begin
      fail(first);
      return;
    end
    models = kept;
    register_checks++;
  endfunction

  function automatic void keep_events(bit [3:0] got);
    trk_model kept[$];
    foreach (models[n])
      if (models[n].events() == got)
        kept.push_back(models[n]);
    if (kept.size() == 0) begin
      fail($sformatf("IRQ_STATUS 0x%01h, expected 0x%01h", got, models[0].events()));
      return;
    end
    models = kept;
  endfunction

  // Run whole windows until a single model is left; pauses are exact points
  task automatic settle_models();
    for (int n = 0; n < 6 && models.size() > 1; n++) begin
      traffic(1'b1, 1'b1);
      wait_sample(3 << (models[0].win_log2 - 1));
      pause();
      check_all();
    end
  endtask

  task automatic begin_record();
    if (models.size() != 1)
      fail("an uncertain event started while the models still disagree");
    snapshot = new models[0];
    record.delete();
    recording = 1'b1;
  endtask

  function automatic trk_model replay(longint freeze_at, longint switch_at, int switch_to, longint bist_at);
    trk_model copy;
    copy = new snapshot;
    copy.freeze_at = freeze_at;
    copy.switch_at = switch_at;
    copy.switch_to = switch_to;
    copy.bist_at   = bist_at;
    foreach (record[n])
      copy.step(record[n].mode_valid, record[n].mode_data, record[n].sum_valid, record[n].sum_data, record[n].sum_tag);
    return copy;
  endfunction

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  bit ahb_aborted      = 1'b0;
  int irq_enable_value = 0;

  // The master works on falling hclk edges: it drives there and reads the slave's
  // outputs there, half a period clear of the rising edge that samples both.
  // It returns on the falling edge before the rising edge that ends the data phase.
  task automatic ahb_access(input bit write, input int address, input bit [31:0] wdata,
                            input bit [2:0] size, input bit [1:0] trans,
                            output bit [31:0] rdata, output bit error);
    int waits;
    bit error_seen;
    ahb_aborted = 1'b0;
    rdata       = 32'd0;
    error       = 1'b0;
    if (hclk)
      @(negedge hclk);
    hsel   = 1'b1;
    haddr  = address[11:0];
    htrans = trans;
    hwrite = write;
    hsize  = size;
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    haddr  = 12'($urandom);
    hwdata = write ? wdata : $urandom;
    if (!hresetn) begin
      ahb_aborted = 1'b1;
      return;
    end

    waits      = 0;
    error_seen = 1'b0;
    forever begin
      if (!hresetn) begin
        ahb_aborted = 1'b1;
        return;
      end
      if (hreadyout) begin
        if (hresp && !error_seen)
          fail($sformatf("ERROR response at 0x%03h lasts one cycle", address));
        if (!hresp && error_seen)
          fail($sformatf("ERROR response at 0x%03h ends without its second cycle", address));
        break;
      end
      if (error_seen)
        fail($sformatf("ERROR response at 0x%03h is not followed by hreadyout", address));
      error_seen = hresp;
      waits++;
      if (waits > 4000)
        fail($sformatf("transfer at 0x%03h never completes", address));
      @(negedge hclk);
    end
    rdata = hrdata;
    error = hresp;
  endtask

  task automatic ahb_read(input int address, output bit [31:0] rdata, output bit error);
    ahb_access(1'b0, address, 32'd0, WORD, NONSEQ, rdata, error);
  endtask

  task automatic ahb_write(input int address, input bit [31:0] wdata, output bit error);
    bit [31:0] unused;
    ahb_access(1'b1, address, wdata, WORD, NONSEQ, unused, error);
  endtask

  task automatic read_ok(input int address, output bit [31:0] rdata);
    bit error;
    ahb_read(address, rdata, error);
    if (error)
      fail($sformatf("read of 0x%03h ends in ERROR", address));
  endtask

  task automatic write_ok(input int address, input bit [31:0] wdata);
    bit error;
    ahb_write(address, wdata, error);
    if (error)
      fail($sformatf("write of 0x%08h to 0x%03h ends in ERROR", wdata, address));
  endtask

  task automatic expect_error(input bit write, input int address, input bit [2:0] size = WORD);
    bit [31:0] unused;
    bit        error;
    ahb_access(write, address, $urandom, size, NONSEQ, unused, error);
    if (!error)
      fail($sformatf("%s of 0x%03h with hsize %0d is not answered with ERROR", write ? "write" : "read", address, size));
  endtask

  // Sample-domain write, applied to the models only when the traffic is paused
  task automatic write_sample(int address, bit [31:0] data);
    bit       error;
    bit       expected;
    trk_model kept[$];
    ahb_write(address, data, error);
    foreach (models[n]) begin
      expected = models[n].write(address, data);
      if (expected == error)
        kept.push_back(models[n]);
    end
    if (kept.size() == 0) begin
      fail($sformatf("write of 0x%08h to 0x%03h: response %s is not what the specification gives", data, address, error ? "ERROR" : "OKAY"));
      return;
    end
    models = kept;
  endtask

  task automatic check_sample(int address);
    bit [31:0] data;
    bit        error;
    ahb_read(address, data, error);
    keep_matching(address, data, error);
  endtask

  task automatic write_ctrl(bit adapt, int shift, int log2);
    write_sample(ADDR_CTRL, {19'd0, 5'(log2), 4'(shift), 3'd0, adapt});
  endtask

  task automatic check_all();
    int addresses[12];
    addresses = '{ADDR_CTRL, ADDR_SAMPLE_STATUS, ADDR_COUNT_FLOOR, ADDR_POWER_FLOOR, ADDR_EPS, ADDR_WIN_VALID,
                  ADDR_SLIP_COUNT, ADDR_SET_SELECT, ADDR_STORE_ADDR, ADDR_STORE_DATA, ADDR_EPS_LIVE, ADDR_WIN_COUNT};
    foreach (addresses[n])
      check_sample(addresses[n]);
    for (int k = 0; k < NTAPS; k++) begin
      check_sample(ADDR_TAP + 8 * k);
      check_sample(ADDR_TAP + 8 * k + 4);
    end
  endtask

  // IRQ_STATUS against the models, irq against the enables, then clear both
  task automatic check_events(bit clear = 1'b1);
    bit [31:0] status;
    read_ok(ADDR_IRQ_STATUS, status);
    keep_events(status[3:0]);
    if (irq !== |(status[3:0] & irq_enable_value[3:0]))
      fail($sformatf("irq %0b with IRQ_STATUS 0x%01h and IRQ_ENABLE 0x%01h", irq, status[3:0], irq_enable_value[3:0]));
    if (clear) begin
      write_ok(ADDR_IRQ_STATUS, 32'hF);
      foreach (models[n])
        models[n].clear_events();
    end
  endtask

  task automatic clear_events();
    write_ok(ADDR_IRQ_STATUS, 32'hF);
    foreach (models[n])
      models[n].clear_events();
  endtask

  // Only where no event of those bits is in flight
  task automatic clear_event_bits(bit [3:0] bits);
    write_ok(ADDR_IRQ_STATUS, bits);
    foreach (models[n]) begin
      if (bits[0])
        models[n].event_window = 1'b0;
      if (bits[1])
        models[n].event_slip = 1'b0;
      if (bits[2])
        models[n].event_set_done = 1'b0;
      if (bits[3])
        models[n].event_bist_done = 1'b0;
    end
  endtask

  // Only after the interrupt of a closed window, well before the next close
  task automatic clear_window_event();
    clear_event_bits(4'h1);
  endtask

  task automatic set_irq_enable(int value);
    write_ok(ADDR_IRQ_ENABLE, value);
    irq_enable_value = value & 'hF;
  endtask

  task automatic check_status(bit ready, bit busy, bit done);
    bit [31:0] status;
    bit [31:0] bist_view;
    bit [4:0]  failure;
    failure = done ? bist_failure : 5'd0;
    read_ok(ADDR_STATUS, status);
    read_ok(ADDR_BIST_CTRL, bist_view);
    if (status[7:0] !== {failure, done, busy, ready})
      fail($sformatf("STATUS 0x%02h, expected ready %0b busy %0b done %0b fail %0b macro %0d",
                     status[7:0], ready, busy, done, failure[0], failure[4:1]));
    if (bist_view[7:0] !== status[7:0])
      fail("BIST_CTRL does not read as STATUS");
  endtask

  task automatic wait_ready();
    bit [31:0] status;
    for (int n = 0; n < 200; n++) begin
      read_ok(ADDR_STATUS, status);
      if (status[0])
        return;
    end
    fail("STATUS.SAMPLE_READY never rises after the sample reset");
  endtask

  task automatic wait_set_done();
    bit [31:0] status;
    bit        error;
    for (int n = 0; n < 200; n++) begin
      ahb_read(ADDR_SAMPLE_STATUS, status, error);
      if (!error && !status[6])
        return;
    end
    fail("SET_BUSY never falls");
  endtask

  task automatic store_write(int index, int part, bit [31:0] data);
    write_sample(ADDR_STORE_ADDR, {21'd0, 3'(part), 8'(index)});
    write_sample(ADDR_STORE_DATA, data);
  endtask

  task automatic store_check(int index, int part);
    write_sample(ADDR_STORE_ADDR, {21'd0, 3'(part), 8'(index)});
    check_sample(ADDR_STORE_DATA);
  endtask

  task automatic store_set(int index, bit [255:0] word);
    for (int part = 0; part < 8; part++)
      store_write(index, part, word[32 * part +: 32]);
  endtask

  task automatic set_change(int index);
    write_sample(ADDR_SET_SELECT, index);
    wait_set_done();
    check_sample(ADDR_SET_SELECT);
  endtask

  // Window results read in the middle of a window, where they are stable
  task automatic check_window_mid();
    bit [31:0] count_before;
    bit [31:0] count_after;
    bit [31:0] valid;
    bit [31:0] eps;
    trk_model  kept[$];
    bit        found;
    longint    closes;
    trk_model  current;
    // Read once the result of the last window has settled and well before the next close
    if (models_stale || models[0].win_log2 < 8)
      return;
    for (int n = 0; models[0].window_fill < 100 || models[0].window_fill > 110; n++) begin
      @(posedge sample_clk);
      if (n > 4 << models[0].win_log2)
        return;
    end
    closes = models[0].win_count;
    read_ok(ADDR_WIN_COUNT, count_before);
    read_ok(ADDR_WIN_VALID, valid);
    read_ok(ADDR_EPS, eps);
    read_ok(ADDR_WIN_COUNT, count_after);
    if (count_before != count_after || models_stale || models[0].win_count > closes + 1)
      return;
    foreach (models[n]) begin
      current = models[n];
      found   = 1'b0;
      for (int w = 0; w < current.window_log.size(); w++)
        if (current.window_log[w].count == count_before) begin
          found = 1'b1;
          if (current.window_log[w].valid == valid[16:0] && current.window_log[w].eps == eps)
            kept.push_back(current);
        end
      if (!found && count_before == 0 && valid == 0 && eps == 0)
        kept.push_back(models[n]);
    end
    if (kept.size() == 0) begin
      fail($sformatf("window %0d closed with WIN_VALID %0d and EPS 0x%08h, which no model gives", count_before, valid[16:0], eps));
      return;
    end
    models = kept;
    window_checks++;
  endtask

  // ==========================================================================
  // TAP driver
  // ==========================================================================

  int tap_state = TAP_RESET;
  bit tap_walk  = 1'b0;

  function automatic int tap_next(int state, bit select);
    case (state)
      TAP_RESET:      return select ? TAP_RESET : TAP_IDLE;
      TAP_IDLE:       return select ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return select ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return select ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return select ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return select ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return select ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return select ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return select ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return select ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return select ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return select ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return select ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return select ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return select ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return select ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // Starts right after a falling tck edge and ends right after the next one.
  // tdo is sampled at the rising edge, half a period after it changed.
  task automatic tap_step(input bit select, input bit data, output bit captured);
    tms = select;
    tdi = data;
    @(posedge tck);
    captured = tdo;
    if (trst_n) begin
      if (tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR && tdo !== 1'b0)
        fail("tdo is not low outside Shift-IR and Shift-DR");
      tap_state = tap_next(tap_state, select);
    end
    @(negedge tck);
  endtask

  task automatic tap_move(bit select);
    bit unused;
    tap_step(select, 1'b0, unused);
  endtask

  task automatic tap_ir(input bit [3:0] value, output bit [3:0] captured);
    if (tap_state != TAP_IDLE)
      fail("TAP driver out of step");
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int n = 0; n < 4; n++)
      tap_step(n == 3, value[n], captured[n]);
    tap_move(1'b1);
    tap_move(1'b0);
    if (captured !== 4'b0001)
      fail($sformatf("IR capture 0x%01h, expected 0x1", captured));
  endtask

  // Shifts a data register and stops in Exit1-DR
  task automatic tap_dr_shift(input int length, input bit [63:0] value, output bit [63:0] captured);
    captured = 64'd0;
    if (tap_state != TAP_IDLE)
      fail("TAP driver out of step");
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int n = 0; n < length; n++)
      tap_step(n == length - 1, value[n], captured[n]);
  endtask

  // Update-DR acts on the falling edge at which tap_move returns
  task automatic tap_dr_update();
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_dr(input int length, input bit [63:0] value, output bit [63:0] captured);
    tap_dr_shift(length, value, captured);
    tap_dr_update();
  endtask

  task automatic tap_check_idcode();
    bit [63:0] captured;
    tap_dr(32, 64'd0, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE 0x%08h, expected 0x%08h", captured[31:0], IDCODE_VALUE));
  endtask

  task automatic tap_bist_status(output bit [7:0] status);
    bit [3:0]  unused;
    bit [63:0] captured;
    tap_ir(IR_BIST, unused);
    tap_dr(8, 64'd0, captured);
    status = captured[7:0];
  endtask

  // Release lands 20 to 25 ns ahead of the next rising tck edge
  task automatic tap_reset_pulse();
    real lead;
    lead = $urandom_range(5000, 0) / 1000.0;
    @(negedge tck);
    #(5.0 - lead);
    trst_n = 1'b0;
    #(100.0);
    trst_n = 1'b1;
    tap_state = TAP_RESET;
  endtask

  // Random walk that can never load the BIST instruction or request a start
  task automatic tap_random_walk(int steps);
    for (int n = 0; n < steps && tap_walk; n++)
      tap_move(1'($urandom));
  endtask

  task automatic tap_go_idle();
    for (int n = 0; n < 5; n++)
      tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic sample_reset_pulse(real length = 200.0);
    sample_rst_n = 1'b0;
    #(length);
    sample_rst_n = 1'b1;
  endtask

  // Asserted 1 ns plus skew after a rising hclk edge, released by the system
  // 1 ns after the rising edge that ends the given number of cycles
  task automatic hclk_reset_pulse(int cycles, real skew);
    @(posedge hclk);
    #(1.0 + skew);
    hresetn = 1'b0;
    hsel    = 1'b0;
    htrans  = IDLE;
    repeat (cycles) @(posedge hclk);
    #(1.0);
    hresetn = 1'b1;
    irq_enable_value = 0;
  endtask

  task automatic start_up();
    trk_model first_model;
    sample_rst_n  = 1'b0;
    hresetn       = 1'b0;
    trst_n        = 1'b0;
    mode_valid    = 1'b0;
    mode_data     = 20'd0;
    sum_valid     = 1'b0;
    sum_data      = 20'd0;
    sum_tag       = 12'd0;
    bus_in        = 192'd0;
    hsel          = 1'b0;
    haddr         = 12'd0;
    htrans        = IDLE;
    hwrite        = 1'b0;
    hsize         = WORD;
    hwdata        = 32'd0;
    tms           = 1'b1;
    tdi           = 1'b0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = 8'($urandom);
    mode_percent  = 100;
    sum_percent   = 100;
    sum_delay     = 100;
    sum_start     = 0;
    source_start  = 4;
    data_kind     = NOISE;
    point_i       = 0.0;
    point_q       = 0.0;
    echo_i        = 0.0;
    echo_q        = 0.0;
    echo_span     = 400;
    tap_state     = TAP_RESET;
    for (int m = 0; m < 4096; m++) begin
      ring_i[m] = 0;
      ring_q[m] = 0;
    end
    first_model = new(NTAPS);
    models.push_back(first_model);

    fork
      begin
        #(250.0 + $urandom_range(8000, 0) / 1000.0);
        sample_rst_n = 1'b1;
      end
      begin
        #(60.0);
        @(posedge hclk);
        #(1.0);
        hresetn = 1'b1;
      end
      begin
        #(100.0);
        @(negedge tck);
        #(2.0);
        trst_n = 1'b1;
      end
    join
    @(negedge tck);
    tap_move(1'b0);
    wait_ready();
  endtask

  // Every register at its reset value
  task automatic check_reset_values();
    bit [31:0] data;
    read_ok(ADDR_ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID 0x%08h, expected 0x%08h", data, ID_VALUE));
    check_status(1'b1, 1'b0, bist_done_expected);
    read_ok(ADDR_IRQ_ENABLE, data);
    if (data[3:0] !== irq_enable_value[3:0])
      fail($sformatf("IRQ_ENABLE 0x%01h, expected 0x%01h", data[3:0], irq_enable_value[3:0]));
    check_all();
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  real steady_start_ns = 0.0;
  real steady_end_ns   = 0.0;

  task automatic wait_irq(int limit_cycles);
    for (int n = 0; n < limit_cycles; n++) begin
      @(negedge hclk);
      if (irq)
        return;
    end
    fail("no interrupt within its window");
  endtask

  task automatic test_workload();
    int        length;
    int        first_count;
    int        windows;
    longint    samples;
    longint    first_cycle;
    longint    last_cycle;
    bit [31:0] count;
    bit [31:0] valid;
    real       rate;
    trk_model  current;

    data_kind = NOISE;
    sum_delay = RANGE_MAX;
    sum_start = RANGE_MAX + 16;
    write_ctrl(1'b1, 10, 10);
    length = 1 << 10;
    set_irq_enable(1);
    clear_events();
    traffic(1'b1, 1'b1);

    // Fill, refill and two windows of adaptation hold
    while (model().win_count < 3)
      wait_sample(64);
    check_window_mid();

    // Steady state, each window's results read in the middle of the next one
    samples     = 0;
    windows     = 0;
    first_count = -1;
    first_cycle = 0;
    last_cycle  = 0;
    clear_window_event();
    while (windows < 8) begin
      wait_irq(4 * length);
      clear_window_event();
      check_window_mid();
      read_ok(ADDR_WIN_COUNT, count);
      read_ok(ADDR_WIN_VALID, valid);
      if (first_count < 0) begin
        first_count     = count;
        steady_start_ns = $realtime;
      end else begin
        if (count != first_count + windows)
          fail($sformatf("WIN_COUNT %0d, expected %0d", count, first_count + windows));
        samples += valid[16:0];
      end
      current = model();
      for (int w = 0; w < current.window_log.size(); w++)
        if (current.window_log[w].count == count) begin
          if (first_count == count)
            first_cycle = current.window_log[w].last_cycle + 1;
          last_cycle = current.window_log[w].last_cycle;
        end
      windows++;
    end
    steady_end_ns = $realtime;

    if (last_cycle <= first_cycle)
      fail("no measured interval");
    rate = samples * 1000.0 / ((last_cycle - first_cycle + 1) * sample_period);
    note($sformatf("%0d samples accumulated in %0d cycles over %0d windows", samples, last_cycle - first_cycle + 1, windows - 1));
    $display("FIGURE throughput_msps %0.3f", rate);
    $display("FIGURE steady_start_ns %0.1f", steady_start_ns);
    $display("FIGURE steady_end_ns %0.1f", steady_end_ns);

    pause();
    check_all();
    check_events();
  endtask

  // ==========================================================================
  // Run: convergence
  // ==========================================================================

  task automatic check_coefficient(int k, real expected_i, real expected_q, int tolerance);
    int coefficient_i;
    int coefficient_q;
    coefficient_i = int'(model().tap_i[k] >>> 16);
    coefficient_q = int'(model().tap_q[k] >>> 16);
    if (coefficient_i - $rtoi(expected_i * 32768.0) > tolerance || $rtoi(expected_i * 32768.0) - coefficient_i > tolerance ||
        coefficient_q - $rtoi(expected_q * 32768.0) > tolerance || $rtoi(expected_q * 32768.0) - coefficient_q > tolerance)
      fail($sformatf("tap %0d at %0d %0d j, expected %0d %0d j within %0d", k, coefficient_i, coefficient_q,
                     $rtoi(expected_i * 32768.0), $rtoi(expected_q * 32768.0), tolerance));
  endtask

  task automatic test_convergence();
    int error_i;
    int error_q;
    int true_i;
    int true_q;

    data_kind = ECHO;
    point_i   = random_range(-40, 40) / 100.0;
    point_q   = random_range(-40, 40) / 100.0;
    echo_i    = 0.25;
    echo_q    = 0.125;
    sum_delay = random_range(RANGE_MIN, 600);
    sum_start = sum_delay + 16;
    true_i    = $rtoi(point_i * 8192.0);
    true_q    = $rtoi(point_q * 8192.0);
    note($sformatf("pointing error %0d %0d j, delay %0d", true_i, true_q, sum_delay));
    write_ctrl(1'b1, 11, 8);
    traffic(1'b1, 1'b1);

    for (int n = 0; n < 10; n++) begin
      wait_sample(1000);
      check_window_mid();
    end
    pause();
    check_all();
    traffic(1'b1, 1'b1);
    for (int n = 0; n < 4; n++) begin
      wait_sample(1000);
      check_window_mid();
    end
    pause();
    check_all();
    check_events();

    // The echo at offset -1 is cancelled by the tap there, its square by the tap at -2
    error_i = model().eps_i - true_i;
    error_q = model().eps_q - true_q;
    note($sformatf("eps %0d %0d j against %0d %0d j", model().eps_i, model().eps_q, true_i, true_q));
    if (error_i > 41 || error_i < -41 || error_q > 41 || error_q < -41)
      fail("eps is not within 0.005 of the pointing error");
    if (NTAPS == 4) begin
      check_coefficient(0, echo_i * echo_i - echo_q * echo_q, 2.0 * echo_i * echo_q, 512);
      check_coefficient(1, -echo_i, -echo_q, 512);
      check_coefficient(2, 0.0, 0.0, 512);
      check_coefficient(3, 0.0, 0.0, 512);
    end
  endtask

  // ==========================================================================
  // Run: tags
  // ==========================================================================

  task automatic random_tags(int entries);
    int kind;
    int run;
    int tag;
    int distance;
    while (entries > 0) begin
      kind = random_range(0, 9);
      run  = random_range(1, 24);
      case (kind)
        0, 1, 2, 3: begin
          distance = random_range(RANGE_MIN, RANGE_MIN + 40);
          repeat (run) sum_script.push_back(follow(distance));
        end
        4, 5: begin
          tag = random_range(0, 4095);
          for (int n = 0; n < run; n++)
            sum_script.push_back((tag + n) & 4095);
        end
        6: repeat (run) sum_script.push_back(SCRIPT_IDLE);
        7: repeat (run) sum_script.push_back(follow(random_range(0, 4095)));
        8: repeat (run) sum_script.push_back(follow(RANGE_MAX + random_range(-2, 2)));
        default: repeat (run) sum_script.push_back(follow(RANGE_MIN + random_range(-2, 2)));
      endcase
      entries -= run;
    end
  endtask

  task automatic test_tags();
    int        start;
    bit [31:0] data;
    int        range_ends[4];
    int        gaps[4];
    real       rail_i[4];
    real       rail_q[4];
    bit [31:0] rail_eps;

    range_ends = '{RANGE_MAX + 1, RANGE_MAX, RANGE_MIN - 1, RANGE_MIN};
    gaps       = '{3800, 4000, 4096, 4100};
    rail_i     = '{5.0, -5.0, 5.0, -5.0};
    rail_q     = '{5.0, 5.0, -5.0, -5.0};

    data_kind = NOISE;
    sum_delay = 200;
    write_ctrl(1'b0, 0, 7);
    traffic(1'b1, 1'b1);
    wait_sample(1500);

    // Sample reset alone in mid-traffic, tags over the whole range while the buffer fills
    sample_reset_pulse();
    random_tags(600);
    wait_ready();
    run_script();
    pause();
    check_all();
    write_ctrl(1'b0, 0, 7);
    mode_on = 1'b1;
    random_tags(1500);
    run_script();
    pause();
    check_all();
    check_events();

    // Range ends, each held long enough for the refill and a window
    traffic(1'b1, 1'b0);
    wait_sample(4200);
    foreach (range_ends[n]) begin
      mode_on = 1'b1;
      repeat (300) sum_script.push_back(follow(range_ends[n]));
      run_script();
      pause(120);
      check_all();
      check_events();
      write_sample(ADDR_SAMPLE_STATUS, 32'h4);
      check_sample(ADDR_SAMPLE_STATUS);
    end

    // No sum sample at all for many window lengths closes no window
    write_ctrl(1'b0, 0, 6);
    traffic(1'b1, 1'b0);
    wait_sample(1200);
    pause();
    check_all();
    check_events();

    // Every tag out of range, then too few valid samples, then too little power
    traffic(1'b1, 1'b0);
    repeat (64) sum_script.push_back(follow(RANGE_MIN - 20));
    run_script();
    pause();
    check_all();
    repeat (44) sum_script.push_back(follow(RANGE_MIN - 20));
    repeat (20) sum_script.push_back(follow(300));
    mode_on = 1'b1;
    run_script();
    pause();
    check_all();
    data_kind = SMALL;
    traffic(1'b1, 1'b0);
    wait_sample(400);
    repeat (64) sum_script.push_back(follow(200));
    run_script();
    pause();
    check_all();
    check_events();
    data_kind = NOISE;

    // eps at both rails of each part: the mode input is 5(+-1 +-1j) times the
    // sum input, beyond the largest eps of 32767 / 8192, with no tap adapted yet
    data_kind = ECHO;
    echo_span = 48;
    echo_i    = 0.0;
    echo_q    = 0.0;
    sum_delay = 100;
    write_ctrl(1'b0, 0, 6);
    foreach (rail_i[n]) begin
      point_i = rail_i[n];
      point_q = rail_q[n];
      traffic(1'b1, 1'b1);
      wait_sample(400);
      pause();
      check_all();
      read_ok(ADDR_EPS, data);
      rail_eps = {16'(rail_q[n] > 0.0 ? 32767 : -32767), 16'(rail_i[n] > 0.0 ? 32767 : -32767)};
      if (data !== rail_eps)
        fail($sformatf("EPS 0x%08h with the mode input at %0.0f %0.0fj times the sum input, expected 0x%08h",
                       data, rail_i[n], rail_q[n], rail_eps));
    end
    check_events();
    data_kind = NOISE;
    echo_span = 400;

    // Read bursts against buffer writes, with adaptation on. Every tag of a
    // burst jumps, so the window is fetched again in every cycle. Each burst
    // starts one lane later than the one before, and the follow run after it
    // uses the words completed during the burst.
    write_ctrl(1'b1, 8, 6);
    traffic(1'b1, 1'b0);
    wait_sample(200);
    for (int lane = 0; lane < 8; lane++) begin
      repeat (24) sum_script.push_back(follow(random_range(RANGE_MIN, 1000)));
      repeat (120) sum_script.push_back(follow(60));
      repeat (9 + lane) sum_script.push_back(SCRIPT_IDLE);
    end
    run_script();
    pause();
    check_all();
    check_events();

    // Sum gap while the mode side runs on: the continued tag is stale or overwritten
    foreach (gaps[n]) begin
      write_ctrl(1'b0, 0, 7);
      mode_on = 1'b1;
      wait_sample(200);
      start = source_count;
      for (int k = 0; k < 128; k++)
        sum_script.push_back((start - 100 + k) & 4095);
      repeat (gaps[n]) sum_script.push_back(SCRIPT_IDLE);
      for (int k = 128; k < 256; k++)
        sum_script.push_back((start - 100 + k) & 4095);
      run_script();
      pause();
      check_all();
      check_events();
    end

    // First window after reset with no valid sample: no divide by zero, no adaptation
    sample_reset_pulse();
    wait_ready();
    pause();
    write_ctrl(1'b1, 12, 6);
    traffic(1'b1, 1'b0);
    repeat (192) sum_script.push_back(follow(RANGE_MIN - 1));
    run_script();
    pause();
    check_all();
    read_ok(ADDR_EPS, data);
    if (data != 0)
      fail("a window without valid samples produced eps");
  endtask

  // ==========================================================================
  // Run: ahb
  // ==========================================================================

  // Two transfers with the second address phase in the first data phase
  task automatic ahb_pair(input bit write0, input int address0, input bit [31:0] wdata0,
                          input bit write1, input int address1, input bit [31:0] wdata1,
                          output bit [31:0] rdata0, output bit error0,
                          output bit [31:0] rdata1, output bit error1);
    int waits;
    if (hclk)
      @(negedge hclk);
    hsel   = 1'b1;
    haddr  = address0[11:0];
    htrans = NONSEQ;
    hwrite = write0;
    hsize  = WORD;
    @(negedge hclk);
    haddr  = address1[11:0];
    hwrite = write1;
    hwdata = wdata0;
    waits = 0;
    while (!hreadyout) begin
      @(negedge hclk);
      waits++;
      if (waits > 4000)
        fail("first transfer of a pair never completes");
    end
    rdata0 = hrdata;
    error0 = hresp;
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    hwdata = wdata1;
    waits = 0;
    while (!hreadyout) begin
      @(negedge hclk);
      waits++;
      if (waits > 4000)
        fail("second transfer of a pair never completes");
    end
    rdata1 = hrdata;
    error1 = hresp;
  endtask

  task automatic check_pair(bit write0, int address0, bit [31:0] wdata0, bit write1, int address1, bit [31:0] wdata1,
                            bit [31:0] expected0, bit [31:0] mask0, bit [31:0] expected1, bit [31:0] mask1);
    bit [31:0] rdata0;
    bit [31:0] rdata1;
    bit        error0;
    bit        error1;
    ahb_pair(write0, address0, wdata0, write1, address1, wdata1, rdata0, error0, rdata1, error1);
    if (error0 || error1)
      fail("pipelined transfers end in ERROR");
    if (((rdata0 ^ expected0) & mask0) != 0 || ((rdata1 ^ expected1) & mask1) != 0)
      fail($sformatf("pipelined transfers read 0x%08h and 0x%08h, expected 0x%08h and 0x%08h", rdata0, rdata1, expected0, expected1));
  endtask

  task automatic test_ahb();
    bit [31:0]  data;
    bit [31:0]  enable_before;
    bit [31:0]  other;
    bit         error;
    bit [3:0]   captured_ir;
    bit [63:0]  captured;
    bit [255:0] word;
    int         first_count;
    int         interrupts;
    int         index;
    int         unmapped[$];
    bit [3:0]   codes[3];
    int         log2_values[4];
    int         read_only[6];
    bit [2:0]   sizes[4];
    int         unaligned[4];
    bit [1:0]   idle_kinds[2];
    int         sample_registers[6];

    codes            = '{IR_BYPASS, 4'b0101, 4'b0000};
    log2_values      = '{0, 5, 17, 31};
    read_only        = '{ADDR_EPS, ADDR_WIN_VALID, ADDR_EPS_LIVE, ADDR_WIN_COUNT, ADDR_TAP, ADDR_TAP + 8 * NTAPS - 4};
    sizes            = '{3'd0, 3'd1, 3'd3, 3'd5};
    unaligned        = '{'h001, 'h00E, 'h102, 'h127};
    idle_kinds       = '{IDLE, BUSY};
    sample_registers = '{ADDR_CTRL, ADDR_SAMPLE_STATUS, ADDR_EPS, ADDR_STORE_DATA, ADDR_SET_SELECT, ADDR_TAP};

    // TAP: IR capture, IDCODE after reset, BYPASS for its own and unused codes
    tap_check_idcode();
    tap_ir(IR_IDCODE, captured_ir);
    tap_check_idcode();
    foreach (codes[n]) begin
      tap_ir(codes[n], captured_ir);
      tap_dr(16, 64'hA5C3, captured);
      if (captured[15:0] !== 16'h4B86)
        fail($sformatf("BYPASS with IR 0x%01h shifts 0x%04h", codes[n], captured[15:0]));
    end
    tap_bist_status(captured[7:0]);
    if (captured[7:0] !== 8'h00)
      fail($sformatf("TAP BIST register 0x%02h after reset", captured[7:0]));
    tap_go_idle();
    tap_check_idcode();

    // Reset values and hclk-domain registers
    check_reset_values();
    read_ok(ADDR_IRQ_STATUS, data);
    if (data[3:0] !== 4'd0)
      fail("IRQ_STATUS is not clear after reset");
    set_irq_enable(32'hFFFF_FFFF);
    read_ok(ADDR_IRQ_ENABLE, data);
    if (data[3:0] !== 4'hF)
      fail("IRQ_ENABLE does not hold its four bits");
    set_irq_enable(5);
    read_ok(ADDR_IRQ_ENABLE, data);
    if (data[3:0] !== 4'h5)
      fail("IRQ_ENABLE does not read back");
    set_irq_enable(0);
    write_ok(ADDR_BIST_CTRL, 32'hFFFF_FFFE);
    wait_hclk(200);
    check_status(1'b1, 1'b0, 1'b0);
    expect_error(1'b1, ADDR_ID);
    expect_error(1'b1, ADDR_STATUS);
    read_ok(ADDR_ID, data);
    if (data !== ID_VALUE)
      fail("ID changed after a write");

    // Sample-domain registers
    write_ctrl(1'b1, 15, 16);
    check_sample(ADDR_CTRL);
    for (int n = 0; n < 6; n++) begin
      write_ctrl(1'($urandom), random_range(0, 15), random_range(6, 16));
      check_sample(ADDR_CTRL);
    end
    foreach (log2_values[n]) begin
      write_ctrl(1'b1, 3, log2_values[n]);
      check_sample(ADDR_CTRL);
    end
    write_sample(ADDR_COUNT_FLOOR, 32'hFFFF_FFFF);
    check_sample(ADDR_COUNT_FLOOR);
    write_sample(ADDR_COUNT_FLOOR, $urandom);
    check_sample(ADDR_COUNT_FLOOR);
    write_sample(ADDR_POWER_FLOOR, $urandom);
    check_sample(ADDR_POWER_FLOOR);
    write_sample(ADDR_STORE_ADDR, 32'hFFFF_FFFF);
    check_sample(ADDR_STORE_ADDR);
    write_sample(ADDR_STORE_DATA, $urandom);
    check_sample(ADDR_STORE_DATA);
    write_sample(ADDR_SAMPLE_STATUS, 32'h10);
    check_sample(ADDR_SAMPLE_STATUS);
    foreach (read_only[n]) begin
      write_sample(read_only[n], $urandom);
      check_sample(read_only[n]);
    end
    write_sample(ADDR_COUNT_FLOOR, 32);
    write_sample(ADDR_POWER_FLOOR, 1024);

    // Set change to a known set, taps read back through their registers
    index = random_range(1, 255);
    for (int part = 0; part < 8; part++)
      word[32 * part +: 32] = $urandom;
    store_set(index, word);
    set_change(index);
    check_all();

    // Unmapped addresses, sizes, alignment
    unmapped = '{'h014, 'h020, 'h0FC, 'h130, 'h134, 'h13C, ADDR_TAP + 8 * NTAPS, 'h1FC, 'h200, 'h800, 'hFFC};
    for (int k = NTAPS + 1; k < 6; k++)
      unmapped.push_back(ADDR_TAP + 8 * k + 4);
    foreach (unmapped[n]) begin
      expect_error(1'b0, unmapped[n]);
      expect_error(1'b1, unmapped[n]);
    end
    read_ok(ADDR_IRQ_ENABLE, enable_before);
    foreach (sizes[n]) begin
      expect_error(1'b1, ADDR_IRQ_ENABLE, sizes[n]);
      expect_error(1'b0, ADDR_ID, sizes[n]);
      expect_error(1'b1, ADDR_CTRL, sizes[n]);
      expect_error(1'b0, ADDR_WIN_COUNT, sizes[n]);
    end
    foreach (unaligned[n]) begin
      expect_error(1'b0, unaligned[n]);
      expect_error(1'b1, unaligned[n]);
    end
    read_ok(ADDR_IRQ_ENABLE, data);
    if (data !== enable_before)
      fail("a rejected write changed IRQ_ENABLE");
    check_sample(ADDR_CTRL);
    check_sample(ADDR_STORE_DATA);

    // IDLE and BUSY answer OKAY at once, an unselected transfer is ignored
    foreach (idle_kinds[n]) begin
      ahb_access(1'b1, ADDR_IRQ_ENABLE, 32'hF, WORD, idle_kinds[n], data, error);
      if (error)
        fail("IDLE or BUSY transfer answered with ERROR");
    end
    @(negedge hclk);
    hsel   = 1'b0;
    haddr  = ADDR_IRQ_ENABLE;
    htrans = NONSEQ;
    hwrite = 1'b1;
    hsize  = WORD;
    @(negedge hclk);
    htrans = IDLE;
    hwrite = 1'b0;
    hwdata = 32'hF;
    @(negedge hclk);
    if (!hreadyout || hresp)
      fail("an unselected transfer is answered");
    read_ok(ADDR_IRQ_ENABLE, data);
    if (data !== enable_before)
      fail("an unselected write changed IRQ_ENABLE");

    // Pipelined pairs, zero-wait and waited
    check_pair(1'b1, ADDR_IRQ_ENABLE, 32'h3, 1'b0, ADDR_IRQ_ENABLE, 32'h0, 32'h0, 32'h0, 32'h3, 32'hF);
    irq_enable_value = 3;
    check_pair(1'b0, ADDR_ID, 32'h0, 1'b0, ADDR_CTRL, 32'h0, ID_VALUE, 32'hFFFF_FFFF, 32'h0, 32'h0);
    void'(model().read(ADDR_CTRL, other, data));
    check_pair(1'b0, ADDR_CTRL, 32'h0, 1'b0, ADDR_ID, 32'h0, other, 32'h1FF1, ID_VALUE, 32'hFFFF_FFFF);
    void'(model().read(ADDR_COUNT_FLOOR, other, data));
    check_pair(1'b0, ADDR_COUNT_FLOOR, 32'h0, 1'b0, ADDR_COUNT_FLOOR, 32'h0, other, 32'h1FFFF, other, 32'h1FFFF);
    set_irq_enable(0);

    // Sample domain held in reset: its registers and the store answer ERROR
    sample_rst_n = 1'b0;
    wait_hclk(20);
    check_status(1'b0, 1'b0, 1'b0);
    foreach (sample_registers[n]) begin
      expect_error(1'b0, sample_registers[n]);
      expect_error(1'b1, sample_registers[n]);
    end
    read_ok(ADDR_ID, data);
    #(random_range(0, 9999) / 1000.0);
    sample_rst_n = 1'b1;
    expect_error(1'b0, ADDR_CTRL);
    wait_ready();
    check_reset_values();

    // Each interrupt source, enabled and masked
    write_ctrl(1'b0, 0, 6);
    clear_events();
    set_irq_enable(0);
    traffic(1'b1, 1'b0);
    wait_sample(400);
    sum_script.push_back(follow(10));
    run_script();
    pause();
    check_events(1'b0);
    if (irq)
      fail("irq with every source masked");
    set_irq_enable(2);
    wait_hclk(3);
    check_events(1'b0);
    if (!irq)
      fail("SLIP interrupt does not reach irq");
    clear_event_bits(4'h2);
    wait_hclk(2);
    if (irq)
      fail("irq stays high after its status is cleared");
    check_events();
    set_irq_enable(4);
    index = random_range(1, 255);
    store_set(index, word);
    set_change(index);
    wait_hclk(20);
    if (!irq)
      fail("SET_DONE interrupt does not reach irq");
    check_events();
    set_irq_enable(1);
    traffic(1'b1, 1'b0);
    repeat (64) sum_script.push_back(follow(200));
    run_script();
    pause();
    if (!irq)
      fail("WINDOW interrupt does not reach irq");
    check_events();
    wait_hclk(2);
    if (irq)
      fail("irq stays high after IRQ_STATUS is cleared");

    // Shortest windows, each must raise its interrupt while hclk drifts against sample_clk
    hclk_half   = 5.025;
    hclk_spread = 0.04;
    sum_delay   = 100;
    sum_start   = 120;
    traffic(1'b1, 1'b1);
    wait_sample(300);
    pause();
    check_all();
    clear_events();
    read_ok(ADDR_WIN_COUNT, data);
    first_count = data;
    interrupts  = 0;
    traffic(1'b1, 1'b1);
    while (model().win_count < first_count + 160) begin
      @(negedge hclk);
      if (irq) begin
        write_ok(ADDR_IRQ_STATUS, 32'h1);
        interrupts++;
        wait_hclk(2);
        if (irq)
          fail("irq stays high after the WINDOW bit is cleared");
      end
    end
    pause();
    if (irq) begin
      write_ok(ADDR_IRQ_STATUS, 32'h1);
      interrupts++;
    end
    read_ok(ADDR_WIN_COUNT, data);
    note($sformatf("%0d window interrupts for %0d windows", interrupts, data - first_count));
    if (interrupts != data - first_count)
      fail($sformatf("%0d window interrupts for %0d windows", interrupts, data - first_count));
    hclk_half   = 5.0;
    hclk_spread = 0.0;
    check_all();
    foreach (models[n])
      models[n].clear_events();
    clear_events();
  endtask

  // ==========================================================================
  // Run: store
  // ==========================================================================

  function automatic bit [255:0] random_word();
    bit [255:0] word;
    for (int part = 0; part < 8; part++)
      case (random_range(0, 7))
        0:       word[32 * part +: 32] = 32'h7FFF_FFFF;
        1:       word[32 * part +: 32] = 32'h8000_0000;
        default: word[32 * part +: 32] = $urandom;
      endcase
    return word;
  endfunction

  task automatic test_store();
    bit [255:0] word;
    int         first;
    int         second;
    longint     high;
    longint     low;

    // Load every set, then the sample reset alone with adaptation running
    for (int index = 0; index < 256; index++)
      store_set(index, random_word());
    data_kind = NOISE;
    sum_delay = 300;
    sum_start = 320;
    first = random_range(1, 255);
    set_change(first);
    write_ctrl(1'b1, 12, 6);
    traffic(1'b1, 1'b1);
    wait_sample(1200);
    sample_reset_pulse();
    wait_ready();
    pause();
    check_all();

    // Live taps were never loaded, so this change must not save them anywhere
    second = random_range(0, 255);
    set_change(second);
    check_all();
    for (int index = 0; index < 256; index++)
      for (int part = 0; part < 8; part++)
        store_check(index, part);

    // An AHB write to the live set clears live-valid, the next change keeps it
    store_write(second, 3, 32'h1234_5678);
    check_sample(ADDR_SAMPLE_STATUS);
    first = (second + 1 + random_range(0, 253)) & 255;
    set_change(first);
    store_check(second, 3);
    check_all();

    // Saturated coefficients at both signs: load, save and load back unchanged
    word = {32'h8000_0400, 32'h7FFF_FC00, 32'h7FFF_F000, 32'h8000_1000, 32'h8000_0000, 32'h7FFF_FFFF, 32'h7FFF_FFFF, 32'h8000_0000};
    store_set(second, word);
    set_change(second);
    check_all();
    set_change(first);
    for (int part = 0; part < 8; part++)
      store_check(second, part);
    set_change(second);
    check_all();

    // An echo of 1.5-1.5j at offset -1 puts the optimum of tap 1 beyond both
    // rails, so adaptation keeps pushing its I part down and its Q part up
    data_kind = ECHO;
    point_i   = 0.25;
    point_q   = 0.15;
    echo_i    = 1.5;
    echo_q    = -1.5;
    write_ctrl(1'b1, 15, 6);
    high = model().saturations_high;
    low  = model().saturations_low;
    traffic(1'b1, 1'b1);
    wait_sample(400);
    for (int n = 0; model().saturations_high == high || model().saturations_low == low; n++) begin
      wait_sample(50);
      if (n > 400)
        fail("the saturation case did not reach both rails");
    end
    wait_sample(100);
    pause();
    note($sformatf("%0d clamps at the upper rail, %0d at the lower", model().saturations_high - high, model().saturations_low - low));
    check_all();
    set_change(first);
    for (int part = 0; part < 8; part++)
      store_check(second, part);
    set_change(second);
    check_all();
    data_kind = NOISE;

    // Packing, distinct value in every part
    for (int part = 0; part < 8; part++)
      word[32 * part +: 32] = {4'(part), 28'($urandom)};
    store_set(77, word);
    set_change(77);
    check_all();
    check_events();
  endtask

  // ==========================================================================
  // Run: bist
  // ==========================================================================

  // Find the start cycle from the registers read while the sum side was paused
  task automatic resolve_bist(longint first, longint last);
    int        addresses[6];
    bit [31:0] values[6];
    bit        errors[6];
    trk_model  kept[$];
    trk_model  copy;
    bit [31:0] expected;
    bit [31:0] mask;
    bit        good;
    addresses = '{ADDR_SLIP_COUNT, ADDR_WIN_COUNT, ADDR_WIN_VALID, ADDR_EPS, ADDR_SAMPLE_STATUS, ADDR_STORE_DATA};
    foreach (addresses[n])
      ahb_read(addresses[n], values[n], errors[n]);
    for (longint start = first; start <= last; start++) begin
      copy = replay(0, 0, 0, start);
      good = 1'b1;
      foreach (addresses[n])
        if (copy.read(addresses[n], expected, mask) != errors[n] || (!errors[n] && ((values[n] ^ expected) & mask) != 0))
          good = 1'b0;
      if (good)
        kept.push_back(copy);
    end
    if (kept.size() == 0) begin
      fail($sformatf("no BIST start between model cycles %0d and %0d gives SLIP_COUNT %0d and WIN_COUNT %0d", first, last, values[0], values[1]));
      return;
    end
    note($sformatf("BIST start resolved to cycle %0d (%0d candidates)", kept[0].bist_at - snapshot.cycle, kept.size()));
    models       = kept;
    recording    = 1'b0;
    models_stale = 1'b0;
  endtask

  task automatic bist_accesses_rejected();
    expect_error(1'b0, ADDR_STORE_DATA);
    expect_error(1'b1, ADDR_STORE_DATA);
    expect_error(1'b1, ADDR_SET_SELECT);
  endtask

  real bist_busy_ns = 0.0;

  // Poll STATUS until the run ends; the duration says whether it ran once
  task automatic wait_bist_end(realtime started, bit pause_early);
    bit [31:0] status;
    real       cycles;
    forever begin
      wait_hclk(100);
      if (pause_early && mode_on && $realtime - started > (BIST_CYCLES - 800) * sample_period)
        pause(1);
      read_ok(ADDR_STATUS, status);
      if (!status[1])
        break;
      bist_busy_ns = $realtime;
      if ($realtime - started > (BIST_CYCLES + 2000) * sample_period)
        fail("BIST runs too long");
    end
    cycles = ($realtime - started) / sample_period;
    note($sformatf("BIST ran about %0.0f cycles", cycles));
    if (cycles < BIST_CYCLES - 200 || cycles > BIST_CYCLES + 400)
      fail($sformatf("BIST ran %0.0f cycles, expected one run of %0d", cycles, BIST_CYCLES));
    bist_failure = (fault_macro >= 0) ? {4'(fault_macro), 1'b1} : 5'd0;
    fault_macro  = -1;
    if (status[7:1] !== {bist_failure, 2'b10})
      fail($sformatf("STATUS 0x%02h after BIST, expected done with fail %0b and failing macro %0d",
                     status[7:0], bist_failure[0], bist_failure[4:1]));
    bist_done_expected = 1'b1;
  endtask

  task automatic wait_bist_busy(output realtime started);
    bit [31:0] status;
    for (int n = 0; n < 500; n++) begin
      read_ok(ADDR_STATUS, status);
      if (status[1]) begin
        started      = $realtime;
        bist_failure = 5'd0;
        return;
      end
    end
    fail("BIST does not start");
  endtask

  task automatic wait_cycle(longint cycle);
    while (model().cycle < cycle)
      @(posedge sample_clk);
  endtask

  // Starts from the TAP and from AHB-Lite that reach the sample domain in the
  // last cycles of a run are acknowledged and ignored. STATUS is read back to
  // back across the end, where BIST_DONE must rise and stay set.
  task automatic late_starts();
    longint    done_cycle;
    longint    done_seen;
    bit [3:0]  unused;
    bit [63:0] captured;
    bit [31:0] status;
    bit        done_read;

    done_cycle = models[0].bist_at + BIST_RUN;
    wait_cycle(done_cycle - 800);
    pause(1);
    tap_ir(IR_BIST, unused);
    tap_dr_shift(8, 64'h1, captured);
    wait_cycle(done_cycle - 28);
    tap_dr_update();
    wait_cycle(done_cycle - 14);
    write_ok(ADDR_BIST_CTRL, 1);

    done_read = 1'b0;
    done_seen = 0;
    for (int n = 0; n < 100; n++) begin
      read_ok(ADDR_STATUS, status);
      if (status[2] && !done_read) begin
        done_read = 1'b1;
        done_seen = model().cycle;
      end
      if (done_read && !status[2])
        fail("BIST_DONE falls after the run: a late start began a second run");
      if (!done_read && !status[1])
        fail("BIST_BUSY reads 0 before BIST_DONE at the end of the run");
    end
    if (!done_read)
      fail("BIST_DONE not seen at the end of the run");
    note($sformatf("late starts: BIST_DONE seen %0d cycles after the resolved start", done_seen - models[0].bist_at));
  endtask

  task automatic after_bist_checks();
    bit [7:0] status;
    int       sets[3];
    sets = '{0, 255, random_range(1, 254)};
    pause();
    foreach (models[n])
      models[n].bist_end();
    check_status(1'b1, 1'b0, 1'b1);
    tap_bist_status(status);
    if (status !== {bist_failure[4:1], 1'b0, bist_failure[0], 2'b10})
      fail($sformatf("TAP BIST register 0x%02h after BIST, expected fail %0b and failing macro %0d",
                     status, bist_failure[0], bist_failure[4:1]));
    failures_checked += bist_failure[0];
    tap_go_idle();
    check_all();
    check_events();
    foreach (sets[n])
      for (int part = 0; part < 8; part++)
        store_check(sets[n], part);
  endtask

  task automatic test_bist();
    int        served;
    int        refused;
    real       turn;
    real       delay;
    longint    first;
    longint    last;
    realtime   started;
    bit [63:0] captured;
    bit [3:0]  unused;
    bit [31:0] data;
    bit        error;
    bit [255:0] word;
    int        index;

    data_kind = NOISE;
    sum_delay = 150;
    sum_start = 170;
    write_ctrl(1'b0, 0, 8);
    traffic(1'b1, 1'b1);
    wait_sample(1500);
    pause();
    check_all();
    clear_events();

    // From AHB in mid-traffic
    traffic(1'b1, 1'b1);
    wait_sample(random_range(300, 400));
    @(posedge hclk);
    begin_record();
    models_stale = 1'b1;
    first = snapshot.cycle + 1;
    write_ok(ADDR_BIST_CTRL, 1);
    wait_bist_busy(started);
    last = model().cycle + 40;
    check_status(1'b1, 1'b1, 1'b0);
    bist_accesses_rejected();

    // A second start from either side is ignored
    write_ok(ADDR_BIST_CTRL, 1);
    tap_ir(IR_BIST, unused);
    tap_dr(8, 64'h1, captured);
    if (captured[7:0] !== 8'h01)
      fail($sformatf("TAP BIST register 0x%02h during BIST", captured[7:0]));
    tap_go_idle();

    // Sum side paused briefly so the start cycle can be found from the counts
    wait_sample(1000);
    sum_on = 1'b0;
    wait_sample(150);
    resolve_bist(first, last);
    check_all();
    sum_on = 1'b1;
    wait_bist_end(started, 1'b1);
    $display("FIGURE bist_start_ns %0.1f", started);
    $display("FIGURE bist_end_ns %0.1f", bist_busy_ns);
    after_bist_checks();

    // Fill after BIST, with the mode count running on through it
    write_sample(ADDR_SAMPLE_STATUS, 32'h14);
    traffic(1'b1, 1'b0);
    for (int n = 0; n < 700; n++)
      sum_script.push_back(follow(RANGE_MIN + (n % 3)));
    run_script();
    sum_delay = 150;
    traffic(1'b1, 1'b1);
    wait_sample(1200);
    pause();
    check_all();
    check_events();

    // From the TAP during a set change. The SET_SELECT write is moved from well
    // ahead of the start to well after it, so both orders and the overlap are met.
    // A start waits until the store sequencer is idle; a change during BIST is refused.
    served  = 0;
    refused = 0;
    turn    = -1.0;
    for (int attempt = 0; attempt < 24; attempt++) begin
      if (attempt < 12)
        delay = attempt * 25.0;
      else
        delay = turn - 25.0 + (attempt - 12) * 2.5;
      if (delay < 0.0)
        delay = 0.0;
      index = random_range(1, 255);
      for (int part = 0; part < 8; part++)
        word[32 * part +: 32] = {1'b0, 31'($urandom)} | 32'h100;
      store_set(index, word);
      check_sample(ADDR_SET_SELECT);
      tap_ir(IR_BIST, unused);
      tap_dr_shift(8, 64'h1, captured);
      fork
        begin
          #(delay);
          ahb_write(ADDR_SET_SELECT, index, error);
        end
        tap_dr_update();
      join
      wait_bist_busy(started);
      if (error) begin
        refused++;
        if (turn < 0.0)
          turn = delay;
        foreach (models[n])
          models[n].bist_start();
      end else begin
        served++;
        foreach (models[n]) begin
          models[n].set_change(index);
          models[n].bist_start();
        end
      end
      note($sformatf("SET_SELECT %0.1f ns after the TAP start: %s", delay, error ? "refused" : "served"));
      check_all();
      sample_reset_pulse();
      wait_ready();
      check_status(1'b1, 1'b0, 1'b0);
      check_all();
    end
    if (served == 0 || refused == 0 || turn < 25.0)
      fail($sformatf("the set change was served %0d and refused %0d times, the sweep missed the overlap", served, refused));

    // From AHB and the TAP in one cycle, in mid-traffic
    write_sample(ADDR_SAMPLE_STATUS, 32'h10);
    pause();
    clear_events();
    models_stale = 1'b0;
    write_ctrl(1'b0, 0, 8);
    traffic(1'b1, 1'b1);
    wait_sample(1000);
    tap_go_idle();
    tap_ir(IR_BIST, unused);
    tap_dr_shift(8, 64'h1, captured);
    begin_record();
    models_stale = 1'b1;
    first = snapshot.cycle + 1;
    fork
      tap_dr_update();
      begin
        #(2.0 * tck_half - 4.0 * hclk_half - 5.0);
        @(posedge hclk);
        write_ok(ADDR_BIST_CTRL, 1);
      end
    join
    wait_bist_busy(started);
    last = model().cycle + 40;
    wait_sample(1000);
    sum_on = 1'b0;
    wait_sample(150);
    resolve_bist(first, last);
    sum_on = 1'b1;
    late_starts();
    wait_bist_end(started, 1'b1);
    after_bist_checks();

    // Sample reset during BIST keeps the store marked as lost. The start lands
    // in a burst of jumping tags, so the buffer port has a read or a write in
    // every cycle as the macros pass to BIST. Every sample of the burst is a
    // slip with or without BIST, so the start cycle needs no resolving.
    write_sample(ADDR_SAMPLE_STATUS, 32'h10);
    check_sample(ADDR_SAMPLE_STATUS);
    traffic(1'b1, 1'b0);
    wait_sample(200);
    for (int n = 0; n < 2000; n++)
      sum_script.push_back(follow(random_range(RANGE_MIN, RANGE_MAX)));
    wait_sample(20);
    tap_ir(IR_BIST, unused);
    tap_dr(8, 64'h1, captured);
    tap_go_idle();
    wait_bist_busy(started);
    foreach (models[n])
      models[n].bist_start();
    if (sum_script.size() == 0)
      fail("the burst of jumping tags ends before BIST starts");
    sum_script.delete();
    traffic(1'b1, 1'b1);
    wait_sample(random_range(2000, 6000));
    sample_reset_pulse();
    wait_ready();
    check_status(1'b1, 1'b0, 1'b0);
    pause();
    check_all();
    wait_hclk(300);
    read_ok(ADDR_IRQ_STATUS, data);
    if (data[3])
      fail("BIST_DONE raised by a run cut short by reset");
    clear_events();
    index = random_range(0, 255);
    store_set(index, random_word());
    set_change(index);
    check_all();
    for (int part = 0; part < 8; part++)
      store_check(index, part);
  endtask

  // ==========================================================================
  // Run: busy
  // ==========================================================================

  // Handshake of a BIST start at the nominal clock rates, from the edge that
  // takes the start to the edge on which the port's busy falls
  localparam int AHB_HANDSHAKE_MIN = 9;
  localparam int AHB_HANDSHAKE_MAX = 11;
  localparam int TAP_HANDSHAKE     = 7;

  // Late starts, in ns before the predicted end of the run, and the tck edge
  // after the TAP start that captures first. A BIST_CTRL start taken E ns
  // before the end is ignored for E >= 34, and for E < 70 STATUS has seen the
  // end by data phase 9, where only the closing state holds BIST_BUSY. A TAP
  // start is ignored for E >= 74, and capture c sees the end for
  // E < 50c - 100. The end is predicted to 4 ns and the starts are placed to
  // 5 ns (hclk) and 25 ns (tck), so every start lands inside.
  localparam real AHB_OFFSETS [3] = '{46.0, 52.0, 58.0};
  localparam real TAP_OFFSETS [3] = '{112.0, 137.0, 162.0};
  localparam int  TAP_CAPTURES[3] = '{5, 6, 7};

  // STATUS read back to back after a BIST_CTRL start taken on the given edge.
  // Data phase 1 is the first after the write's.
  task automatic busy_from_ahb(real start_edge);
    bit [31:0] status;
    int        done_phase;
    int        idle_phase;

    #(start_edge - 4.0 * hclk_half - $realtime);
    @(negedge hclk);
    write_ok(ADDR_BIST_CTRL, 1);

    done_phase = 0;
    idle_phase = 0;
    for (int phase = 1; phase <= AHB_HANDSHAKE_MAX + 5; phase++) begin
      read_ok(ADDR_STATUS, status);
      if (status[2] && done_phase == 0)
        done_phase = phase;
      if (!status[1] && idle_phase == 0)
        idle_phase = phase;
      if (done_phase != 0 && !status[2])
        fail("BIST_DONE falls after the run: the late start from AHB-Lite began a second run");
      if (phase <= AHB_HANDSHAKE_MIN && !status[1])
        fail($sformatf("STATUS 0x%02h in data phase %0d after a BIST_CTRL start, BIST_BUSY must hold until the handshake has closed",
                       status[7:0], phase));
      if (phase > AHB_HANDSHAKE_MAX && status[7:0] !== 8'h05)
        fail($sformatf("STATUS 0x%02h in data phase %0d after a BIST_CTRL start, expected the run done and the handshake closed",
                       status[7:0], phase));
    end

    // The run must end inside the least handshake, or the start missed its place
    if (done_phase == 0 || done_phase > AHB_HANDSHAKE_MIN)
      fail($sformatf("BIST_DONE first read in data phase %0d after the late BIST_CTRL start, expected by phase %0d",
                     done_phase, AHB_HANDSHAKE_MIN));
    note($sformatf("late BIST_CTRL start: BIST_DONE from data phase %0d, BIST_BUSY 0 from data phase %0d", done_phase, idle_phase));
  endtask

  // One BIST register scan from Select-DR back to Select-DR in 12 tck. It
  // captures on its second rising edge and shifts in zeros, so its Update-DR
  // requests nothing.
  task automatic tap_bist_scan(output bit [7:0] status);
    bit [63:0] captured;
    if (tap_state != TAP_SELECT_DR)
      fail("TAP driver out of step");
    captured = 64'd0;
    tap_move(1'b0);
    tap_move(1'b0);
    for (int n = 0; n < 8; n++)
      tap_step(n == 7, 1'b0, captured[n]);
    tap_move(1'b1);
    tap_move(1'b1);
    status = captured[7:0];
  endtask

  // TAP start on the given rising edge, which leaves Update-DR, then the BIST
  // register read back to back from the given capture edge after it
  task automatic busy_from_tap(real start_edge, int capture);
    bit [3:0]  unused;
    bit [63:0] captured;
    bit [7:0]  status;
    bit [7:0]  first;
    real       lead;

    tap_ir(IR_BIST, unused);

    // tap_dr leaves Update-DR on the 13th rising edge after it begins
    lead = 25.0 * tck_half;
    while ($realtime + lead < start_edge - tck_half)
      tap_move(1'b0);
    if ($realtime + lead >= start_edge + tck_half)
      fail("the late TAP start cannot be placed in time");
    tap_dr(8, 64'h1, captured);
    repeat (capture - 3)
      tap_move(1'b0);
    tap_move(1'b1);

    for (int scan = 0; scan < 4; scan++) begin
      tap_bist_scan(status);
      if (scan == 0) begin
        first = status;
        if (capture <= TAP_HANDSHAKE && (!status[0] || status[7:2] !== 6'd0))
          fail($sformatf("TAP BIST register 0x%02h captured %0d tck after a TAP start, BIST_BUSY must hold until the handshake has closed",
                         status, capture));
        if (!status[1])
          fail($sformatf("TAP BIST register 0x%02h captured %0d tck after the late TAP start, expected the run done by then",
                         status, capture));
      end else if (status !== 8'h02) begin
        fail($sformatf("TAP BIST register 0x%02h in scan %0d after the late TAP start, expected the run done and the handshake closed",
                       status, scan + 1));
      end
    end
    tap_go_idle();
    note($sformatf("late TAP start: BIST register 0x%02h captured %0d tck after it", first, capture));
  endtask

  // Each run is started from AHB-Lite, and its end is predicted from that
  // start. The request rises one hclk cycle after the start is taken and is
  // seen in the sample domain on the second sample_clk edge after that, which
  // leaves half a sample cycle of doubt either way. The run ends 61,477
  // sample cycles after the request is seen (Specification, section 8).
  task automatic test_busy();
    real run_end;

    for (int attempt = 0; attempt < 3; attempt++) begin
      write_ok(ADDR_BIST_CTRL, 1);
      @(posedge hclk);
      run_end = $realtime + 2.0 * hclk_half + (BIST_RUN + 1.5) * sample_period;
      wait_hclk(40);
      check_status(1'b1, 1'b1, 1'b0);

      fork
        busy_from_ahb(run_end - AHB_OFFSETS[attempt]);
        busy_from_tap(run_end - TAP_OFFSETS[attempt], TAP_CAPTURES[attempt]);
      join
      check_status(1'b1, 1'b0, 1'b1);
    end
  endtask

  // ==========================================================================
  // Run: setchange
  // ==========================================================================

  // Find freeze and switch cycles from the saved set and the registers read at a pause
  task automatic resolve_set_change(int from, int to, longint first, longint last);
    int        addresses[$];
    bit [31:0] values[$];
    bit [31:0] saved[8];
    bit [31:0] value;
    bit        error;
    longint    freezes[$];
    trk_model  copy;
    trk_model  kept[$];
    bit [31:0] expected;
    bit [31:0] mask;
    bit        good;
    bit [255:0] word;

    for (int part = 0; part < 8; part++) begin
      write_ok(ADDR_STORE_ADDR, {21'd0, 3'(part), 8'(from)});
      read_ok(ADDR_STORE_DATA, saved[part]);
    end
    addresses = '{ADDR_WIN_COUNT, ADDR_WIN_VALID, ADDR_EPS, ADDR_EPS_LIVE, ADDR_SAMPLE_STATUS, ADDR_SET_SELECT, ADDR_SLIP_COUNT};
    for (int k = 0; k < NTAPS; k++) begin
      addresses.push_back(ADDR_TAP + 8 * k);
      addresses.push_back(ADDR_TAP + 8 * k + 4);
    end
    foreach (addresses[n]) begin
      read_ok(addresses[n], value);
      values.push_back(value);
    end

    // Freeze cycles whose taps equal the saved set
    copy = new snapshot;
    foreach (record[n]) begin
      copy.step(record[n].mode_valid, record[n].mode_data, record[n].sum_valid, record[n].sum_data, record[n].sum_tag);
      word = copy.pack();
      if (copy.cycle >= first && copy.cycle <= last) begin
        good = 1'b1;
        for (int part = 0; part < 8; part++)
          if (word[32 * part +: 32] != saved[part])
            good = 1'b0;
        if (good)
          freezes.push_back(copy.cycle);
      end
    end
    if (freezes.size() == 0) begin
      fail($sformatf("the set saved at %0d equals the live taps at no cycle near the change", from));
      return;
    end

    // Samples captured from the switch cycle on use the new taps, which land five
    // edges later, so the switch cycle can precede the freeze by up to five.
    foreach (freezes[f])
      for (longint switch_cycle = freezes[f] - 5; switch_cycle <= freezes[f] + 64; switch_cycle++) begin
        copy = replay(freezes[f], switch_cycle, to, 0);
        good = 1'b1;
        foreach (addresses[n])
          if (copy.read(addresses[n], expected, mask) || ((values[n] ^ expected) & mask) != 0)
            good = 1'b0;
        if (good)
          kept.push_back(copy);
      end
    if (kept.size() == 0) begin
      fail($sformatf("no switch cycle after the freeze gives the registers read after the change to set %0d", to));
      return;
    end
    foreach (kept[n])
      void'(kept[n].write(ADDR_STORE_ADDR, {21'd0, 3'd7, 8'(from)}));
    note($sformatf("set change resolved: switch %0d cycles after the request (%0d candidates)",
                   kept[0].switch_at - snapshot.cycle, kept.size()));
    models       = kept;
    recording    = 1'b0;
    models_stale = 1'b0;
  endtask

  task automatic test_setchange();
    int        sets[4];
    int        previous;
    bit [31:0] status;
    bit [31:0] tap_value;
    bit [31:0] data;
    longint    first;
    longint    last;
    int        held_windows;
    int        target;
    int        to;
    int        landed;
    longint    lag;
    trk_model  current;

    data_kind = ECHO;
    point_i   = random_range(-40, 40) / 100.0;
    point_q   = random_range(-40, 40) / 100.0;
    echo_i    = 0.25;
    echo_q    = -0.125;
    sum_delay = random_range(RANGE_MIN, 400);
    sum_start = sum_delay + 16;
    for (int n = 0; n < 4; n++) begin
      sets[n] = (n == 0) ? random_range(1, 63) : (sets[n - 1] + random_range(1, 63)) & 255;
      store_set(sets[n], random_word() & {8{32'h0FFF_FFFF}});
    end
    write_ctrl(1'b1, 11, 8);
    traffic(1'b1, 1'b1);
    wait_sample(2000);

    // Paused change: hold through the first two windows of the new set
    pause();
    set_change(sets[0]);
    check_all();
    traffic(1'b1, 1'b1);
    held_windows = 0;
    while (model().adapt_hold) begin
      wait_sample(128);
      read_ok(ADDR_SAMPLE_STATUS, status);
      read_ok(ADDR_TAP, tap_value);
      if (model().adapt_hold && model().window_fill > 32 && model().window_fill < 224) begin
        if (!status[3])
          fail("ADAPT_HOLD low before a window of the new set has produced eps");
        if (tap_value !== model().tap_i[0][31:0])
          fail("taps move while adaptation is held");
        held_windows++;
      end
    end
    wait_sample(600);
    check_window_mid();
    pause();
    check_all();
    check_events();

    // Changes in mid-window with adaptation running
    previous = sets[0];
    for (int n = 1; n < 4; n++) begin
      traffic(1'b1, 1'b1);
      wait_sample(random_range(600, 900));
      while (model().window_fill < 60 || model().window_fill > 120)
        @(posedge sample_clk);
      @(posedge hclk);
      begin_record();
      models_stale = 1'b1;
      first = snapshot.cycle + 1;
      write_ok(ADDR_SET_SELECT, sets[n]);
      last = model().cycle + 16;
      wait_hclk(40);
      read_ok(ADDR_SET_SELECT, data);
      if (data[7:0] != sets[n])
        fail("LIVE_INDEX does not follow SET_SELECT");
      read_ok(ADDR_SAMPLE_STATUS, status);
      if (!status[3])
        fail("ADAPT_HOLD low right after a set change");
      wait_sample(400);
      pause();
      resolve_set_change(previous, sets[n], first, last);
      check_all();
      for (int part = 0; part < 8; part++)
        store_check(previous, part);
      check_events();
      settle_models();
      previous = sets[n];
    end

    // Changes that switch just after a window has closed, while its eps is
    // still being divided. That window started before the switch, so its
    // result must not end the hold of the new set.
    write_ctrl(1'b1, 11, 6);
    landed = 0;
    for (int n = 0; n < 6; n++) begin
      to = sets[n % 3];
      traffic(1'b1, 1'b1);
      wait_sample(random_range(300, 400));
      target = (57 + 2 * n) % 64;
      for (int wait_cycles = 0; model().window_fill != target; wait_cycles++) begin
        @(posedge sample_clk);
        if (wait_cycles > 1000)
          fail("the window never reaches the fill where the change is written");
      end
      @(posedge hclk);
      begin_record();
      models_stale = 1'b1;
      first = snapshot.cycle + 1;
      write_ok(ADDR_SET_SELECT, to);
      last = model().cycle + 16;
      wait_sample(4 * 64);
      pause();
      resolve_set_change(previous, to, first, last);
      lag     = 0;
      current = model();
      for (int w = 0; w < current.window_log.size(); w++)
        if (current.window_log[w].last_cycle < current.switch_at)
          lag = current.switch_at - current.window_log[w].last_cycle;
      note($sformatf("switch %0d cycles after the last sample of a window", lag));
      if (lag >= 1 && lag <= 12)
        landed++;
      check_all();
      check_events();
      settle_models();
      previous = to;
    end
    if (landed == 0)
      fail("no set change switched within 12 cycles after a window closed");

    // Changing WIN_LOG2 restarts the window
    traffic(1'b1, 1'b1);
    wait_sample(300);
    pause();
    write_ctrl(1'b1, 11, 7);
    traffic(1'b1, 1'b1);
    wait_sample(700);
    pause();
    check_all();
    check_events();
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================

  bit [31:0] ctrl_expected = 32'd0;

  task automatic expect_ctrl(bit [31:0] data);
    if ((data & 32'h1FF1) != (ctrl_expected & 32'h1FF1))
      fail($sformatf("CTRL read 0x%08h, expected 0x%08h", data, ctrl_expected));
  endtask

  task automatic random_configuration();
    bit [31:0] mask;
    write_ctrl(1'($urandom), random_range(0, 12), random_range(6, 8));
    void'(model().read(ADDR_CTRL, ctrl_expected, mask));
  endtask

  // Sample reset across one word read: ERROR or the value before the reset, never a hang
  task automatic sample_reset_in_read(real delay, output bit error);
    bit [31:0] data;
    bit        done;
    pause();
    random_configuration();
    traffic(1'b1, 1'b1);
    wait_sample(random_range(100, 300));
    @(posedge hclk);
    done = 1'b0;
    fork
      begin
        ahb_read(ADDR_CTRL, data, error);
        done = 1'b1;
      end
      begin
        #(delay);
        sample_reset_pulse();
        if (!done)
          fail("a sample-domain read still waits when the sample reset ends");
      end
    join
    note($sformatf("sample reset %0.2f ns into a CTRL read: %s 0x%08h", delay, error ? "ERROR" : "OKAY", data));
    if (!error && (data & 32'h1FF1) != (ctrl_expected & 32'h1FF1))
      fail($sformatf("read of CTRL across a sample reset %0.2f ns in ends OKAY with 0x%08h, expected ERROR or 0x%08h",
                     delay, data, ctrl_expected));

    // First cycle after the reset ends: the sample side is not ready yet
    if ($urandom_range(1, 0))
      expect_error(1'b0, ADDR_CTRL);
    else
      expect_error(1'b1, ADDR_COUNT_FLOOR);
    wait_ready();
    pause();
    check_reset_values();
    clear_events();
  endtask

  // Event crossing: one window of slips, reset k cycles after its close
  task automatic event_burst();
    for (int n = 0; n < 64; n++)
      sum_script.push_back(follow(10));
  endtask

  task automatic check_quiet_after(bit [31:0] allowed);
    bit [31:0] status;
    read_ok(ADDR_IRQ_STATUS, status);
    if ((status[3:0] & ~allowed[3:0]) != 0)
      fail($sformatf("IRQ_STATUS 0x%01h after a reset in an event crossing", status[3:0]));
    write_ok(ADDR_IRQ_STATUS, 32'hF);
    wait_sample(300);
    read_ok(ADDR_IRQ_STATUS, status);
    if (status[3:0] != 0)
      fail($sformatf("IRQ_STATUS 0x%01h with no event after a reset", status[3:0]));
    if (irq)
      fail("irq without an event");
  endtask

  task automatic check_crossing_alive();
    bit [31:0] status;
    traffic(1'b1, 1'b0);
    event_burst();
    run_script();
    pause();
    read_ok(ADDR_IRQ_STATUS, status);
    if (status[1:0] != 2'b11)
      fail($sformatf("IRQ_STATUS 0x%01h after a window of slips, expected WINDOW and SLIP", status[3:0]));
    clear_events();
  endtask

  task automatic sample_reset_in_event(int step);
    bit [7:0]  status;
    bit [31:0] data;
    pause();
    write_ctrl(1'b0, 0, 6);
    clear_events();
    set_irq_enable(15);
    traffic(1'b1, 1'b0);
    event_burst();
    run_script();
    #(step * sample_period + $urandom_range(7999, 0) / 1000.0);
    sample_reset_pulse();

    // The hclk and tck domains run on: the enables survive, the TAP answers at once
    tap_bist_status(status);
    if (status !== 8'h00)
      fail($sformatf("TAP BIST register 0x%02h after a sample reset", status));
    tap_go_idle();
    read_ok(ADDR_IRQ_ENABLE, data);
    if (data[3:0] !== 4'hF)
      fail("IRQ_ENABLE changed by a sample reset");
    wait_ready();
    pause();
    check_quiet_after(32'h3);
    foreach (models[n])
      models[n].clear_events();
    write_ctrl(1'b0, 0, 6);
    check_crossing_alive();
    set_irq_enable(0);
  endtask

  // hclk reset across one word read; the sample side runs on undisturbed
  task automatic hclk_reset_in_read(int step);
    bit [31:0] data;
    bit        error;
    @(posedge hclk);
    fork
      ahb_read(ADDR_CTRL, data, error);
      begin
        wait_hclk(step);
        hclk_reset_pulse(step % 2 == 0 ? 4 : 5, step % 2 == 0 ? 0.0 : $urandom_range(9000, 0) / 1000.0);
      end
    join
    if (!ahb_aborted && !error)
      expect_ctrl(data);

    // First cycle after the release
    if (step % 2 == 0) begin
      read_ok(ADDR_CTRL, data);
      expect_ctrl(data);
    end else begin
      read_ok(ADDR_ID, data);
      if (data !== ID_VALUE)
        fail("ID read in the first cycle after hresetn");
    end
    read_ok(ADDR_IRQ_ENABLE, data);
    if (data[3:0] != 0)
      fail("IRQ_ENABLE survives hresetn");
  endtask

  task automatic hclk_reset_in_event(int step);
    pause();
    write_ctrl(1'b0, 0, 7);
    write_ctrl(1'b0, 0, 6);
    clear_events();
    traffic(1'b1, 1'b0);
    event_burst();
    run_script();
    #(step * sample_period);
    hclk_reset_pulse(4, 0.0);
    pause();
    check_quiet_after(32'h3);
    foreach (models[n])
      models[n].clear_events();
    check_crossing_alive();
  endtask

  // hclk reset across a SET_SELECT write: the change happens once or not at all, never to set 0
  task automatic hclk_reset_in_set_change(int step, int from, int to);
    bit [31:0] live;
    bit [31:0] status;
    bit        error;
    @(posedge hclk);
    fork
      ahb_write(ADDR_SET_SELECT, to, error);
      begin
        wait_hclk(step);
        hclk_reset_pulse(4, 0.0);
      end
    join
    wait_hclk(100);
    read_ok(ADDR_SET_SELECT, live);
    read_ok(ADDR_IRQ_STATUS, status);
    if (live[7:0] != from && live[7:0] != to)
      fail($sformatf("LIVE_INDEX %0d after hresetn in a change from %0d to %0d", live[7:0], from, to));
    if (live[7:0] == from && status[2])
      fail("SET_DONE without a set change");
    if (live[7:0] == to)
      foreach (models[n])
        models[n].set_change(to);
    note($sformatf("hresetn %0d cycles into SET_SELECT: live set %0d", step, live[7:0]));
    check_all();
    clear_events();
  endtask

  // trst_n across the TAP's BIST request; step -1 resets the TAP before Update-DR
  task automatic tap_reset_in_request(int step, output bit started);
    bit [3:0]  unused;
    bit [63:0] captured;
    bit [31:0] status;
    tap_ir(IR_BIST, unused);
    tap_dr_shift(8, 64'h1, captured);
    if (step < 0) begin
      #(5.0 - $urandom_range(5000, 0) / 1000.0);
      trst_n = 1'b0;
      #(100.0);
      trst_n = 1'b1;
      tap_state = TAP_RESET;
    end else begin
      fork
        tap_dr_update();
        begin
          repeat (step) @(negedge tck);
          tap_reset_pulse();
        end
      join
    end
    tap_move(1'b0);
    tap_check_idcode();
    started = 1'b0;
    for (int n = 0; n < 40; n++) begin
      read_ok(ADDR_STATUS, status);
      started |= status[1];
      wait_hclk(10);
    end
    note($sformatf("trst_n %0d tck cycles after Update-DR: BIST %s", step, started ? "started" : "not started"));
  endtask

  task automatic test_resets();
    int         turn;
    bit         error;
    int         from;
    int         to;
    bit         started;
    int         starts;
    bit [31:0]  data;
    bit [63:0]  captured;
    bit [255:0] word;

    data_kind = NOISE;
    sum_delay = random_range(RANGE_MIN, 300);
    sum_start = sum_delay + 16;
    reset_traffic = 1'b1;

    // Sample reset in each half cycle of a word transfer, then in quarter
    // nanoseconds around the point where the answer turns from ERROR to data
    hclk_spread = 0.04;
    turn = -1;
    for (int step = 0; step < 32; step++) begin
      sample_reset_in_read(step * sample_period / 2.0, error);
      if (!error && turn < 0)
        turn = step;
    end
    if (turn <= 0)
      fail("the sweep of sample resets across a read never saw both answers");
    for (int step = 0; step < 40; step++)
      sample_reset_in_read((turn - 1) * sample_period / 2.0 + step * 0.25, error);
    hclk_spread = 0.0;

    // Sample reset in each cycle of an event crossing
    for (int step = 0; step < 16; step++)
      sample_reset_in_event(step);

    // First samples taken on the third edge after release. STORE_ADDR is the
    // last register written before the reset and must read 0 after it.
    source_start = 2;
    write_sample(ADDR_STORE_ADDR, {21'd0, 3'(random_range(1, 7)), 8'(random_range(1, 255))});
    sample_reset_pulse();
    wait_ready();
    pause();
    write_ctrl(1'b0, 0, 6);
    traffic(1'b1, 1'b1);
    wait_sample(800);
    pause();
    check_all();
    source_start = 4;

    // hclk reset in each cycle of a word transfer, with traffic and adaptation running
    pause();
    random_configuration();
    traffic(1'b1, 1'b1);
    wait_sample(600);
    for (int step = 0; step < 16; step++) begin
      hclk_reset_in_read(step);
      wait_sample(random_range(50, 150));
    end
    pause();
    check_all();
    clear_events();

    // hclk reset in each cycle of an event crossing
    for (int step = 0; step < 16; step++)
      hclk_reset_in_event(step);

    // hclk reset in each cycle of a SET_SELECT write
    store_set(0, random_word());
    from = random_range(1, 100);
    for (int part = 0; part < 8; part++)
      word[32 * part +: 32] = $urandom;
    store_set(from, word);
    set_change(from);
    for (int step = 0; step < 12; step++) begin
      to = random_range(101, 255);
      if (to == model().live_index)
        to = to - 1;
      store_set(to, random_word());
      hclk_reset_in_set_change(step, model().live_index, to);
    end
    for (int part = 0; part < 8; part++)
      store_check(0, part);

    // trst_n alone from a random TAP state in mid-traffic
    traffic(1'b1, 1'b1);
    for (int n = 0; n < 4; n++) begin
      tap_walk = 1'b1;
      tap_random_walk(random_range(3, 40));
      tap_reset_pulse();
      tap_move(1'b0);
      tap_check_idcode();
    end
    pause();
    check_all();

    // trst_n in each tck cycle of the BIST request crossing
    starts = 0;
    for (int step = -1; step < 7; step++) begin
      traffic(1'b1, 1'b1);
      tap_reset_in_request(step, started);
      if (step < 0 && started)
        fail("BIST started although the TAP was reset before Update-DR");
      if (step >= 4 && !started)
        fail("a BIST request held for four tck cycles before trst_n was lost");
      starts += started;
      if (started) begin
        sample_reset_pulse();
        wait_ready();
        pause();
        wait_hclk(400);
        check_status(1'b1, 1'b0, 1'b0);
        check_all();
      end else begin
        wait_hclk(400);
        check_status(1'b1, 1'b0, 1'b0);
        pause();
        check_all();
      end
    end
    if (starts == 0 || starts == 8)
      fail($sformatf("%0d of 8 requests started BIST, the sweep missed the crossing", starts));

    // All three resets together from a random state, each released at its minimum
    for (int n = 0; n < 2; n++) begin
      pause();
      random_configuration();
      traffic(1'b1, 1'b1);
      wait_sample(random_range(200, 600));
      tap_walk = 1'b1;
      @(posedge hclk);
      fork
        tap_random_walk(1000);
        begin
          ahb_read(ADDR_CTRL, data, started);
          ahb_read(ADDR_WIN_COUNT, data, started);
        end
        begin
          @(negedge tck);
          #(5.0);
          tap_walk     = 1'b0;
          sample_rst_n = 1'b0;
          hresetn      = 1'b0;
          trst_n       = 1'b0;
          hsel         = 1'b0;
          htrans       = IDLE;
          fork
            begin
              #(40.0);
              @(posedge hclk);
              #(1.0);
              hresetn = 1'b1;
              irq_enable_value = 0;
              read_ok(ADDR_ID, data);
              if (data !== ID_VALUE)
                fail("ID read in the first cycle after hresetn");
              expect_error(1'b0, ADDR_CTRL);
            end
            begin
              #(100.0);
              trst_n    = 1'b1;
              tap_state = TAP_RESET;
              tap_move(1'b0);
              tap_check_idcode();
            end
            begin
              #(200.0);
              sample_rst_n = 1'b1;
              expect_error(1'b0, ADDR_WIN_COUNT);
            end
          join
        end
      join
      wait_ready();
      pause();
      check_reset_values();
      clear_events();
    end
    reset_traffic = 1'b0;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : watchdog
    #(4.0e6);
    fail("watchdog: the run exceeded 4 ms of simulated time");
  end

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    start_up();
    note($sformatf("run %s, sample_clk %0.3f ns", test_name, sample_period));
    case (test_name)
      "workload":    test_workload();
      "convergence": test_convergence();
      "tags":        test_tags();
      "ahb":         test_ahb();
      "store":       test_store();
      "bist":        test_bist();
      "busy":        test_busy();
      "setchange":   test_setchange();
      "resets":      test_resets();
      default:       fail("unknown run");
    endcase
    wait_sample(20);
    note($sformatf("%0d register reads and %0d windows checked against the model", register_checks, window_checks));
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
