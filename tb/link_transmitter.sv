// Link transmitter and PHY model
`timescale 1ns/1ps
module link_transmitter (
  input  logic clk_lane,
  input  logic [7:0] slip,
  input  logic [7:0] precode,
  output logic [511:0] rx_data,
  output logic [7:0] rx_valid
);
  import bench_codec_pkg::*;

  localparam int MAX_FLITS = 16384;
  localparam int HISTORY = 64;

  // flags of a sent flit
  localparam byte MAY_DROP = 8'h01;
  localparam byte MUST_DROP = 8'h02;
  localparam byte GARBAGE = 8'h04;
  localparam byte MUST_CAPTURE = 8'h08;

  typedef enum int {
    UNIT_NONE,
    UNIT_OS,
    UNIT_FLIT,
    UNIT_PAUSE
  } unit_t;

  // sent flits and their prediction
  flit_t sent_raw [MAX_FLITS];
  flit_t sent_fixed [MAX_FLITS];
  verdict_t sent_verdict [MAX_FLITS];
  logic [1:0] sent_width [MAX_FLITS];
  bit sent_after_os [MAX_FLITS];
  byte sent_flags [MAX_FLITS];
  string sent_note [int];
  realtime sent_time [MAX_FLITS];
  int sent_count = 0;

  // flit sources
  flit_t given_raw [$];
  flit_t given_fixed [$];
  verdict_t given_verdict [$];
  error_spec_t error_plan [$];
  error_kind_t random_kinds [$];
  int random_error_percent = 0;

  // link settings, written by the test
  realtime period = 1.0;
  bit running = 0;
  int width = 8;
  bit [7:0] lane_on = 8'h00;
  int os_interval = 16;
  int lag [8];
  int lag_target [8];
  bit lag_request = 0;
  int narrow_request = 0;
  int widen_request = 0;
  bit [7:0] midflit_request = 0;
  bit [7:0] illegal_request = 0;
  bit [7:0] broken_os = 0;
  int after_os_width = 0;
  bit force_os = 0;
  int drop_os_left = 0;
  int garbage_os_left = 0;
  int lag_changes = 0;
  int os_count = 0;

  // stops, returns and cuts, written by the test
  int midflit_word = 1;
  int midflit_pause = 0;
  int lag_flit = 2;
  bit [7:0] inject_request = 0;
  int inject_word = 0;
  int pause_request = 0;
  int pause_width = 8;
  bit pause_set_lags = 0;
  int pause_lags [8];
  bit [7:0] rejoin_lanes = 0;
  int rejoin_width = 8;
  int rejoin_spacing = 0;
  int join_width = 0;
  int must_capture_after_os = 0;
  string must_capture_note = "";

  // state
  unit_t unit = UNIT_NONE;
  int unit_word = 0;
  int unit_words = 0;
  int flit_id = 0;
  flit_t flit_now;
  int flits_since_os = 0;
  bit illegal_active = 0;
  bit widen_started = 0;
  int widen_os = 0;
  bit rejoin_active = 0;
  int rejoin_flits_left = 0;
  longint rejoin_os_cycle = 0;
  int solo_left [8];
  int must_capture_left = 0;
  string capture_note = "";
  logic [22:0] scrambler [8];
  logic [1:0] last_symbol [8];
  logic [63:0] history [8][HISTORY];
  bit history_valid [8][HISTORY];
  longint cycle = 0;

  initial begin
    for (int n = 0; n < 8; n++) begin
      lag[n] = 0;
      lag_target[n] = 0;
      pause_lags[n] = 0;
      solo_left[n] = 0;
      scrambler[n] = LANE_SEED[n];
      last_symbol[n] = 2'd0;
      for (int k = 0; k < HISTORY; k++) begin
        history[n][k] = '0;
        history_valid[n][k] = 0;
      end
    end
    rx_data = '0;
    rx_valid = '0;
  end

  function automatic bit [7:0] width_mask(int w);
    return 8'((1 << w) - 1);
  endfunction

  function automatic logic [1:0] width_code(int w);
    return (w == 8) ? 2'd3 : (w == 4) ? 2'd2 : 2'd1;
  endfunction

  // unit in progress, for the test
  function automatic bit sending_flit();
    return unit == UNIT_FLIT;
  endfunction

  function automatic bit pausing();
    return unit == UNIT_PAUSE;
  endfunction

  // flag the newest flits
  function automatic void mark_recent(int count, byte flags);
    for (int id = sent_count - count; id < sent_count; id++)
      if (id >= 0)
        sent_flags[id] |= flags;
  endfunction

  function automatic int lane_delay_words(int n);
    return (lag[n] + 31) / 32;
  endfunction

  // make the next flit
  function automatic void build_flit();
    flit_t raw;
    flit_t fixed;
    verdict_t verdict;
    error_spec_t spec;
    flit_id = sent_count;
    sent_count++;
    if (given_raw.size() > 0) begin
      raw = given_raw.pop_front();
      fixed = given_fixed.pop_front();
      verdict = given_verdict.pop_front();
    end else begin
      raw = flit_encode(random_flit());
      spec = '{kind: ERR_NONE, byte_index: 0, magnitude: 8'd0};
      if (error_plan.size() > 0)
        spec = error_plan.pop_front();
      else if (random_error_percent > 0 && rng_below(100) < random_error_percent)
        spec.kind = random_kinds[rng_below(random_kinds.size())];
      raw = inject(raw, spec);
      flit_decode(raw, fixed, verdict);
    end
    flit_now = raw;
    sent_raw[flit_id] = raw;
    sent_fixed[flit_id] = fixed;
    sent_verdict[flit_id] = verdict;
    sent_width[flit_id] = width_code(width);
    sent_after_os[flit_id] = (flits_since_os == 0);
    sent_flags[flit_id] = 0;
    sent_time[flit_id] = 0;
    if (drop_os_left > 0)
      sent_flags[flit_id] |= MAY_DROP;
    if (garbage_os_left > 0)
      sent_flags[flit_id] |= GARBAGE | MAY_DROP;
    if (illegal_active)
      sent_flags[flit_id] |= MUST_DROP;
    if (must_capture_left > 0) begin
      sent_flags[flit_id] |= MUST_CAPTURE;
      sent_note[flit_id] = capture_note;
      must_capture_left--;
    end
  endfunction

  // close the unit just sent
  function automatic void finish_unit();
    if (unit == UNIT_OS) begin
      broken_os = 0;
      for (int n = 0; n < 8; n++)
        scrambler[n] = LANE_SEED[n];
      flits_since_os = 0;
      os_count++;
      if (drop_os_left > 0)
        drop_os_left--;
      if (garbage_os_left > 0)
        garbage_os_left--;
      if (widen_started && widen_os >= 2) begin
        width = widen_request;
        widen_request = 0;
        widen_started = 0;
      end
      if (after_os_width != 0) begin
        width = after_os_width;
        lane_on &= width_mask(after_os_width);
        after_os_width = 0;
        illegal_active = 0;
      end
      if (rejoin_active && rejoin_flits_left == 0) begin
        width = rejoin_width;
        rejoin_lanes = 0;
        rejoin_active = 0;
      end
      if (must_capture_after_os > 0) begin
        must_capture_left = must_capture_after_os;
        capture_note = must_capture_note;
        must_capture_after_os = 0;
      end
    end else if (unit == UNIT_FLIT) begin
      flits_since_os++;
    end else if (unit == UNIT_PAUSE) begin
      lane_on = width_mask(width);
      if (pause_set_lags) begin
        for (int n = 0; n < 8; n++)
          lag[n] = pause_lags[n];
        pause_set_lags = 0;
      end
    end
  endfunction

  // choose the next unit at a flit boundary
  function automatic void start_unit();
    if (narrow_request != 0) begin
      width = narrow_request;
      lane_on &= width_mask(narrow_request);
      narrow_request = 0;
    end
    if (illegal_request != 0) begin
      lane_on &= ~illegal_request;
      illegal_active = 1;
      illegal_request = 0;
    end

    // Every lane stops for the given number of cycles and returns with an ordered set
    unit_word = 0;
    if (pause_request > 0) begin
      unit = UNIT_PAUSE;
      unit_words = pause_request;
      pause_request = 0;
      width = pause_width;
      lane_on = 0;
      force_os = 1;
      return;
    end

    // Returning lanes carry one ordered set of their own, rejoin_spacing cycles before the
    // ordered set that starts the wider flits, whatever the flit length.
    if (rejoin_lanes != 0 && !rejoin_active && !force_os) begin
      rejoin_flits_left = (rejoin_spacing + 32 / width - 1) / (32 / width);
      rejoin_os_cycle = cycle + rejoin_flits_left * (32 / width) - rejoin_spacing;
      rejoin_active = 1;
    end
    // Returning lanes lock on the first ordered set after they turn on and are admitted at the
    // next one, so the wider flits must start after exactly that second ordered set.
    if (widen_request != 0 && !widen_started && !force_os && flits_since_os < os_interval) begin
      lane_on |= width_mask(widen_request);
      widen_started = 1;
      widen_os = 0;
    end
    if (force_os || (rejoin_active && rejoin_flits_left == 0) || (!rejoin_active && flits_since_os >= os_interval)) begin
      unit = UNIT_OS;
      unit_words = 2;
      force_os = 0;

      // Returning lanes turn on with the link's own ordered set and lock on it, so the next one
      // starts the wider flits. Narrow flits go on between the two.
      if (join_width != 0 && !widen_started) begin
        lane_on |= width_mask(join_width);
        widen_request = join_width;
        widen_started = 1;
        widen_os = 0;
        join_width = 0;
      end
      if (widen_started)
        widen_os++;
    end else begin
      unit = UNIT_FLIT;
      unit_words = 32 / width;
      if (rejoin_active)
        rejoin_flits_left--;
      build_flit();
    end
  endfunction

  // lane word before coding
  function automatic logic [63:0] lane_word(int n);
    logic [63:0] word;
    int i;
    word = '0;
    if (unit == UNIT_OS)
      word = (unit_word == 0) ? SOS0 : (broken_os[n] ? ~SOS1 : SOS1);
    else if (n < width)
      for (int k = 0; k < 8; k++) begin
        i = (8 * unit_word + k) * width + n;
        word[8*k +: 8] = flit_now[8*i +: 8];
      end
    return word;
  endfunction

  always @(negedge clk_lane) begin
    logic [63:0] word;
    logic [127:0] pair;
    longint start;
    longint index;
    int shift;
    int slot;
    int delay;
    int reach;

    cycle++;
    slot = int'(cycle % HISTORY);

    // follow slip requests
    for (int n = 0; n < 8; n++)
      if (slip[n])
        lag[n] = (lag[n] > 0) ? lag[n] - 1 : lag[n] + 31;

    if (running) begin
      if (unit == UNIT_NONE || unit_word == unit_words) begin
        finish_unit();
        start_unit();
      end

      // apply a skew change at the start of a flit after an ordered set, the third by default
      // Flag every flit that a lane can still be showing, back to the flit under the largest delay.
      if (lag_request && unit == UNIT_FLIT && unit_word == 0 && flits_since_os == lag_flit) begin
        reach = 0;
        for (int n = 0; n < 8; n++) begin
          reach = (lag[n] > reach) ? lag[n] : reach;
          reach = (lag_target[n] > reach) ? lag_target[n] : reach;
          lag[n] = lag_target[n];
        end
        reach = (reach + 31) / 32;
        reach = (reach + unit_words - 1) / unit_words + 1;
        lag_request = 0;
        lag_changes++;
        mark_recent((reach > 3) ? reach : 3, GARBAGE | MAY_DROP);
        garbage_os_left = 1;
        drop_os_left = 2;
      end

      // Put an ordered set on some lanes inside a flit. Their marked word meets unmarked words on
      // the other lanes, an alignment error that drops the flit and those up to the next ordered set.
      if (inject_request != 0 && unit == UNIT_FLIT && unit_word == inject_word) begin
        for (int n = 0; n < 8; n++)
          if (inject_request[n])
            solo_left[n] = 2;
        inject_request = 0;
        sent_flags[flit_id] |= MUST_DROP;
        drop_os_left = 1;
      end

      // stop lanes inside a flit
      if (midflit_request != 0 && unit == UNIT_FLIT && unit_word == midflit_word) begin
        lane_on &= ~midflit_request;
        midflit_request = 0;
        sent_flags[flit_id] |= MUST_DROP;
        if (midflit_pause > 0) begin
          pause_request = midflit_pause;
          pause_width = width;
          midflit_pause = 0;
        end else begin
          force_os = 1;
        end
      end

      // start the returning lanes' own ordered set
      if (rejoin_active && cycle == rejoin_os_cycle) begin
        lane_on |= rejoin_lanes;
        for (int n = 0; n < 8; n++)
          if (rejoin_lanes[n])
            solo_left[n] = 2;
      end

      for (int n = 0; n < 8; n++) begin
        if (lane_on[n]) begin
          if (solo_left[n] > 0) begin
            word = (solo_left[n] == 2) ? SOS0 : SOS1;
            solo_left[n]--;
            if (solo_left[n] == 0)
              scrambler[n] = LANE_SEED[n];
          end else begin
            word = lane_word(n);
            if (unit != UNIT_OS) begin
              word = word ^ scramble_key(scrambler[n]);
              scrambler[n] = scramble_next(scrambler[n]);
            end
          end
          history[n][slot] = lane_symbols(word, precode[n], last_symbol[n]);
          history_valid[n][slot] = 1;
          last_symbol[n] = history[n][slot][63:62];
        end else begin
          history[n][slot] = {rng32(), rng32()};
          history_valid[n][slot] = 0;
        end
      end

      // time of the last lane word at the port
      if (unit == UNIT_FLIT && unit_word == unit_words - 1) begin
        delay = 0;
        for (int n = 0; n < width; n++)
          if (lane_delay_words(n) > delay)
            delay = lane_delay_words(n);
        sent_time[flit_id] = $realtime - period / 2 + delay * period;
      end
      unit_word++;
    end else begin
      for (int n = 0; n < 8; n++) begin
        history[n][slot] = {rng32(), rng32()};
        history_valid[n][slot] = 0;
      end
    end

    // present each lane through its skew and symbol offset
    for (int n = 0; n < 8; n++) begin
      start = 32 * cycle - lag[n];
      index = start >>> 5;
      shift = int'(start & 31);
      if (start < 0 || index + HISTORY <= cycle) begin
        rx_data[64*n +: 64] = '0;
        rx_valid[n] = 0;
      end else if (shift == 0) begin
        rx_data[64*n +: 64] = history[n][index % HISTORY];
        rx_valid[n] = history_valid[n][index % HISTORY];
      end else begin
        pair = {history[n][(index + 1) % HISTORY], history[n][index % HISTORY]};
        rx_data[64*n +: 64] = 64'(pair >> (2 * shift));
        rx_valid[n] = history_valid[n][index % HISTORY] && history_valid[n][(index + 1) % HISTORY];
      end
    end
  end

endmodule
