// ============================================================================
// trk_model.sv  Reference model of the trk sample path and store
// ============================================================================

package trk_model_pkg;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int RANGE_MIN      = 48;
  localparam int RANGE_MAX      = 4032;
  localparam int FILL_MAX       = 512;
  localparam int REFILL_SAMPLES = 8;
  localparam int UPDATE_LAND    = 11;
  localparam int UPDATE_SEEN    = 6;

  localparam int ADDR_CTRL          = 'h100;
  localparam int ADDR_SAMPLE_STATUS = 'h104;
  localparam int ADDR_COUNT_FLOOR   = 'h108;
  localparam int ADDR_POWER_FLOOR   = 'h10C;
  localparam int ADDR_EPS           = 'h110;
  localparam int ADDR_WIN_VALID     = 'h114;
  localparam int ADDR_SLIP_COUNT    = 'h118;
  localparam int ADDR_SET_SELECT    = 'h11C;
  localparam int ADDR_STORE_ADDR    = 'h120;
  localparam int ADDR_STORE_DATA    = 'h124;
  localparam int ADDR_EPS_LIVE      = 'h128;
  localparam int ADDR_WIN_COUNT     = 'h12C;
  localparam int ADDR_TAP           = 'h140;

  typedef struct {
    longint land;
    longint delta_i[6];
    longint delta_q[6];
  } update_t;

  typedef struct {
    longint    count;
    int        valid;
    bit [31:0] eps;
    longint    first_cycle;
    longint    last_cycle;
  } window_record_t;

  typedef struct {
    int     window_index;
    int     epoch;
    int     value_i;
    int     value_q;
  } result_t;

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================

  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low  = -(longint'(1) <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic int signed10(bit [9:0] value);
    return int'($signed(value));
  endfunction

  function automatic longint sign_extend(longint value, int bits);
    longint field;
    field = value & ((longint'(1) <<< bits) - 1);
    if (field >= (longint'(1) <<< (bits - 1)))
      field = field - (longint'(1) <<< bits);
    return field;
  endfunction

  function automatic int divide_eps(longint correlation, longint power);
    longint magnitude;
    longint quotient;
    magnitude = (correlation < 0) ? -correlation : correlation;
    quotient  = (magnitude <<< 13) / power;
    if (quotient > 32767)
      quotient = 32767;
    return (correlation < 0) ? -int'(quotient) : int'(quotient);
  endfunction

  // ==========================================================================
  // Model
  // ==========================================================================

  class trk_model;

    // Size
    int ntaps;
    int pre;
    int tap_offset[6];

    // Configuration registers
    bit     adapt_en;
    int     lms_shift;
    int     win_log2;
    int     count_floor;
    longint power_floor;
    int     store_index;
    int     store_part;

    // Status
    bit     eps_valid;
    bit     floor_flag;
    bit     range_err;
    bit     adapt_hold;
    bit     store_lost;
    bit     live_valid;
    int     live_index;
    int     eps_i;
    int     eps_q;
    int     live_i;
    int     live_q;
    int     win_valid;
    longint win_count;
    longint slip_count;

    // Events since the bench last cleared them
    bit event_window;
    bit event_slip;
    bit event_set_done;
    bit event_bist_done;

    // Delay buffer
    longint cycle;
    int     mode_count;
    int     mode_i[4096];
    int     mode_q[4096];
    int     fill_words;
    bit     refill_needed;
    int     previous_tag;
    bit     previous_bad;
    int     refill_left;
    bit     bist_active;

    // Equalizer
    longint  tap_i[6];
    longint  tap_q[6];
    update_t pending[$];
    bit      frozen;
    int      epoch;

    // Correlator
    int      window_fill;
    int      window_sequence;
    int      window_epoch;
    longint  correlation_i;
    longint  correlation_q;
    longint  power;
    int      accumulated;
    result_t results[$];
    longint  window_first_cycle;
    window_record_t window_log[$];

    // Store, one 32-bit part per entry
    bit [31:0] store_word[256][8];
    bit        store_known[256][8];

    // Uncertainty left open by the specification
    bit taps_uncertain;
    bit range_uncertain;

    // Schedule for candidate copies (cycle numbers, 0 = none)
    longint freeze_at;
    longint switch_at;
    int     switch_to;
    longint bist_at;

    // Counters for the bench
    longint saturations_high;
    longint saturations_low;

    function new(int taps);
      ntaps            = taps;
      saturations_high = 0;
      saturations_low  = 0;
      bist_active      = 0;
      pre   = taps / 2;
      for (int k = 0; k < 6; k++)
        tap_offset[k] = (k < pre) ? k - pre : k - pre + 1;
      for (int i = 0; i < 256; i++)
        for (int p = 0; p < 8; p++) begin
          store_word[i][p]  = 0;
          store_known[i][p] = 0;
        end
      for (int m = 0; m < 4096; m++) begin
        mode_i[m] = 0;
        mode_q[m] = 0;
      end
      reset();
    endfunction

    // ------------------------------------------------------------------------
    // Sample-domain reset
    // ------------------------------------------------------------------------

    function void reset();
      if (bist_active)
        forget_store();
      adapt_en        = 0;
      lms_shift       = 0;
      win_log2        = 10;
      count_floor     = 32;
      power_floor     = 1024;
      store_index     = 0;
      store_part      = 0;
      eps_valid       = 0;
      floor_flag      = 0;
      range_err       = 0;
      adapt_hold      = 1;
      store_lost      = 1;
      live_valid      = 0;
      live_index      = 0;
      eps_i           = 0;
      eps_q           = 0;
      live_i          = 0;
      live_q          = 0;
      win_valid       = 0;
      win_count       = 0;
      slip_count      = 0;
      event_window    = 0;
      event_slip      = 0;
      event_set_done  = 0;
      event_bist_done = 0;
      cycle           = 0;
      mode_count      = 0;
      fill_words      = 0;
      refill_needed   = 1;
      previous_tag    = 0;
      previous_bad    = 0;
      refill_left     = 0;
      bist_active     = 0;
      for (int k = 0; k < 6; k++) begin
        tap_i[k] = 0;
        tap_q[k] = 0;
      end
      pending.delete();
      frozen          = 0;
      epoch           = 0;
      window_fill     = 0;
      window_sequence = 0;
      window_epoch    = 0;
      correlation_i   = 0;
      correlation_q   = 0;
      power           = 0;
      accumulated     = 0;
      results.delete();
      window_log.delete();
      window_first_cycle = 0;
      taps_uncertain  = 0;
      range_uncertain = 0;
      freeze_at       = 0;
      switch_at       = 0;
      switch_to       = 0;
      bist_at         = 0;
    endfunction

    function void forget_store();
      for (int i = 0; i < 256; i++)
        for (int p = 0; p < 8; p++)
          store_known[i][p] = 0;
    endfunction

    function void clear_events();
      event_window    = 0;
      event_slip      = 0;
      event_set_done  = 0;
      event_bist_done = 0;
    endfunction

    // ------------------------------------------------------------------------
    // One sample_clk edge at which the block takes samples
    // ------------------------------------------------------------------------

    function void step(bit mode_valid, bit [19:0] mode_data,
                       bit sum_valid, bit [19:0] sum_data, bit [11:0] sum_tag);
      cycle++;
      land_updates();

      if (freeze_at != 0 && cycle == freeze_at)
        freeze();
      if (switch_at != 0 && cycle == switch_at)
        switch_set(switch_to);
      if (bist_at != 0 && cycle == bist_at)
        bist_start();

      if (mode_valid)
        take_mode(mode_data);
      if (sum_valid)
        take_sum(sum_data, sum_tag);
    endfunction

    function void land_updates();
      while (pending.size() > 0 && pending[0].land <= cycle) begin
        for (int k = 0; k < ntaps; k++) begin
          count_saturation(tap_i[k] - pending[0].delta_i[k]);
          count_saturation(tap_q[k] - pending[0].delta_q[k]);
          tap_i[k] = saturate(tap_i[k] - pending[0].delta_i[k], 32);
          tap_q[k] = saturate(tap_q[k] - pending[0].delta_q[k], 32);
        end
        void'(pending.pop_front());
      end
    endfunction

    function void count_saturation(longint value);
      if (value > 64'sh7FFF_FFFF)
        saturations_high++;
      if (value < -64'sh8000_0000)
        saturations_low++;
    endfunction

    // Mode input and packer
    function void take_mode(bit [19:0] data);
      mode_i[mode_count] = signed10(data[19:10]);
      mode_q[mode_count] = signed10(data[9:0]);
      if ((mode_count & 7) == 7 && fill_words < FILL_MAX)
        fill_words++;
      mode_count = (mode_count + 1) & 4095;
    endfunction

    // Sum input, validity, equalizer, loop, correlator
    function void take_sum(bit [19:0] data, bit [11:0] tag);
      int     newest;
      int     distance;
      int     word;
      int     complete;
      bit     in_range;
      bit     fill_ok;
      bit     start_refill;
      bit     valid;
      int     sample_i;
      int     sample_q;
      longint used_i[6];
      longint used_q[6];
      int     y_i;
      int     y_q;
      int     x_i[6];
      int     x_q[6];

      if (window_fill == 0)
        start_window();

      newest   = (mode_count - 1) & 4095;
      distance = (newest - int'(tag)) & 4095;
      in_range = distance >= RANGE_MIN && distance <= RANGE_MAX;
      word     = int'(tag) >> 3;
      complete = ((((newest + 1) & 4095) >> 3) - 1) & 511;
      fill_ok  = ((complete - (word - 1)) & 511) < fill_words;

      if (bist_active) begin
        valid = 0;
        if (!in_range)
          range_uncertain = 1;
      end else begin
        start_refill = refill_needed || int'(tag) != ((previous_tag + 1) & 4095) || previous_bad;
        if (start_refill) begin
          refill_left   = REFILL_SAMPLES;
          refill_needed = 0;
        end
        valid = in_range && fill_ok && refill_left == 0;
        if (refill_left > 0)
          refill_left--;
        previous_tag = int'(tag);
        previous_bad = !(in_range && fill_ok);
        if (!in_range)
          range_err = 1;
      end

      if (!valid) begin
        if (slip_count < 64'hFFFF_FFFF)
          slip_count++;
        event_slip = 1;
      end else begin
        sample_i = signed10(data[19:10]);
        sample_q = signed10(data[9:0]);
        taps_seen(used_i, used_q);
        equalize(int'(tag), used_i, used_q, y_i, y_q, x_i, x_q);

        correlation_i += longint'(y_i) * sample_i + longint'(y_q) * sample_q;
        correlation_q += longint'(y_q) * sample_i - longint'(y_i) * sample_q;
        power         += longint'(sample_i) * sample_i + longint'(sample_q) * sample_q;
        accumulated++;

        if (adapt_en && !frozen && !adapt_hold)
          queue_update(sample_i, sample_q, y_i, y_q, x_i, x_q);
      end

      window_fill++;
      if (window_fill == (1 << win_log2))
        close_window();
    endfunction

    // Coefficients seen by a sample captured now: every update of a sample
    // captured six or more cycles earlier, in capture order.
    function void taps_seen(output longint used_i[6], output longint used_q[6]);
      for (int k = 0; k < 6; k++) begin
        used_i[k] = tap_i[k];
        used_q[k] = tap_q[k];
      end
      foreach (pending[n])
        if (pending[n].land <= cycle + UPDATE_LAND - UPDATE_SEEN)
          for (int k = 0; k < ntaps; k++) begin
            used_i[k] = saturate(used_i[k] - pending[n].delta_i[k], 32);
            used_q[k] = saturate(used_q[k] - pending[n].delta_q[k], 32);
          end
    endfunction

    function void equalize(int tag, longint used_i[6], longint used_q[6],
                           output int y_i, output int y_q,
                           output int x_i[6], output int x_q[6]);
      longint full_i;
      longint full_q;
      longint coef_i;
      longint coef_q;
      int     index;
      full_i = longint'(mode_i[tag]) <<< 15;
      full_q = longint'(mode_q[tag]) <<< 15;
      for (int k = 0; k < 6; k++) begin
        x_i[k] = 0;
        x_q[k] = 0;
      end
      for (int k = 0; k < ntaps; k++) begin
        index  = (tag + tap_offset[k]) & 4095;
        x_i[k] = mode_i[index];
        x_q[k] = mode_q[index];
        coef_i = used_i[k] >>> 16;
        coef_q = used_q[k] >>> 16;
        full_i += coef_i * x_i[k] - coef_q * x_q[k];
        full_q += coef_i * x_q[k] + coef_q * x_i[k];
      end
      y_i = int'(saturate(full_i >>> 15, 12));
      y_q = int'(saturate(full_q >>> 15, 12));
    endfunction

    function void queue_update(int sample_i, int sample_q, int y_i, int y_q,
                               int x_i[6], int x_q[6]);
      longint  error_i;
      longint  error_q;
      int      sign_i;
      int      sign_q;
      longint  step_i;
      longint  step_q;
      update_t update;
      error_i = (longint'(y_i) <<< 13) - (longint'(live_i) * sample_i - longint'(live_q) * sample_q);
      error_q = (longint'(y_q) <<< 13) - (longint'(live_i) * sample_q + longint'(live_q) * sample_i);
      sign_i  = (error_i >= 0) ? 1 : -1;
      sign_q  = (error_q >= 0) ? 1 : -1;
      update.land = cycle + UPDATE_LAND;
      for (int k = 0; k < 6; k++) begin
        step_i = sign_i * x_i[k] + sign_q * x_q[k];
        step_q = sign_q * x_i[k] - sign_i * x_q[k];
        update.delta_i[k] = step_i <<< lms_shift;
        update.delta_q[k] = step_q <<< lms_shift;
      end
      pending.push_back(update);
    endfunction

    // ------------------------------------------------------------------------
    // Windows and the live eps
    // ------------------------------------------------------------------------

    // The result of window k is used from the first sample of window k+2 on.
    // Only windows that close are counted.
    function void start_window();
      int newest;
      window_sequence++;
      window_epoch       = epoch;
      window_first_cycle = cycle;
      newest = -1;
      foreach (results[n])
        if (results[n].window_index <= window_sequence - 2)
          newest = n;
      if (newest >= 0) begin
        live_i = results[newest].value_i;
        live_q = results[newest].value_q;
        if (results[newest].epoch == epoch)
          adapt_hold = 0;
      end
    endfunction

    function void close_window();
      bit             produce;
      result_t        result;
      window_record_t entry;
      produce = accumulated >= count_floor && power > power_floor && power > 0;
      win_valid    = accumulated;
      win_count    = (win_count + 1) & 64'hFFFF_FFFF;
      event_window = 1;
      if (produce) begin
        eps_i      = divide_eps(correlation_i, power);
        eps_q      = divide_eps(correlation_q, power);
        eps_valid  = 1;
        floor_flag = 0;
        result.window_index = window_sequence;
        result.epoch       = window_epoch;
        result.value_i     = eps_i;
        result.value_q     = eps_q;
        results.push_back(result);
        if (results.size() > 4)
          void'(results.pop_front());
      end else begin
        floor_flag = 1;
      end
      entry.count       = win_count;
      entry.valid       = accumulated;
      entry.eps         = {16'(eps_q), 16'(eps_i)};
      entry.first_cycle = window_first_cycle;
      entry.last_cycle  = cycle;
      window_log.push_back(entry);
      if (window_log.size() > 64)
        void'(window_log.pop_front());
      clear_window();
    endfunction

    // A partial window discarded by a restart gives its number to the next one
    function void restart_window();
      if (window_fill > 0)
        window_sequence--;
      clear_window();
    endfunction

    function void clear_window();
      window_fill   = 0;
      correlation_i = 0;
      correlation_q = 0;
      power         = 0;
      accumulated   = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Set change and store
    // ------------------------------------------------------------------------

    function void freeze();
      frozen = 1;
      pending.delete();
    endfunction

    // A switch scheduled ahead of the freeze comes from the capture-cycle view of
    // the tap load, which lands five edges later. The saved set then still takes
    // the updates that land up to the freeze.
    function void switch_set(int index);
      bit [255:0] word;
      if (freeze_at > cycle) begin
        foreach (pending[n])
          if (pending[n].land <= freeze_at)
            for (int k = 0; k < ntaps; k++) begin
              tap_i[k] = saturate(tap_i[k] - pending[n].delta_i[k], 32);
              tap_q[k] = saturate(tap_q[k] - pending[n].delta_q[k], 32);
            end
        freeze_at = 0;
      end
      if (live_valid) begin
        word = pack();
        for (int p = 0; p < 8; p++) begin
          store_word[live_index][p]  = word[32 * p +: 32];
          store_known[live_index][p] = !taps_uncertain;
        end
      end
      for (int p = 0; p < 8; p++)
        word[32 * p +: 32] = store_word[index][p];
      unpack(word);
      taps_uncertain = 0;
      for (int p = 0; p < 8; p++)
        if (!store_known[index][p])
          taps_uncertain = 1;
      pending.delete();
      frozen         = 0;
      live_index     = index;
      live_valid     = 1;
      adapt_hold     = 1;
      epoch++;
      restart_window();
      event_set_done = 1;
    endfunction

    function void set_change(int index);
      freeze();
      switch_set(index);
    endfunction

    function bit [255:0] pack();
      bit [255:0] word;
      longint     round_i;
      longint     round_q;
      int         k;
      word = 0;
      if (ntaps <= 4) begin
        for (k = 0; k < ntaps; k++) begin
          word[64 * k +: 32]      = tap_i[k][31:0];
          word[64 * k + 32 +: 32] = tap_q[k][31:0];
        end
      end else begin
        for (int face = 0; face < 2; face++)
          for (int record = 0; record < 3; record++) begin
            k = 3 * face + record;
            if (k < ntaps) begin
              round_i = saturate((tap_i[k] + 1024) >>> 11, 21);
              round_q = saturate((tap_q[k] + 1024) >>> 11, 21);
              word[128 * face + 42 * record +: 21]      = round_i[20:0];
              word[128 * face + 42 * record + 21 +: 21] = round_q[20:0];
            end
          end
      end
      return word;
    endfunction

    function void unpack(bit [255:0] word);
      int k;
      for (k = 0; k < 6; k++) begin
        tap_i[k] = 0;
        tap_q[k] = 0;
      end
      if (ntaps <= 4) begin
        for (k = 0; k < ntaps; k++) begin
          tap_i[k] = sign_extend(longint'(word[64 * k +: 32]), 32);
          tap_q[k] = sign_extend(longint'(word[64 * k + 32 +: 32]), 32);
        end
      end else begin
        for (int face = 0; face < 2; face++)
          for (int record = 0; record < 3; record++) begin
            k = 3 * face + record;
            if (k < ntaps) begin
              tap_i[k] = sign_extend(longint'(word[128 * face + 42 * record +: 21]), 21) <<< 11;
              tap_q[k] = sign_extend(longint'(word[128 * face + 42 * record + 21 +: 21]), 21) <<< 11;
            end
          end
      end
    endfunction

    // ------------------------------------------------------------------------
    // BIST
    // ------------------------------------------------------------------------

    function void bist_start();
      bist_active = 1;
      store_lost  = 1;
      live_valid  = 0;
    endfunction

    // March C- ends with a pass that leaves zeros in every macro.
    function void bist_end();
      bist_active     = 0;
      fill_words      = 0;
      live_valid      = 0;
      refill_needed   = 1;
      event_bist_done = 1;
      for (int i = 0; i < 256; i++)
        for (int p = 0; p < 8; p++) begin
          store_word[i][p]  = 0;
          store_known[i][p] = 1;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Register access, returns 1 where the access must end in ERROR
    // ------------------------------------------------------------------------

    function bit write(int address, bit [31:0] data);
      int new_log2;
      case (address)
        ADDR_CTRL: begin
          new_log2 = int'(data[12:8]);
          if (new_log2 < 6 || new_log2 > 16)
            return 1;
          adapt_en  = data[0];
          lms_shift = int'(data[7:4]);
          if (new_log2 != win_log2) begin
            win_log2 = new_log2;
            restart_window();
          end
        end
        ADDR_SAMPLE_STATUS: begin
          if (data[2])
            range_err = 0;
          if (data[4])
            store_lost = 0;
          if (data[2])
            range_uncertain = 0;
        end
        ADDR_COUNT_FLOOR:
          count_floor = int'(data[16:0]);
        ADDR_POWER_FLOOR:
          power_floor = longint'(data);
        ADDR_SLIP_COUNT:
          slip_count = 0;
        ADDR_SET_SELECT: begin
          if (bist_active)
            return 1;
          set_change(int'(data[7:0]));
        end
        ADDR_STORE_ADDR: begin
          store_index = int'(data[7:0]);
          store_part  = int'(data[10:8]);
        end
        ADDR_STORE_DATA: begin
          if (bist_active)
            return 1;
          store_word[store_index][store_part]  = data;
          store_known[store_index][store_part] = 1;
          if (store_index == live_index)
            live_valid = 0;
        end
        default:
          return 1;
      endcase
      return 0;
    endfunction

    // Expected read data and the mask of bits that the model vouches for
    function bit read(int address, output bit [31:0] data, output bit [31:0] mask);
      int k;
      data = 0;
      mask = 32'hFFFF_FFFF;
      if (address >= ADDR_TAP && address < ADDR_TAP + 8 * ntaps && (address & 3) == 0) begin
        k = (address - ADDR_TAP) / 8;
        data = ((address - ADDR_TAP) % 8 == 0) ? tap_i[k][31:0] : tap_q[k][31:0];
        if (taps_uncertain)
          mask = 0;
        return 0;
      end
      case (address)
        ADDR_CTRL: begin
          data[0]    = adapt_en;
          data[7:4]  = lms_shift[3:0];
          data[12:8] = win_log2[4:0];
          mask       = 32'h0000_1FF1;
        end
        ADDR_SAMPLE_STATUS: begin
          data[0] = eps_valid;
          data[1] = floor_flag;
          data[2] = range_err;
          data[3] = adapt_hold;
          data[4] = store_lost;
          data[5] = live_valid;
          data[6] = 0;
          mask    = 32'h0000_007F;
          if (range_uncertain)
            mask[2] = 0;
        end
        ADDR_COUNT_FLOOR: begin
          data = 32'(count_floor);
          mask = 32'h0001_FFFF;
        end
        ADDR_POWER_FLOOR:
          data = power_floor[31:0];
        ADDR_EPS:
          data = {16'(eps_q), 16'(eps_i)};
        ADDR_WIN_VALID: begin
          data = 32'(win_valid);
          mask = 32'h0001_FFFF;
        end
        ADDR_SLIP_COUNT:
          data = slip_count[31:0];
        ADDR_SET_SELECT: begin
          data = 32'(live_index);
          mask = 32'h0000_00FF;
        end
        ADDR_STORE_ADDR: begin
          data = {21'd0, 3'(store_part), 8'(store_index)};
          mask = 32'h0000_07FF;
        end
        ADDR_STORE_DATA: begin
          if (bist_active)
            return 1;
          data = store_word[store_index][store_part];
          if (!store_known[store_index][store_part])
            mask = 0;
        end
        ADDR_EPS_LIVE: begin
          data = {16'(live_q), 16'(live_i)};
        end
        ADDR_WIN_COUNT:
          data = win_count[31:0];
        default:
          return 1;
      endcase
      return 0;
    endfunction

    function bit [3:0] events();
      return {event_bist_done, event_set_done, event_slip, event_window};
    endfunction

  endclass

endpackage
