// fec_analyzer top-level testbench
`timescale 1ns/1ps
module fec_analyzer_tb;
  import bench_codec_pkg::*;

  localparam int DEPTH = fec_pkg::DESKEW_DEPTH;
  localparam int MAX_SEQ = 16384;
  localparam int SEARCH_WINDOW = 160;
  localparam realtime WATCHDOG_NS = 250_000.0;

  // register offsets
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] PSTATUS = 12'h004;
  localparam logic [11:0] CTRL = 12'h010;
  localparam logic [11:0] PRECODE = 12'h014;
  localparam logic [11:0] LOG_CTRL = 12'h018;
  localparam logic [11:0] STATUS = 12'h01C;
  localparam logic [11:0] IRQ_STATUS = 12'h020;
  localparam logic [11:0] IRQ_ENABLE = 12'h024;
  localparam logic [11:0] FLIT_COUNT = 12'h030;
  localparam logic [11:0] CLEAN_COUNT = 12'h034;
  localparam logic [11:0] CORRECTED_CW = 12'h038;
  localparam logic [11:0] UNCORRECTABLE_CW = 12'h03C;
  localparam logic [11:0] CRC_FAIL = 12'h040;
  localparam logic [11:0] CAP_DROP = 12'h044;
  localparam logic [11:0] BUNDLE_DROP = 12'h048;
  localparam logic [11:0] RECORD_DROP = 12'h04C;
  localparam logic [11:0] ALIGN_ERR = 12'h050;
  localparam logic [11:0] WIDTH_ERR = 12'h054;
  localparam logic [11:0] LOG_STATUS = 12'h058;
  localparam logic [11:0] MAP_ADDR = 12'h060;
  localparam logic [11:0] MAP_DATA_LO = 12'h068;
  localparam logic [11:0] MAP_DATA_HI = 12'h06C;
  localparam logic [11:0] LOG_ADDR = 12'h070;
  localparam logic [11:0] LOG_DATA = 12'h074;

  localparam logic [31:0] ID_VALUE = 32'hFEC6_0801;

  // tready patterns
  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_STALLS,
    READY_ALTERNATE,
    READY_FIRST_BEAT,
    READY_MOSTLY,
    READY_NEVER
  } ready_mode_t;

  // expected replay log writes
  typedef enum int {
    LOG_WRITTEN,
    LOG_HELD,
    LOG_EITHER
  } log_mode_t;

  // ports
  logic clk_lane = 1'b0;
  logic rst_n = 1'b0;
  logic [511:0] phy_rx_data;
  logic [7:0] phy_rx_valid;
  logic [7:0] phy_ctl_slip;
  logic [7:0] phy_ctl_precode;
  logic cap_clk;
  logic [1023:0] cap_tdata;
  logic [63:0] cap_tuser;
  logic cap_tvalid;
  logic cap_tlast;
  logic cap_tready = 1'b1;
  logic trg_clk;
  logic trg_rec_valid;
  logic [63:0] trg_rec_data;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;
  logic test_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  fec_analyzer dut (
    .clk_lane(clk_lane),
    .rst_n(rst_n),
    .phy_rx_data(phy_rx_data),
    .phy_rx_valid(phy_rx_valid),
    .phy_ctl_slip(phy_ctl_slip),
    .phy_ctl_precode(phy_ctl_precode),
    .cap_clk(cap_clk),
    .cap_tdata(cap_tdata),
    .cap_tuser(cap_tuser),
    .cap_tvalid(cap_tvalid),
    .cap_tlast(cap_tlast),
    .cap_tready(cap_tready),
    .trg_clk(trg_clk),
    .trg_rec_valid(trg_rec_valid),
    .trg_rec_data(trg_rec_data),
    .pclk(pclk),
    .presetn(presetn),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  link_transmitter tx (
    .clk_lane(clk_lane),
    .slip(phy_ctl_slip),
    .precode(phy_ctl_precode),
    .rx_data(phy_rx_data),
    .rx_valid(phy_rx_valid)
  );

  // run settings
  string test_name = "workload";
  int unsigned seed = 1;
  realtime period = 1.0;
  realtime pclk_period = 10.013;
  realtime pclk_offset;
  int errors = 0;

  // report a mismatch
  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // clocks
  // Each clk_lane edge time is recorded before the edge is made, so that a divided clock edge in
  // the same time step can be matched to it whatever order the processes run in.
  realtime lane_edge_time = 0;
  realtime test_edge_time = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.0;
    tx.period = period;
    forever begin
      #(period / 2.0);
      lane_edge_time = $realtime;
      clk_lane = ~clk_lane;
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    pclk_offset = 1.0 + real'(seed % 89) / 10.0;
    #(pclk_offset);
    forever begin
      #(pclk_period / 2.0);
      pclk = ~pclk;
    end
  end

  // clock alignment, unknown outputs and reset windows
  localparam int STOP_AFTER_MIN = 16;
  localparam int STOP_AFTER_MAX = 28;
  localparam int STOP_AFTER_VALID = 16;
  // The divided clocks restart 16 cycles before the 64-cycle minimum of the internal reset ends
  localparam int RESTART_AFTER_MIN = 48;
  localparam int RESTART_AFTER_RISE = 20;
  // The specification gives the reset length after the rst_n rise only roughly, so a restart is
  // taken as missing only 16 cycles after it.
  localparam int RESTART_SLACK = 16;
  // A short rst_n pulse leaves the end of the reset to the 64-cycle minimum
  localparam int SHORT_PULSE_MAX = 32;
  longint lane_cycle = 0;
  // rst_n is low from time 0, which counts as its first fall
  longint rst_fall_cycle = 0;
  longint rst_rise_cycle = -1000;
  realtime rst_fall_time = 0;
  realtime rst_rise_time = 0;
  bit datapath_ready = 0;
  bit apb_ready = 0;
  realtime cap_previous_rise = 0;
  int cap_edges = 0;
  int trg_edges = 0;

  // divided clocks, 0 for cap_clk and 1 for trg_clk
  string divided_name [2] = '{"cap_clk", "trg_clk"};
  int divided_period [2] = '{2, 4};
  realtime divided_rise_time [2] = '{0.0, 0.0};
  longint divided_rise_cycle [2] = '{0, 0};
  bit divided_stopped [2] = '{0, 0};
  bit divided_reset_pending [2] = '{0, 0};
  bit divided_late [2] = '{0, 0};
  int cap_rises_since_restart = 0;
  bit reset_from_running = 0;

  // A beat that cap_tready holds on the port can leave only through the reset, so its cap_tvalid
  // fall marks the edge at which the reset reaches the flit domain.
  bit reset_beat_held = 0;
  longint reset_valid_fall = -1;
  logic valid_before_edge = 0;
  logic ready_before_edge = 1;

  // Check the divided clocks only once the datapath reset has acted, because the generator starts
  // from an unknown state.
  bit clock_check = 0;
  bit shift_check = 0;

  // restart phase of the first short reset, -1 until then
  longint restart_offset = -1;
  int trg_restart_rise = -1;

  always @(posedge clk_lane)
    lane_cycle++;

  always @(negedge rst_n) begin
    rst_fall_cycle = lane_cycle;
    rst_fall_time = $realtime;
    reset_from_running = clock_check;
    divided_reset_pending = '{1'b1, 1'b1};
    reset_beat_held = 1;
    reset_valid_fall = -1;
  end

  always @(posedge rst_n) begin
    rst_rise_cycle = lane_cycle;
    rst_rise_time = $realtime;
  end

  function automatic bit in_datapath_reset();
    return (lane_cycle >= rst_fall_cycle + 12) && (rst_n == 1'b0 || lane_cycle < rst_rise_cycle + 40);
  endfunction

  bit before_first_beat = 1;

  function automatic logic divided_level(int k);
    return (k == 0) ? cap_clk : trg_clk;
  endfunction

  // A rst_n edge in the time step of a clk_lane edge may be taken a cycle early or late
  function automatic bit on_lane_edge(realtime t);
    real offset;
    offset = t - (period / 2.0) * $floor(t / (period / 2.0));
    return offset < 0.002 || offset > period / 2.0 - 0.002;
  endfunction

  // judge one divided clock edge against the clk_lane or test_clk edge of its time step
  function automatic void divided_edge(int k, bit rising);
    realtime now;
    realtime width;
    now = $realtime;
    width = now - divided_rise_time[k];
    if (clock_check) begin
      if (now != lane_edge_time || clk_lane !== rising)
        fail($sformatf("%s %s without a clk_lane %s edge", divided_name[k], rising ? "rose" : "fell",
                       rising ? "rising" : "falling"));
      else if (!rising && (width < period / 2.0 - 0.001 || width > period / 2.0 + 0.001))
        fail($sformatf("%s high for %0.3f ns, expected one clk_lane high phase", divided_name[k], width));
    end
    if (shift_check && (now != test_edge_time || test_clk !== rising))
      fail($sformatf("%s moved without a test_clk edge in shift mode", divided_name[k]));
    if (rising)
      divided_rise_time[k] = now;
  endfunction

  always @(posedge cap_clk) begin
    cap_previous_rise = divided_rise_time[0];
    divided_edge(0, 1'b1);
    cap_edges++;
  end

  always @(negedge cap_clk)
    divided_edge(0, 1'b0);

  always @(posedge trg_clk) begin
    divided_edge(1, 1'b1);
    trg_edges++;
  end

  always @(negedge trg_clk)
    divided_edge(1, 1'b0);

  // Start watching during a datapath reset that began from an unknown state
  function automatic void divided_watch_start();
    for (int k = 0; k < 2; k++) begin
      divided_stopped[k] = lane_cycle - divided_rise_cycle[k] > divided_period[k];
      divided_reset_pending[k] = 1;
      divided_late[k] = 0;
    end
  endfunction

  // judge the first rise after a stop
  function automatic void check_restart(int k);
    longint after_fall;
    longint low_cycles;
    after_fall = lane_cycle - rst_fall_cycle;
    low_cycles = rst_rise_cycle - rst_fall_cycle;
    if (k == 0)
      cap_rises_since_restart = 1;
    if (!divided_reset_pending[k])
      return;
    divided_reset_pending[k] = 0;
    divided_late[k] = 0;
    if (rst_n !== 1'b1 || low_cycles < 0) begin
      fail($sformatf("%s restarted while rst_n was low", divided_name[k]));
      return;
    end
    if (after_fall < RESTART_AFTER_MIN)
      fail($sformatf("%s restarted %0d clk_lane cycles after rst_n fell, expected at least %0d",
                     divided_name[k], after_fall, RESTART_AFTER_MIN));

    // Hold trg_clk to the cap_clk rise that it first took after the earlier resets
    if (k == 1) begin
      if (trg_restart_rise < 0)
        trg_restart_rise = cap_rises_since_restart;
      else if (cap_rises_since_restart != trg_restart_rise)
        fail($sformatf("trg_clk restarted on cap_clk rise %0d after the stop, expected %0d as before",
                       cap_rises_since_restart, trg_restart_rise));
      return;
    end

    // Hold cap_clk to the phase of the earlier short resets that began with the clocks running
    if (!reset_from_running || low_cycles >= SHORT_PULSE_MAX || on_lane_edge(rst_fall_time))
      return;
    if (restart_offset < 0)
      restart_offset = after_fall;
    else if (after_fall != restart_offset)
      fail($sformatf("cap_clk restarted %0d clk_lane cycles after the rst_n fall, %0d after the earlier ones",
                     after_fall, restart_offset));
  endfunction

  // judge one clk_lane cycle of both divided clocks
  function automatic void check_divided_cycle();
    bit rose [2];
    longint gap;
    longint limit;
    for (int k = 0; k < 2; k++)
      rose[k] = divided_rise_time[k] == lane_edge_time;

    // Only follow the rises until the watch starts
    if (!clock_check) begin
      for (int k = 0; k < 2; k++)
        if (rose[k])
          divided_rise_cycle[k] = lane_cycle;
      return;
    end

    if (rose[1] && !rose[0])
      fail("trg_clk rose without a cap_clk rising edge");

    // Find the edge at which the reset clears a held beat
    if (rose[0] && divided_reset_pending[0] && reset_beat_held && reset_valid_fall < 0) begin
      if (valid_before_edge !== 1'b1 || ready_before_edge !== 1'b0)
        reset_beat_held = 0;
      else if (cap_tvalid === 1'b0)
        reset_valid_fall = lane_cycle;
    end

    for (int k = 0; k < 2; k++) begin
      gap = lane_cycle - divided_rise_cycle[k];
      if (!rose[k] && divided_level(k) !== 1'b0)
        fail($sformatf("%s high without a rising edge", divided_name[k]));
      if (rose[k]) begin
        if (k == 0)
          cap_rises_since_restart++;
        if (divided_stopped[k])
          check_restart(k);
        else if (gap != divided_period[k])
          fail($sformatf("%s rose %0d clk_lane cycles after its last rise, expected %0d",
                         divided_name[k], gap, divided_period[k]));
        else if (divided_reset_pending[k] && reset_from_running && lane_cycle >= rst_fall_cycle + STOP_AFTER_MAX)
          fail($sformatf("%s still running %0d clk_lane cycles after rst_n fell",
                         divided_name[k], lane_cycle - rst_fall_cycle));
        else if (divided_reset_pending[k] && reset_valid_fall >= 0 && lane_cycle >= reset_valid_fall + STOP_AFTER_VALID)
          fail($sformatf("%s still running %0d clk_lane cycles after the reset cleared cap_tvalid",
                         divided_name[k], lane_cycle - reset_valid_fall));
        divided_rise_cycle[k] = lane_cycle;
        divided_stopped[k] = 0;
      end else if (!divided_stopped[k] && gap > divided_period[k]) begin
        divided_stopped[k] = 1;
        if (!divided_reset_pending[k])
          fail($sformatf("%s stopped outside a datapath reset", divided_name[k]));
        else if (reset_from_running && lane_cycle - 1 <= rst_fall_cycle + STOP_AFTER_MIN)
          fail($sformatf("%s stopped %0d clk_lane cycles after rst_n fell, expected at least %0d",
                         divided_name[k], lane_cycle - 1 - rst_fall_cycle, STOP_AFTER_MIN));
      end else if (divided_stopped[k] && divided_reset_pending[k] && !divided_late[k] && rst_n === 1'b1) begin
        limit = rst_rise_cycle + RESTART_AFTER_RISE;
        if (limit < rst_fall_cycle + RESTART_AFTER_MIN)
          limit = rst_fall_cycle + RESTART_AFTER_MIN;
        if (lane_cycle > limit + RESTART_SLACK) begin
          divided_late[k] = 1;
          fail($sformatf("%s did not restart after the datapath reset", divided_name[k]));
        end
      end
    end
  endfunction

  // Sample a quarter period after each clk_lane edge, when every edge of that time step has settled
  initial begin
    forever begin
      @(posedge clk_lane);
      #(period / 4.0);
      check_divided_cycle();
      @(negedge clk_lane);
      #(period / 4.0);
      for (int k = 0; k < 2; k++)
        if (clock_check && divided_level(k) !== 1'b0)
          fail($sformatf("%s high in a clk_lane low phase", divided_name[k]));
      valid_before_edge = cap_tvalid;
      ready_before_edge = cap_tready;
    end
  end

  always @(negedge clk_lane) begin
    if (datapath_ready && $isunknown({cap_tvalid, trg_rec_valid, phy_ctl_slip, phy_ctl_precode}))
      fail("datapath control output unknown");
    if (in_datapath_reset()) begin
      before_first_beat = 1;
      if (cap_tvalid)
        fail("cap_tvalid high during the datapath reset");
      if (clock_check && cap_tlast)
        fail("cap_tlast high during the datapath reset");
      if (trg_rec_valid)
        fail("trg_rec_valid high during the datapath reset");
      if (phy_ctl_slip != 0 || phy_ctl_precode != 0)
        fail("phy_ctl outputs not zero during the datapath reset");
    end else if (cap_tvalid) begin
      before_first_beat = 0;
    end else if (clock_check && before_first_beat && cap_tlast) begin
      fail("cap_tlast high after the datapath reset before the first beat");
    end
  end

  always @(negedge pclk)
    if (apb_ready && $isunknown({pready, pslverr, irq}))
      fail("APB control output unknown");

  // capture stream sink and flit scoreboard
  ready_mode_t ready_mode = READY_ALWAYS;
  int ready_count = 0;
  bit capture_enabled = 0;
  realtime last_ready_low = -1.0e9;
  int stall_length = 0;
  bit stall_pending = 0;
  int stall_next_id = -1;

  // outputs sampled half a clk_lane cycle before each cap_clk edge
  logic snap_valid;
  logic snap_last;
  logic snap_ready;
  logic [1023:0] snap_data;
  logic [63:0] snap_user;
  logic previous_valid = 0;
  logic previous_ready = 1;
  logic previous_last;
  logic [1023:0] previous_data;
  logic [63:0] previous_user;
  bit in_flit = 0;
  logic [1023:0] first_beat;
  realtime beat_launch = 0;
  bit last_beat_due = 0;

  // epoch bookkeeping, restarted by every datapath reset
  bit epoch_fresh = 1;
  int cap_next_id = 0;
  int last_seq = -1;
  int last_found = -1;
  realtime last_capture_time = 0;
  int captured_total = 0;
  int garbage_total = 0;
  int capture_drops = 0;
  bit counts_inexact = 0;
  bit garbage_allowed = 0;

  int proc_count = 0;
  int proc_id [MAX_SEQ];
  verdict_t proc_verdict [MAX_SEQ];
  logic [1:0] proc_width [MAX_SEQ];
  logic [6:0] proc_log_index [MAX_SEQ];
  bit proc_written [MAX_SEQ];
  bit proc_log_known [MAX_SEQ];

  log_mode_t log_mode = LOG_WRITTEN;
  int log_next = 0;
  int log_id [128];
  int trigger_id = -1;
  int written_after_trigger = 0;
  int trigger_log_index = -1;

  // figures
  bit measure = 0;
  real latency_max = 0;
  real interval_sum = 0;
  int interval_count = 0;

  // watched correction, for counts taken during traffic
  int watch_index = -1;
  logic [7:0] watch_magnitude = 0;
  int watch_count = 0;

  // garbled flits after a reset that lets a subset of the lanes lock first
  bit subset_watch = 0;
  string subset_name = "";
  // A relock that follows a lane move also garbles flits at the sent width. Those are left to
  // garbage_allowed, and only a narrower capture counts as the fault.
  bit subset_narrow_only = 0;
  int subset_garbled = 0;
  int subset_garbled_total = 0;

  function automatic bit ready_value();
    ready_count++;
    case (ready_mode)
      READY_RANDOM:
        return rng_below(2) == 0;
      READY_STALLS:
        return (ready_count % 96) >= 48;
      READY_ALTERNATE:
        return ready_count[0];
      READY_FIRST_BEAT:
        return !(cap_tvalid && !cap_tlast && rng_below(2) == 0);
      READY_MOSTLY:
        return rng_below(10) != 0;
      READY_NEVER:
        return 1'b0;
      default:
        return 1'b1;
    endcase
  endfunction

  // Draw cap_tready once a cap_clk cycle, at its fall, because every clk_lane fall has cap_clk low
  always @(negedge cap_clk)
    cap_tready = ready_value();

  always @(negedge clk_lane) begin
    snap_valid = cap_tvalid;
    snap_last = cap_tlast;
    snap_data = cap_tdata;
    snap_user = cap_tuser;
    snap_ready = cap_tready;
  end

  function automatic void epoch_start();
    epoch_fresh = 1;
    last_seq = -1;
    last_found = -1;
    proc_count = 0;
    capture_drops = 0;
    counts_inexact = 0;
    log_next = 0;
    for (int k = 0; k < 128; k++)
      log_id[k] = -1;
    in_flit = 0;
    last_beat_due = 0;
    previous_valid = 0;
    previous_ready = 1;
  endfunction

  function automatic bit droppable(int id);
    return (tx.sent_flags[id] & (tx.MAY_DROP | tx.MUST_DROP)) != 0 && (tx.sent_flags[id] & tx.MUST_CAPTURE) == 0;
  endfunction

  // add one processed flit to the epoch
  function automatic void add_processed(int seq, int id, verdict_t verdict, logic [1:0] width, bit written,
                                        logic [6:0] log_index, bit log_known);
    if (seq >= MAX_SEQ) begin
      counts_inexact = 1;
      return;
    end
    proc_id[seq] = id;
    proc_verdict[seq] = verdict;
    proc_width[seq] = width;
    proc_written[seq] = written;
    proc_log_index[seq] = log_index;
    proc_log_known[seq] = log_known;
    if (seq + 1 > proc_count)
      proc_count = seq + 1;
    if (watch_index >= 0 && id >= 0)
      for (int c = 0; c < 3; c++)
        if (verdict.corrected[c] && verdict.index[c] == 8'(watch_index) && verdict.magnitude[c] == watch_magnitude)
          watch_count++;
  endfunction

  // point at the nearest sent flit
  function automatic void show_difference(flit_t data, int first);
    int best;
    int best_equal;
    int equal;
    int shown;
    best = first;
    best_equal = -1;
    for (int id = (first > 8 ? first - 8 : 0); id < tx.sent_count && id < first + 24; id++) begin
      equal = 0;
      for (int i = 0; i < 256; i++)
        equal += (data[8*i +: 8] == tx.sent_fixed[id][8*i +: 8]);
      if (equal > best_equal) begin
        best = id;
        best_equal = equal;
      end
    end
    $display("    nearest sent flit %0d (next expected %0d): %0d of 256 bytes equal", best, first, best_equal);
    shown = 0;
    for (int i = 0; i < 256 && shown < 4; i++)
      if (data[8*i +: 8] != tx.sent_fixed[best][8*i +: 8]) begin
        $display("    byte %0d: got %02h, expected %02h", i, data[8*i +: 8], tx.sent_fixed[best][8*i +: 8]);
        shown++;
      end
  endfunction

  function automatic int code_lanes(logic [1:0] code);
    return (code == 3) ? 8 : (code == 2) ? 4 : (code == 1) ? 2 : 0;
  endfunction

  function automatic int expected_lanes();
    return (cap_next_id < tx.sent_count) ? code_lanes(tx.sent_width[cap_next_id]) : tx.width;
  endfunction

  // Name the first garbled flit of the run on a line of its own, and count the fault as one error.
  // The flits that the narrow decode swallowed may then be missing until the lanes rejoin.
  function automatic void subset_garble(flit_t data, int seq, logic [63:0] user);
    int expected;
    int captured;
    expected = expected_lanes();
    captured = code_lanes(user[8:7]);
    subset_garbled++;
    subset_garbled_total++;
    if (subset_garbled == 1) begin
      fail($sformatf("captured flit (sequence %0d) matches no sent flit", seq));
      if (cap_next_id < tx.sent_count)
        show_difference(data, cap_next_id);
      $display("%s: garbled flit at %0.1f ns (sequence %0d), expected width x%0d, captured at x%0d, released lanes %02h",
               subset_name, $realtime, seq, expected, captured, 8'((1 << captured) - 1));
    end
    garbage_allowed = 1;
    tx.mark_recent(tx.sent_count - cap_next_id, tx.MAY_DROP);
    tx.drop_os_left = 3;
  endfunction

  function automatic void check_flit(flit_t data, logic [63:0] user, realtime launch);
    int found;
    int first;
    int seq;
    int gap;
    int missing;
    bit garbage_ok;
    bit drops_possible;
    verdict_t expected;
    logic [6:0] log_index;
    seq = int'(user[63:32]);
    first = cap_next_id;
    found = -1;
    for (int id = first; id < tx.sent_count; id++) begin
      if (!epoch_fresh && id >= first + SEARCH_WINDOW && !garbage_allowed && !droppable(first))
        break;
      if (tx.sent_fixed[id] == data) begin
        found = id;
        break;
      end
    end
    captured_total++;
    drops_possible = ($realtime - last_ready_low) < 200.0 * period;

    // garbled flit
    if (found < 0) begin
      garbage_ok = garbage_allowed;
      for (int id = first; id < tx.sent_count && id < first + 8; id++)
        if (tx.sent_flags[id] & tx.GARBAGE)
          garbage_ok = 1;
      if (subset_watch && (!subset_narrow_only || code_lanes(user[8:7]) != expected_lanes())) begin
        subset_garble(data, seq, user);
        garbage_ok = 1;
      end
      if (!garbage_ok) begin
        fail($sformatf("captured flit (sequence %0d) matches no sent flit", seq));
        if (first < tx.sent_count)
          show_difference(data, first);
      end else if (user[0]) begin
        fail($sformatf("garbled flit (sequence %0d) passed with its CRC matching", seq));
      end
      garbage_total++;
      if (user[16]) begin
        log_next = (int'(user[15:9]) + 1) % 128;
        log_id[user[15:9]] = -1;
      end
      if (!epoch_fresh && seq != last_seq + 1 && !drops_possible)
        fail($sformatf("sequence number %0d after %0d", seq, last_seq));
      expected = '0;
      expected[6:0] = user[6:0];
      add_processed(seq, -1, expected, user[8:7], user[16], user[15:9], 1'b1);
      counts_inexact |= (seq != last_seq + 1);
      last_seq = seq;
      epoch_fresh = 0;
      return;
    end

    // flits that had to come out before this one, within the epoch
    for (int id = first; id < found && !epoch_fresh; id++)
      if (tx.sent_flags[id] & tx.MUST_CAPTURE)
        fail($sformatf("flit %0d, one of %s, did not come out (flit %0d came next)", id, tx.sent_note[id], found));

    // dropped and skipped flits
    missing = found - first;
    if (epoch_fresh) begin
      if (!tx.sent_after_os[found])
        fail($sformatf("first flit after reset (%0d) does not follow an ordered set", found));
      if (seq != 0 && !drops_possible)
        fail($sformatf("first flit after reset has sequence number %0d", seq));
      counts_inexact |= (seq != 0);
    end else begin
      gap = seq - last_seq - 1;
      if (gap < 0)
        fail($sformatf("sequence number %0d after %0d", seq, last_seq));
      else if (gap > 0 && !drops_possible)
        fail($sformatf("%0d flits processed but not captured with cap_tready high (flit %0d)", gap, found));
      else if (gap > missing)
        fail($sformatf("sequence number jumps by %0d over %0d missing flits", gap + 1, missing));
      else if (gap == missing && missing > 0) begin
        for (int id = first; id < found; id++) begin
          if (tx.sent_flags[id] & tx.GARBAGE)
            counts_inexact = 1;
          add_processed(last_seq + 1 + id - first, id, tx.sent_verdict[id], tx.sent_width[id],
                        log_mode == LOG_WRITTEN, 7'(log_next + id - first), log_mode == LOG_WRITTEN);
        end
        capture_drops += gap;
        if (log_mode == LOG_WRITTEN)
          log_next = (log_next + gap) % 128;
        else
          log_next = -1;
      end else begin
        for (int id = first; id < found; id++)
          if (!droppable(id) && gap == 0 && (tx.sent_flags[id] & tx.MUST_CAPTURE) == 0)
            fail($sformatf("flit %0d was dropped (flit %0d captured next, sequence %0d)", id, found, seq));
        if (gap > 0) begin
          counts_inexact = 1;
          capture_drops += gap;
          log_next = -1;
        end
      end
    end
    if (tx.sent_flags[found] & tx.MUST_DROP)
      fail($sformatf("flit %0d should have been dropped and was captured", found));

    // After a long stall on the last beat of a flit, the next flit waits in the buffer. A stall on a
    // first beat leaves the buffer half taken by the second beat, so the next flit may be dropped.
    if (stall_next_id >= 0) begin
      if (found != stall_next_id)
        fail($sformatf("after a long stall flit %0d followed flit %0d", found, stall_next_id - 1));
      stall_next_id = -1;
    end
    if (stall_pending) begin
      stall_pending = 0;
      stall_next_id = found + 1;
    end

    // verdict and fields
    expected = tx.sent_verdict[found];
    if (user[6:0] != expected[6:0])
      fail($sformatf("flit %0d TUSER verdict %02h, expected %02h", found, user[6:0], expected[6:0]));
    if (user[8:7] != tx.sent_width[found])
      fail($sformatf("flit %0d TUSER width %0d, expected %0d", found, user[8:7], tx.sent_width[found]));
    if (user[31:17] != 0)
      fail($sformatf("flit %0d TUSER bits 31:17 are %h", found, user[31:17]));
    log_index = user[15:9];
    if (log_mode == LOG_WRITTEN && !user[16])
      fail($sformatf("flit %0d not written to the replay log", found));
    if (log_mode == LOG_HELD && user[16])
      fail($sformatf("flit %0d written to a frozen replay log", found));
    if (user[16]) begin
      if (log_next >= 0 && int'(log_index) != log_next)
        fail($sformatf("flit %0d replay log index %0d, expected %0d", found, log_index, log_next));
      log_next = (int'(log_index) + 1) % 128;
      log_id[log_index] = found;
      if (trigger_id >= 0 && found > trigger_id)
        written_after_trigger++;
    end
    if (trigger_id == -2 && expected.uncorrectable != 0) begin
      trigger_id = found;
      trigger_log_index = user[16] ? int'(log_index) : -1;
    end
    add_processed(seq, found, expected, tx.sent_width[found], user[16], log_index, 1'b1);

    // figures
    if (measure) begin
      if (real'(launch - tx.sent_time[found]) / (2.0 * period) > latency_max)
        latency_max = real'(launch - tx.sent_time[found]) / (2.0 * period);
      if (last_found == found - 1 && !tx.sent_after_os[found]) begin
        interval_sum += real'($realtime - last_capture_time) / (2.0 * period);
        interval_count++;
      end
    end

    last_found = found;
    last_capture_time = $realtime;
    cap_next_id = found + 1;
    last_seq = seq;
    epoch_fresh = 0;
  endfunction

  always @(posedge cap_clk) begin
    if (!snap_ready) begin
      last_ready_low = $realtime;
      stall_length++;
    end else begin
      if (stall_length >= 40 && snap_valid && in_flit)
        stall_pending = 1;
      stall_length = 0;
    end
    if (capture_enabled) begin
      if (previous_valid && !previous_ready) begin
        if (!snap_valid)
          fail("cap_tvalid fell before its beat was taken");
        else if (snap_data != previous_data || snap_user != previous_user || snap_last != previous_last)
          fail("cap_tdata, cap_tuser or cap_tlast changed while cap_tready was low");
      end
      if (last_beat_due && !(snap_valid && snap_last))
        fail("last beat of a flit not valid one cycle after its first with cap_tready high");
      last_beat_due = 0;
      if (snap_valid && (!previous_valid || previous_ready))
        beat_launch = cap_previous_rise;
      if (snap_valid && snap_ready) begin
        if (!in_flit) begin
          if (snap_last)
            fail("cap_tlast high on the first beat of a flit");
          else if (snap_user != 0)
            fail($sformatf("cap_tuser %h on the first beat of a flit", snap_user));
          first_beat = snap_data;
          in_flit = !snap_last;
          last_beat_due = in_flit && (!previous_valid || previous_ready);
        end else begin
          if (!snap_last) begin
            fail("second beat of a flit without cap_tlast");
            first_beat = snap_data;
          end else begin
            in_flit = 0;
            check_flit({snap_data, first_beat}, snap_user, beat_launch);
          end
        end
      end
      previous_valid = snap_valid;
      previous_ready = snap_ready;
      previous_last = snap_last;
      previous_data = snap_data;
      previous_user = snap_user;
    end
  end

  // trigger records
  logic snap_record_valid;
  logic [63:0] snap_record;
  bit records_enabled = 0;
  bit record_half = 0;
  logic [63:0] record_summary;
  logic [63:0] pair_summary [$];
  logic [63:0] pair_position [$];
  realtime last_record_time = 0;

  always @(negedge clk_lane) begin
    snap_record_valid = trg_rec_valid;
    snap_record = trg_rec_data;
  end

  always @(posedge trg_clk) begin
    if (records_enabled) begin
      if (snap_record_valid) begin
        last_record_time = $realtime;
        if (!record_half) begin
          if (snap_record[63:62] != 2'b01)
            fail($sformatf("record %h where a summary record was expected", snap_record));
          else begin
            record_summary = snap_record;
            record_half = 1;
          end
        end else begin
          if (snap_record[63:62] != 2'b10)
            fail($sformatf("summary record not followed by its position record (%h)", snap_record));
          else begin
            pair_summary.push_back(record_summary);
            pair_position.push_back(snap_record);
          end
          record_half = 0;
        end
      end else if (record_half) begin
        fail("position record missing after its summary record");
        record_half = 0;
      end
    end
  end

  // slip requests
  int slip_count [8];
  longint slip_last [8];
  logic [7:0] slip_previous = 0;
  int slip_total = 0;
  bit slip_watch = 1;

  initial
    for (int n = 0; n < 8; n++) begin
      slip_count[n] = 0;
      slip_last[n] = -100000;
    end

  // In shift mode the slip outputs carry chain data on test_clk, so the requests are judged only
  // in functional mode, from the datapath reset that follows a shift.
  always @(negedge clk_lane) begin
    if (!slip_watch)
      slip_previous = 0;
    else for (int n = 0; n < 8; n++) begin
      if (phy_ctl_slip[n] && slip_previous[n])
        fail($sformatf("phy_ctl_slip[%0d] high for more than one cycle", n));
      if (phy_ctl_slip[n] && !slip_previous[n]) begin
        if (lane_cycle - slip_last[n] < 512)
          fail($sformatf("lane %0d slipped again after %0d cycles", n, lane_cycle - slip_last[n]));
        slip_last[n] = lane_cycle;
        slip_count[n]++;
        slip_total++;
      end
    end
    if (slip_watch)
      slip_previous = phy_ctl_slip;
  end

  // apply every datapath reset to the monitors
  always @(negedge rst_n) begin
    capture_enabled = 0;
    records_enabled = 0;
    record_half = 0;
  end

  // Restart the monitors only once the reset has surely reached the flit and log domains, because
  // a flit or record in flight may still leave the ports for a few cycles after rst_n falls.
  always @(posedge rst_n) begin
    while (lane_cycle < rst_fall_cycle + 12)
      @(posedge clk_lane);
    epoch_start();
    pair_summary.delete();
    pair_position.delete();
    capture_enabled = 1;
    records_enabled = 1;
  end

  // APB master
  bit apb_abort_on_reset = 1;

  // one bus sequencer, so that the bus waveform code exists once
  event apb_start;
  event apb_finish;
  bit request_write;
  bit request_immediate;
  logic [11:0] request_address;
  logic [31:0] request_wdata;
  logic [31:0] reply_data;
  bit reply_error;
  bit reply_aborted;

  // start of the transfer on the bus, for the irq timing check
  realtime transfer_start = 0;
  logic transfer_start_irq;
  realtime irq_first_change = -1.0;

  initial forever begin
    int waits;
    @(apb_start);
    waits = 0;
    reply_aborted = 0;
    if (!request_immediate) begin
      @(posedge pclk);
      #0.5;
    end
    psel = 1;
    transfer_start = $realtime;
    transfer_start_irq = irq;
    irq_first_change = -1.0;
    penable = 0;
    pwrite = request_write;
    paddr = request_address;
    pwdata = request_wdata;
    @(posedge pclk);
    #0.5;
    penable = 1;
    forever begin
      @(negedge pclk);
      if (!presetn && apb_abort_on_reset) begin
        reply_aborted = 1;
        break;
      end
      if (pready === 1'b1)
        break;
      waits++;
      if (waits > 3000) begin
        fail($sformatf("APB access to %03h never completed", request_address));
        reply_aborted = 1;
        break;
      end
    end
    reply_data = prdata;
    reply_error = pslverr;
    if (!reply_aborted)
      @(posedge pclk);
    #0.5;
    psel = 0;
    penable = 0;
    pwrite = 0;
    ->apb_finish;
  end

  // datapath access lengths
  localparam int ACCESS_MIN_CYCLES = 6;
  localparam int ACCESS_MAX_CYCLES = 8;
  localparam int MAP_ACCESS_MAX_CYCLES = 10;
  localparam realtime MAPPER_SETTLE_NS = 1000.0;

  int access_cycles = 0;
  bit access_timed = 0;
  int access_rst_falls = 0;
  realtime access_start = 0;
  int presetn_high_cycles = 0;
  int rst_falls = 0;
  bit dp_clear_seen = 0;
  int corrections_scanned = 0;
  realtime last_correction_built = -1.0e9;

  always @(negedge rst_n) begin
    rst_falls++;
    dp_clear_seen = 0;
  end

  // note when the transmitter builds a flit that the mapper will have to count
  always @(posedge clk_lane)
    while (corrections_scanned < tx.sent_count) begin
      if (tx.sent_verdict[corrections_scanned].corrected != 0)
        last_correction_built = $realtime;
      corrections_scanned++;
    end

  always @(posedge pclk)
    presetn_high_cycles = presetn ? presetn_high_cycles + 1 : 0;

  // Count the pclk cycles of each transfer from its setup phase to the cycle with pready high.
  // Transfers near a reset are left out, because the reset rules give them other lengths.
  always @(negedge pclk) begin
    if (psel && !penable) begin
      access_cycles = 0;
      access_timed = presetn_high_cycles > 4 && dp_clear_seen && rst_n && !test_mode;
      access_rst_falls = rst_falls;
      access_start = $realtime;
    end
    if (psel)
      access_cycles++;
    if (psel && penable && pready === 1'b1) begin
      if (paddr[11:2] == PSTATUS[11:2] && !pwrite && prdata[0] === 1'b0 && rst_n)
        dp_clear_seen = 1;
      if (access_timed && rst_falls == access_rst_falls && presetn && paddr[11:3] != 0)
        check_access_length(paddr, pwrite, pslverr, access_cycles,
                            access_start - last_correction_built > MAPPER_SETTLE_NS);
      access_timed = 0;
    end
  end

  // A map access may take longer while a bundle is applied, so its upper bound holds only when no
  // flit with a correction was built in the microsecond before the access.
  function automatic void check_access_length(logic [11:0] address, bit write, bit error, int cycles,
                                              bit mapper_idle);
    string name;
    bit map_served;
    map_served = address[11:2] == MAP_DATA_LO[11:2] && !error;
    name = "read";
    if (write)
      name = "write";
    name = $sformatf("%s of %03h", name, address);
    if (error)
      name = {name, " with PSLVERR"};
    if (map_served && mapper_idle)
      name = {name, " with no bundle in the mapper"};
    if (cycles < ACCESS_MIN_CYCLES)
      fail($sformatf("%s took %0d pclk cycles, expected at least %0d", name, cycles, ACCESS_MIN_CYCLES));
    else if (!map_served && cycles > ACCESS_MAX_CYCLES)
      fail($sformatf("%s took %0d pclk cycles, expected at most %0d", name, cycles, ACCESS_MAX_CYCLES));
    else if (map_served && mapper_idle && cycles > MAP_ACCESS_MAX_CYCLES)
      fail($sformatf("%s took %0d pclk cycles, expected at most %0d", name, cycles, MAP_ACCESS_MAX_CYCLES));
  endfunction

  // irq against writes to IRQ_STATUS and IRQ_ENABLE
  // A status event reaches irq through a clk_log register, two pclk synchronizer stages and the
  // output register, so an event window that closes this long before a write still counts.
  localparam realtime IRQ_DELAY_NS = 50.0;
  localparam realtime FLIT_EVENT_NS = 300.0;
  localparam realtime CAPTURE_EVENT_NS = 200.0;
  localparam realtime LINK_SETTLE_NS = 500.0;
  localparam int LINK_SETTLE_OS = 4;

  realtime pready_rise = 0;
  realtime irq_event_until [8] = '{default: -1.0e9};
  realtime link_change_time = -1.0e9;
  int link_change_os = -1000;
  logic [351:0] link_settings_before = '0;
  bit [7:0] lanes_off_boundary;
  int irq_flits_scanned = 0;
  realtime reset_seen = 0;

  // bench copies of IRQ_ENABLE and IRQ_STATUS, the latter as bits known set and bits maybe set
  logic [7:0] enable_model = '0;
  bit enable_known = 1;
  logic [7:0] status_set = '0;
  logic [7:0] status_maybe = '0;

  int irq_checked = 0;
  int irq_changed = 0;
  int irq_changed_at_ready = 0;
  int irq_unknown = 0;
  int irq_skipped_event = 0;
  int irq_skipped_reset = 0;
  bit [7:0] irq_phases = '0;

  function automatic void mark_event(logic [7:0] bits, realtime length);
    for (int b = 0; b < 8; b++)
      if (bits[b] && irq_event_until[b] < $realtime + length)
        irq_event_until[b] = $realtime + length;
  endfunction

  function automatic logic [7:0] events_since(realtime from);
    logic [7:0] bits;
    for (int b = 0; b < 8; b++)
      bits[b] = irq_event_until[b] >= from;
    return bits;
  endfunction

  function automatic logic [351:0] link_settings();
    logic [351:0] value;
    value = '0;
    value[0] = tx.running;
    value[8:1] = tx.lane_on;
    value[16:9] = 8'(tx.width);
    value[24:17] = 8'(tx.narrow_request);
    value[32:25] = 8'(tx.widen_request);
    value[40:33] = tx.midflit_request;
    value[48:41] = tx.illegal_request;
    value[56:49] = tx.broken_os;
    value[57] = tx.lag_request;
    value[65:58] = 8'(tx.after_os_width);
    value[73:66] = phy_ctl_precode;
    for (int n = 0; n < 8; n++)
      value[96 + 32 * n +: 32] = 32'(tx.lag[n]);
    return value;
  endfunction

  always @(irq)
    if (irq_first_change < 0)
      irq_first_change = $realtime;

  always @(posedge pready)
    pready_rise = $realtime;

  // Open a window on each status bit that an event could set, from what the bench sends.
  // Starting an idle link is left out, because nothing is counted before the link aligns. A
  // datapath reset of a running link counts as a change, because its lanes can lock at different
  // ordered sets and give a width error. So does a lane still off its word boundary.
  always @(posedge clk_lane) begin
    logic [351:0] settings;
    verdict_t verdict;
    logic [7:0] bits;

    // resets, until the internal reset and the presetn synchronizer have let go
    if (!rst_n || lane_cycle < rst_rise_cycle + 40 || lane_cycle < rst_fall_cycle + 80 || !presetn
        || presetn_high_cycles < 6 || test_mode)
      reset_seen = $realtime;
    if (!rst_n) begin
      enable_model = '0;
      enable_known = 1;
      status_set = '0;
      status_maybe = '0;
      for (int b = 0; b < 8; b++)
        irq_event_until[b] = -1.0e9;
    end

    // errored flits
    while (irq_flits_scanned < tx.sent_count) begin
      verdict = tx.sent_verdict[irq_flits_scanned];
      if (verdict[6:0] != 7'h01) begin
        bits = 8'h10;
        bits[0] = verdict.uncorrectable != 0;
        bits[1] = !verdict.crc_ok;
        bits[3] = verdict.corrected != 0;
        bits[7] = bits[0] || bits[1];
        mark_event(bits, FLIT_EVENT_NS);
      end
      irq_flits_scanned++;
    end

    // capture stalls
    if (cap_tready !== 1'b1)
      mark_event(8'h04, CAPTURE_EVENT_NS);

    // changes to a running link
    settings = link_settings();
    for (int n = 0; n < 8; n++)
      lanes_off_boundary[n] = tx.lane_on[n] && tx.lag[n] % 32 != 0;
    if ((settings != link_settings_before && link_settings_before[0] && link_settings_before[8:1] != 0)
        || (tx.running && (!rst_n || lanes_off_boundary != 0)) || garbage_allowed || tx.drop_os_left > 0
        || tx.garbage_os_left > 0) begin
      link_change_time = $realtime;
      link_change_os = tx.os_count;
    end
    link_settings_before = settings;
    if ($realtime < link_change_time + LINK_SETTLE_NS || (tx.running && tx.os_count < link_change_os + LINK_SETTLE_OS))
      mark_event(8'hFF, 0.0);

    // A write cut by presetn may or may not take effect
    if (!presetn && psel && pwrite && paddr[11:2] == IRQ_ENABLE[11:2])
      enable_known = 0;
    if (!presetn && psel && pwrite && paddr[11:2] == IRQ_STATUS[11:2])
      status_set &= ~pwdata[7:0];

    status_maybe |= events_since($realtime);
  end

  // Follow every completed transfer, and judge writes to IRQ_STATUS and IRQ_ENABLE just after the
  // edge that completes them.
  initial forever begin
    realtime start;
    realtime ready_time;
    realtime first_change;
    real phase;
    logic start_irq;
    logic [9:0] word;
    logic [7:0] value;
    logic [7:0] enable_before;
    logic [7:0] enabled;
    bit known_before;
    bit near_reset;
    bit expected;
    string name;

    @(negedge pclk);
    if (!(psel && penable && pready === 1'b1 && apb_ready))
      continue;
    if (pslverr) begin
      irq_skipped_reset += pwrite && (paddr[11:2] == IRQ_STATUS[11:2] || paddr[11:2] == IRQ_ENABLE[11:2]);
      continue;
    end
    start = transfer_start;
    start_irq = transfer_start_irq;
    ready_time = pready_rise;
    phase = start - divided_rise_time[1];
    phase -= 4.0 * period * $floor(phase / (4.0 * period));
    word = paddr[11:2];
    value = pwrite ? pwdata[7:0] : prdata[7:0];
    near_reset = reset_seen >= start - IRQ_DELAY_NS;
    enable_before = enable_model;
    known_before = enable_known;

    // update the copies
    if (word == CTRL[11:2] && pwrite && pwdata[0]) begin
      link_change_time = $realtime;
      link_change_os = tx.os_count;
    end
    if (word == IRQ_ENABLE[11:2] && pwrite) begin
      enable_model = value;
      enable_known = !near_reset;
    end
    if (word == IRQ_ENABLE[11:2] && !pwrite && !near_reset) begin
      enable_model = value;
      enable_known = 1;
    end
    if (word == IRQ_STATUS[11:2] && pwrite) begin
      status_set &= ~value;
      if (!near_reset)
        status_maybe = (status_maybe & ~value) | events_since(start);
    end
    if (word == IRQ_STATUS[11:2] && !pwrite && !near_reset) begin
      status_set = value;
      status_maybe = value | events_since(start);
    end
    if (!pwrite || (word != IRQ_STATUS[11:2] && word != IRQ_ENABLE[11:2]))
      continue;

    @(posedge pclk);
    #0.1;
    first_change = irq_first_change;
    name = $sformatf("write of %02h to %s started at %0.1f ns, %.2f ns after a trg_clk rise (pready rose at %0.1f ns)",
                     value, word == IRQ_STATUS[11:2] ? "IRQ_STATUS" : "IRQ_ENABLE", start, phase, ready_time);
    enabled = 8'hFF;
    if (known_before && enable_known)
      enabled = enable_before | enable_model;
    if (reset_seen >= start - IRQ_DELAY_NS) begin
      irq_skipped_reset++;
    end else if ((events_since(start - IRQ_DELAY_NS) & enabled) != 0) begin
      irq_skipped_event++;
    end else begin
      if (first_change >= 0 && first_change < ready_time)
        fail($sformatf("irq changed at %0.1f ns, before pready rose, in the %s", first_change, name));
      expected = (status_set & enable_model) != 0;
      if (!enable_known || (!expected && (status_maybe & enable_model) != 0)) begin
        irq_unknown++;
      end else begin
        irq_checked++;
        if (irq !== expected)
          fail($sformatf("irq is %b at the end of the %s, expected %b with IRQ_STATUS %02h and IRQ_ENABLE %02h",
                         irq, name, expected, status_set, enable_model));
        else if (expected != start_irq) begin
          irq_changed++;
          irq_changed_at_ready += first_change == ready_time;
          irq_phases[int'($floor(phase * 2.0 / period)) % 8] = 1;
        end
      end
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input bit immediate, output logic [31:0] rdata, output bit error,
                              output bit aborted);
    request_write = write;
    request_address = address;
    request_wdata = wdata;
    request_immediate = immediate;
    ->apb_start;
    @(apb_finish);
    rdata = reply_data;
    error = reply_error;
    aborted = reply_aborted;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    bit aborted;
    apb_transfer(0, address, '0, 0, data, error, aborted);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    bit aborted;
    apb_transfer(1, address, data, 0, unused, error, aborted);
  endtask

  task automatic read_ok(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_read(address, data, error);
    if (error)
      fail($sformatf("read of %03h ended with PSLVERR", address));
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    bit error;
    apb_write(address, data, error);
    if (error)
      fail($sformatf("write of %03h ended with PSLVERR", address));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                             input string name);
    logic [31:0] data;
    read_ok(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s reads %h, expected %h (mask %h)", name, data, value, mask));
  endtask

  task automatic expect_slverr(input bit write, input logic [11:0] address, input string name);
    logic [31:0] data;
    bit error;
    if (write)
      apb_write(address, 32'h0, error);
    else
      apb_read(address, data, error);
    if (!error)
      fail($sformatf("%s ended without PSLVERR", name));
  endtask

  // completion of a forked side sequence
  bit side_done = 1;

  task automatic wait_side();
    while (!side_done)
      @(posedge clk_lane);
  endtask

  task automatic wait_lane(int cycles);
    repeat (cycles) @(posedge clk_lane);
  endtask

  task automatic wait_flits(int count);
    int target;
    longint limit;
    target = captured_total + count;
    limit = lane_cycle + 64 * count + 4000;
    while (captured_total < target && lane_cycle < limit)
      @(posedge clk_lane);
    if (captured_total < target)
      fail($sformatf("capture stream stopped (%0d of %0d flits)", count - (target - captured_total), count));
  endtask

  task automatic wait_sent(int count);
    int target;
    target = tx.sent_count + count;
    while (tx.sent_count < target)
      @(posedge clk_lane);
  endtask

  task automatic wait_os(int count);
    int target;
    target = tx.os_count + count;
    while (tx.os_count < target)
      @(posedge clk_lane);
  endtask

  task automatic wait_plan_done();
    while (tx.error_plan.size() > 0 || tx.given_raw.size() > 0)
      @(posedge clk_lane);
  endtask

  // let every errored flit reach the counters, maps and records
  task automatic drain();
    tx.random_error_percent = 0;
    wait_plan_done();
    wait_flits(24);
    while ($realtime - last_record_time < 400.0 * period)
      @(posedge clk_lane);
  endtask

  task automatic wait_pstatus_clear();
    logic [31:0] data;
    bit error;
    int polls;
    polls = 0;
    do begin
      apb_read(PSTATUS, data, error);
      polls++;
    end while (data[0] && polls < 200);
    if (data[0])
      fail("PSTATUS.DP_RESET never cleared");
  endtask

  task automatic reset_all();
    epoch_start();
    capture_enabled = 0;
    records_enabled = 0;
    rst_n = 0;
    presetn = 0;
    wait_lane(30);
    clock_check = 1;
    divided_watch_start();
    repeat (5) @(posedge pclk);
    #1.3;
    presetn = 1;
    wait_lane(7);
    #0.3;
    rst_n = 1;
    datapath_ready = 1;
    apb_ready = 1;
    wait_lane(100);
  endtask

  task automatic start_link(int os_interval, int lags []);
    tx.os_interval = os_interval;
    for (int n = 0; n < 8; n++)
      tx.lag[n] = lags[n];
    tx.width = 8;
    tx.lane_on = 8'hFF;
    tx.force_os = 1;
    tx.running = 1;
  endtask

  task automatic wait_first_flit();
    longint limit;
    limit = lane_cycle + 20000;
    while (epoch_fresh && lane_cycle < limit)
      @(posedge clk_lane);
    if (epoch_fresh)
      fail("no flit captured after link start");
  endtask

  // Pause random errors during the clear, because updates that arrive during its 128 clk_log
  // cycles wait in the burst queue and would overflow it. A clear still running from the
  // datapath reset is waited out first, so that no update counts after the one started here.
  task automatic map_clear();
    logic [31:0] data;
    int polls;
    int percent;
    percent = tx.random_error_percent;
    tx.random_error_percent = 0;
    wait_flits(20);
    polls = 0;
    do begin
      read_ok(STATUS, data);
      polls++;
    end while (data[20] && polls < 100);
    wait_flits(8);
    write_ok(CTRL, 32'h2);
    polls = 0;
    do begin
      read_ok(STATUS, data);
      polls++;
    end while (data[20] && polls < 100);
    if (data[20])
      fail("map clear never finished");
    map_base_seq = proc_count;
    note($sformatf("maps cleared at flit sequence %0d", map_base_seq));
    tx.random_error_percent = percent;
  endtask

  int map_base_seq = 0;

  // predicted map counters since the last clear
  function automatic void predict_maps(ref longint unsigned counts [int], output bit exact);
    int lane;
    int position;
    int width;
    int key;
    verdict_t v;
    exact = !counts_inexact;
    for (int seq = map_base_seq; seq < proc_count; seq++) begin
      v = proc_verdict[seq];
      if (proc_id[seq] < 0) begin
        if (v.corrected != 0)
          exact = 0;
        continue;
      end
      width = (proc_width[seq] == 3) ? 8 : (proc_width[seq] == 2) ? 4 : 2;
      for (int c = 0; c < 3; c++)
        if (v.corrected[c]) begin
          lane = int'(v.index[c]) % width;
          position = (int'(v.index[c]) / width) % 32;
          key = lane * 128 + position * 4 + int'(error_class(v.magnitude[c], v.crc_ok));
          if (counts.exists(key))
            counts[key]++;
          else
            counts[key] = 1;
        end
    end
  endfunction

  // list the flits predicted to update one counter
  function automatic void show_map_updates(int key);
    verdict_t v;
    int width;
    for (int seq = 0; seq < proc_count; seq++) begin
      v = proc_verdict[seq];
      width = (proc_width[seq] == 3) ? 8 : (proc_width[seq] == 2) ? 4 : 2;
      for (int c = 0; c < 3; c++)
        if (v.corrected[c] && proc_id[seq] >= 0
            && (int'(v.index[c]) % width) * 128 + ((int'(v.index[c]) / width) % 32) * 4
               + int'(error_class(v.magnitude[c], v.crc_ok)) == key)
          $display("    update from flit sequence %0d (flit %0d, byte %0d)%s", seq, proc_id[seq], v.index[c],
                   seq < map_base_seq ? ", before the clear" : "");
    end
  endfunction

  task automatic read_map(int key, output logic [63:0] value, output bit error, input bit high);
    logic [31:0] low_word;
    logic [31:0] high_word;
    bit write_error;
    apb_write(MAP_ADDR, 32'(key), write_error);
    apb_read(MAP_DATA_LO, low_word, error);
    high_word = '0;
    if (high && !error)
      read_ok(MAP_DATA_HI, high_word);
    value = {high_word, low_word};
  endtask

  task automatic check_maps(int limit, int bundle_drops);
    longint unsigned counts [int];
    int keys [$];
    bit exact;
    logic [63:0] value;
    bit error;
    int key;
    predict_maps(counts, exact);
    if (!exact || bundle_drops != 0) begin
      note("map counters not compared: prediction is not exact");
      return;
    end
    foreach (counts[k])
      keys.push_back(k);
    keys.shuffle();
    while (keys.size() > limit)
      void'(keys.pop_back());
    for (int k = 0; k < 3; k++) begin
      key = rng_below(1024);
      if (!counts.exists(key))
        keys.push_back(key);
    end
    note($sformatf("comparing %0d map counters", keys.size()));
    foreach (keys[k]) begin
      read_map(keys[k], value, error, k % 4 == 0);
      if (error)
        fail($sformatf("map read of lane %0d position %0d class %0d ended with PSLVERR",
                       keys[k] / 128, (keys[k] / 4) % 32, keys[k] % 4));
      else if (value[31:0] != (counts.exists(keys[k]) ? 32'(counts[keys[k]]) : 32'd0)
               || (k % 4 == 0 && value[63:32] != 0))
      begin
        fail($sformatf("map lane %0d position %0d class %0d reads %0d, expected %0d",
                       keys[k] / 128, (keys[k] / 4) % 32, keys[k] % 4, value,
                       counts.exists(keys[k]) ? counts[keys[k]] : 0));
        show_map_updates(keys[k]);
      end
    end
  endtask

  // compare records with the processed flits
  function automatic int check_records();
    int previous;
    int seq;
    int errored;
    int received;
    int pair;
    verdict_t v;
    logic [63:0] summary;
    logic [63:0] position;
    previous = -1;
    received = 0;
    for (pair = 0; pair < pair_summary.size(); pair++) begin
      summary = pair_summary[pair];
      position = pair_position[pair];
      seq = int'(summary[31:0]);
      if (seq <= previous || seq >= proc_count) begin
        fail($sformatf("record for flit sequence %0d out of order or unknown", seq));
        continue;
      end
      previous = seq;
      received++;
      v = proc_verdict[seq];
      if (v[6:0] == 7'h01) begin
        fail($sformatf("record for clean flit sequence %0d", seq));
        continue;
      end
      if (summary[38:32] != v[6:0] || summary[40:39] != proc_width[seq] || summary[61:49] != 0)
        fail($sformatf("summary record %h does not match flit sequence %0d (verdict %02h width %0d)",
                       summary, seq, v[6:0], proc_width[seq]));
      if (proc_log_known[seq] && (summary[48] != proc_written[seq]
                                  || (proc_written[seq] && summary[47:41] != proc_log_index[seq])))
        fail($sformatf("summary record %h log fields, expected written %0d index %0d",
                       summary, proc_written[seq], proc_log_index[seq]));
      if (proc_id[seq] >= 0) begin
        for (int c = 0; c < 3; c++) begin
          if (v.corrected[c]) begin
            if (position[20*c +: 20] != {1'b1, 1'b0, error_class(v.magnitude[c], v.crc_ok), v.magnitude[c], v.index[c]})
              fail($sformatf("position record %h codeword %0d, expected byte %0d magnitude %02h class %0d",
                             position, c, v.index[c], v.magnitude[c], error_class(v.magnitude[c], v.crc_ok)));
          end else if (position[20*c +: 20] != 0) begin
            fail($sformatf("position record %h has fields for uncorrected codeword %0d", position, c));
          end
        end
        if (position[61:60] != 0)
          fail($sformatf("position record %h bits 61:60 not zero", position));
      end
    end
    errored = 0;
    for (seq = 0; seq < proc_count; seq++)
      if (proc_verdict[seq][6:0] != 7'h01)
        errored++;
    return errored - received;
  endfunction

  // predicted counters of the epoch
  function automatic void predict_counters(output int flits, output int clean, output int corrected,
                                           output int uncorrectable, output int crc_fail, output bit [7:0] irq_bits);
    verdict_t v;
    flits = proc_count;
    clean = 0;
    corrected = 0;
    uncorrectable = 0;
    crc_fail = 0;
    irq_bits = 0;
    for (int seq = 0; seq < proc_count; seq++) begin
      v = proc_verdict[seq];
      if (v[6:0] == 7'h01)
        clean++;
      corrected += $countones(v.corrected);
      uncorrectable += $countones(v.uncorrectable);
      if (!v.crc_ok)
        crc_fail++;
    end
    irq_bits[0] = uncorrectable > 0;
    irq_bits[1] = crc_fail > 0;
    irq_bits[2] = capture_drops > 0;
  endfunction

  task automatic read_bounded(input logic [11:0] address, input string name, input bit clean_count);
    int low;
    int high;
    int dummy;
    int value_low;
    int value_high;
    logic [31:0] data;
    bit [7:0] unused;
    predict_counters(low, value_low, dummy, dummy, dummy, unused);
    read_ok(address, data);
    predict_counters(high, value_high, dummy, dummy, dummy, unused);
    if (clean_count) begin
      low = value_low;
      high = value_high;
    end
    if (int'(data) < low || int'(data) > high + 4)
      fail($sformatf("%s reads %0d, expected %0d to %0d", name, data, low, high + 4));
  endtask

  // expectations for the final checks, set by each run
  int expect_align_min = 0;
  int expect_align_max = 0;
  int expect_width_min = 0;
  int expect_width_max = 0;
  int expect_bundle_min = 0;
  int expect_bundle_max = 0;
  bit expect_irq = 1;
  bit expect_auto_freeze = 0;
  bit expect_record_drops = 0;
  int map_reads = 0;
  int final_bundle_drops = 0;
  int final_record_drops = 0;

  // compare every counter with the scoreboard
  task automatic check_counters();
    int flits;
    int clean;
    int corrected;
    int uncorrectable;
    int crc_fail;
    int missing;
    bit [7:0] irq_bits;
    logic [31:0] data;
    logic [31:0] enable;
    predict_counters(flits, clean, corrected, uncorrectable, crc_fail, irq_bits);
    if (counts_inexact)
      note("flit counters compared with bounds only: some captured flits could not be placed");
    read_bounded(FLIT_COUNT, "FLIT_COUNT", 0);
    read_bounded(CLEAN_COUNT, "CLEAN_COUNT", 1);
    if (!counts_inexact) begin
      read_expect(CORRECTED_CW, 32'(corrected), '1, "CORRECTED_CW");
      read_expect(UNCORRECTABLE_CW, 32'(uncorrectable), '1, "UNCORRECTABLE_CW");
      read_expect(CRC_FAIL, 32'(crc_fail), '1, "CRC_FAIL");
      read_expect(CAP_DROP, 32'(capture_drops), '1, "CAP_DROP");
    end
    read_ok(BUNDLE_DROP, data);
    final_bundle_drops = int'(data);
    if (final_bundle_drops < expect_bundle_min || final_bundle_drops > expect_bundle_max)
      fail($sformatf("BUNDLE_DROP reads %0d, expected %0d to %0d", final_bundle_drops, expect_bundle_min, expect_bundle_max));
    read_ok(RECORD_DROP, data);
    final_record_drops = int'(data);
    missing = check_records();
    if (!counts_inexact && missing != final_record_drops)
      fail($sformatf("RECORD_DROP reads %0d, but %0d record pairs are missing", final_record_drops, missing));
    if (expect_record_drops && final_record_drops == 0)
      fail("no record pair dropped");
    read_ok(ALIGN_ERR, data);
    if (int'(data) < expect_align_min || int'(data) > expect_align_max)
      fail($sformatf("ALIGN_ERR reads %0d, expected %0d to %0d", data, expect_align_min, expect_align_max));
    irq_bits[5] = data != 0;
    read_ok(WIDTH_ERR, data);
    if (int'(data) < expect_width_min || int'(data) > expect_width_max)
      fail($sformatf("WIDTH_ERR reads %0d, expected %0d to %0d", data, expect_width_min, expect_width_max));
    irq_bits[6] = data != 0;
    irq_bits[3] = final_bundle_drops != 0;
    irq_bits[4] = final_record_drops != 0;
    irq_bits[7] = expect_auto_freeze;
    note($sformatf("epoch: %0d flits processed, %0d clean, %0d corrected and %0d uncorrectable codewords, %0d CRC failures, %0d capture drops, %0d record pairs, %0d record drops, %0d bundle drops",
                   flits, clean, corrected, uncorrectable, crc_fail, capture_drops, pair_summary.size(), final_record_drops, final_bundle_drops));
    if (expect_irq && !counts_inexact) begin
      read_expect(IRQ_STATUS, 32'(irq_bits), '1, "IRQ_STATUS");
      read_ok(IRQ_ENABLE, enable);
      @(negedge pclk);
      if (irq !== |(irq_bits & enable[7:0]))
        fail($sformatf("irq is %b with IRQ_STATUS %h and IRQ_ENABLE %h", irq, irq_bits, enable));
    end
  endtask

  task automatic check_link(bit [7:0] lanes, int width_code);
    read_expect(STATUS, {13'd0, 2'(width_code), 1'b1, lanes, lanes}, 32'h0007_FFFF, "STATUS");
  endtask

  // ALIGN_ERR and WIDTH_ERR at the start of a section of a run
  logic [31:0] section_align = 0;
  logic [31:0] section_width = 0;

  task automatic section_start();
    read_ok(ALIGN_ERR, section_align);
    read_ok(WIDTH_ERR, section_width);
  endtask

  task automatic section_check(string what, int align_count, int width_count);
    logic [31:0] align_now;
    logic [31:0] width_now;
    read_ok(ALIGN_ERR, align_now);
    read_ok(WIDTH_ERR, width_now);
    if (int'(align_now - section_align) != align_count)
      fail($sformatf("%s: ALIGN_ERR counted %0d, expected %0d", what, align_now - section_align, align_count));
    if (int'(width_now - section_width) != width_count)
      fail($sformatf("%s: WIDTH_ERR counted %0d, expected %0d", what, width_now - section_width, width_count));
    section_align = align_now;
    section_width = width_now;
  endtask

  // Stop every lane at a flit boundary for the given cycles. The lanes of the width return with
  // an ordered set, and the flits from it on must come out.
  task automatic pause_link(int cycles, int width, string what, int capture);
    while (!tx.sending_flit() || tx.flits_since_os < 2)
      @(posedge clk_lane);
    tx.pause_width = width;
    tx.must_capture_note = $sformatf("the first flits after %s", what);
    tx.must_capture_after_os = capture;
    tx.pause_request = cycles;
    while (!tx.pausing())
      @(posedge clk_lane);
  endtask

  // Give the lanes new delays at the end of a pause that outlasts every delay
  task automatic pause_with_lags(int width, int lag_words [], string what, int capture);
    for (int n = 0; n < 8; n++)
      tx.pause_lags[n] = 32 * lag_words[n];
    tx.pause_set_lags = 1;
    pause_link(12, width, what, capture);
  endtask

  // Restart the link at a width and new delays through a pause. The link aligns at the ordered set
  // with which the lanes return, also with lanes that a narrower link left out.
  task automatic restart_link(int width, int lag_words [], int os_interval);
    tx.os_interval = os_interval;
    pause_with_lags(width, lag_words, $sformatf("a restart at x%0d with delays %s", width, lag_text(lag_words)), 4);
    wait_os(2);
  endtask

  function automatic string lag_text(int lag_words []);
    return $sformatf("%0d %0d %0d %0d %0d %0d %0d %0d", lag_words[0], lag_words[1], lag_words[2], lag_words[3],
                     lag_words[4], lag_words[5], lag_words[6], lag_words[7]);
  endfunction

  // error kinds with a single correction
  task automatic plan_errors(error_kind_t kinds [], int each, int spacing);
    error_spec_t spec;
    for (int k = 0; k < each; k++)
      foreach (kinds[i]) begin
        spec = '{kind: kinds[i], byte_index: 0, magnitude: 8'd0};
        tx.error_plan.push_back(spec);
        for (int s = 0; s < spacing; s++)
          tx.error_plan.push_back('{kind: ERR_NONE, byte_index: 0, magnitude: 8'd0});
      end
  endtask

  task automatic plan_fixed(error_kind_t kind, int byte_index, logic [7:0] magnitude, int count, int spacing);
    for (int k = 0; k < count; k++) begin
      tx.error_plan.push_back('{kind: kind, byte_index: byte_index, magnitude: magnitude});
      for (int s = 0; s < spacing; s++)
        tx.error_plan.push_back('{kind: ERR_NONE, byte_index: 0, magnitude: 8'd0});
    end
  endtask

  task automatic finish_run();
    if (slip_total != 0 && test_name != "lock")
      fail($sformatf("%0d unexpected slip requests", slip_total));
    note($sformatf("irq timing: %0d writes to IRQ_STATUS or IRQ_ENABLE checked, %0d of them changing irq (%0d at the pready edge, %0d one edge later, started at %0d of 8 trg_clk phases); %0d skipped for events, %0d for resets, %0d with no expected value",
                   irq_checked, irq_changed, irq_changed_at_ready, irq_changed - irq_changed_at_ready,
                   $countones(irq_phases), irq_skipped_event, irq_skipped_reset, irq_unknown));
    note($sformatf("%0d flits sent, %0d captured, %0d garbled", tx.sent_count, captured_total, garbage_total));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // runs
  int zero_lags [] = '{0, 0, 0, 0, 0, 0, 0, 0};

  task automatic run_workload();
    note("workload: sustained x8 at zero skew");
    reset_all();
    start_link(32, zero_lags);
    wait_first_flit();
    wait_pstatus_clear();
    check_link(8'hFF, 3);
    measure = 1;
    wait_flits(3000);
    measure = 0;
    if (interval_count == 0) begin
      fail("no flit interval measured");
    end else begin
      $display("FIGURE flit_interval_cycles %.2f", interval_sum / interval_count);
      $display("FIGURE latency_cycles %.2f", latency_max);
      if (interval_sum / interval_count > 2.0)
        fail($sformatf("flit interval %.3f clk_flit cycles is over 2.0", interval_sum / interval_count));
      if (latency_max > 11.0)
        fail($sformatf("latency %.2f clk_flit cycles is over 11", latency_max));
    end
  endtask

  task automatic run_errors();
    int lags [] = '{0, 32, 64, 0, 32, 0, 64, 32};
    error_kind_t all_kinds [] = '{ERR_BIT, ERR_PAIR, ERR_OTHER, ERR_UNCORR_EQUAL, ERR_UNCORR_FAR,
                                  ERR_MISCORRECT, ERR_CRC_ONLY, ERR_CLASS3, ERR_THREE_CW};
    error_kind_t narrow_kinds [] = '{ERR_BIT, ERR_PAIR, ERR_OTHER, ERR_THREE_CW, ERR_CLASS3};
    note("errors: every error class at x8, x4 and x2");
    reset_all();
    start_link(16, lags);
    wait_first_flit();
    wait_pstatus_clear();
    write_ok(IRQ_ENABLE, 32'hFF);
    map_clear();

    note("errors at x8");
    plan_errors(all_kinds, 3, 1);
    wait_plan_done();
    wait_flits(8);

    note("errors at x4");
    tx.narrow_request = 4;
    plan_errors(narrow_kinds, 2, 1);
    wait_plan_done();
    wait_flits(6);

    note("errors at x2");
    tx.narrow_request = 2;
    plan_errors(narrow_kinds, 2, 1);
    wait_plan_done();
    wait_flits(4);

    note("back to x8");
    tx.widen_request = 8;
    while (tx.width != 8)
      @(posedge clk_lane);
    wait_flits(20);
    check_link(8'hFF, 3);
    map_reads = 40;
  endtask

  task automatic after_errors();
    note("clear IRQ_STATUS");
    write_ok(IRQ_STATUS, 32'hFF);
    read_expect(IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after clearing");
    @(negedge pclk);
    if (irq !== 1'b0)
      fail("irq still high after IRQ_STATUS was cleared");
  endtask

  task automatic run_width();
    int lags [] = '{64, 0, 96, 32, 0, 64, 32 * DEPTH, 32 * (DEPTH - 1)};
    logic [31:0] align_before;
    logic [31:0] align_after;
    logic [31:0] width_before;
    logic [31:0] width_after;
    error_kind_t kinds [] = '{ERR_BIT, ERR_PAIR, ERR_OTHER, ERR_CLASS3};
    note("width: L0p changes under skew");
    reset_all();
    start_link(16, lags);
    wait_first_flit();
    wait_pstatus_clear();
    tx.random_kinds = kinds;
    tx.random_error_percent = 10;
    wait_flits(30);

    note("x8 to x4");
    tx.narrow_request = 4;
    wait_sent(30);
    check_link(8'h0F, 2);
    note("x4 to x2");
    tx.narrow_request = 2;
    wait_sent(20);
    check_link(8'h03, 1);

    note("x2 to x8, lane 4 returns 4 ns later and the others 1 to 3 ns");
    tx.lag[2] = 64;
    tx.lag[3] = 96;
    tx.lag[4] = 128;
    tx.lag[5] = 0;
    tx.lag[6] = 32 * (DEPTH - 3);
    tx.lag[7] = 32 * DEPTH;
    tx.widen_request = 8;
    while (tx.width != 8)
      @(posedge clk_lane);
    wait_flits(30);
    check_link(8'hFF, 3);

    // Narrow only after the stop has reached a flit, because an ordered set already being sent
    // would otherwise take the x4 width first and the stop would land in a legal x4 flit.
    note("lanes 4 to 7 stop inside a flit");
    tx.midflit_request = 8'hF0;
    while (tx.midflit_request != 0)
      @(posedge clk_lane);
    tx.after_os_width = 4;
    wait_sent(20);
    check_link(8'h0F, 2);
    tx.lag[4] = 32;
    tx.lag[5] = 0;
    tx.lag[6] = 96;
    tx.lag[7] = 32;
    tx.widen_request = 8;
    while (tx.width != 8)
      @(posedge clk_lane);
    wait_flits(20);

    note("lanes 6 and 7 stop at a flit boundary");
    tx.illegal_request = 8'hC0;
    while (tx.illegal_request != 0)
      @(posedge clk_lane);
    tx.after_os_width = 4;
    while (tx.width != 4)
      @(posedge clk_lane);
    wait_sent(12);
    tx.widen_request = 8;
    while (tx.width != 8)
      @(posedge clk_lane);
    wait_flits(20);
    check_link(8'hFF, 3);

    note("every lane stops at a flit boundary");
    wait_flits(20);
    read_ok(ALIGN_ERR, align_before);
    read_ok(WIDTH_ERR, width_before);
    open_drop_window();
    tx.illegal_request = 8'hFF;
    while (tx.lane_on != 8'h00)
      @(posedge clk_lane);
    wait_lane(200);
    read_expect(STATUS, 32'h0, 32'h0007_FFFF, "STATUS with every lane stopped");
    read_ok(ALIGN_ERR, align_after);
    read_ok(WIDTH_ERR, width_after);
    note($sformatf("%0d alignment and %0d width errors counted as the lanes stopped",
                   align_after - align_before, width_after - width_before));
    if (align_before != 0)
      fail($sformatf("ALIGN_ERR reads %0d before the lanes stopped, expected 0", align_before));
    if (align_after - align_before != 0)
      fail($sformatf("%0d alignment errors counted when every lane stopped", align_after - align_before));
    if (width_after - width_before > 1)
      fail($sformatf("%0d width errors counted when every lane stopped", width_after - width_before));

    note("lanes return with ordered sets");
    tx.illegal_active = 0;
    tx.lane_on = 8'hFF;
    wait_os(3);
    tx.drop_os_left = 2;
    garbage_allowed = 0;
    wait_os(2);
    wait_flits(40);
    check_link(8'hFF, 3);

    section_start();
    boundary_stops(4, '{0, 0, 1, DEPTH, 0, 0, 0, 0}, "with lane 2 one word and lane 3 four words late");
    boundary_stops(8, '{0, 1, 0, 0, 0, 0, DEPTH, 0}, "with lane 6 four words late");
    boundary_stops(2, '{0, DEPTH, 0, 0, 0, 0, 0, 0}, "with lane 1 four words late");
    boundary_stops(4, zero_lags, "without skew");
    boundary_stops(2, zero_lags, "without skew");

    widen_after_start(4, '{3, 3, 3, DEPTH, 1, 0, 0, 1});
    widen_after_start(4, '{DEPTH, DEPTH, 2, 3, 0, 0, 1, 0});
    widen_after_start(2, '{3, DEPTH, 1, 0, 0, 2, 1, 0});

    note("widenings at the least ordered-set spacing");
    restart_link(8, '{DEPTH, DEPTH, DEPTH, DEPTH, DEPTH, DEPTH, DEPTH, DEPTH}, 16);
    section_check("x8 restart with every lane four words late", 0, 1);
    for (int skew = -DEPTH; skew <= DEPTH; skew++) begin
      widen_at_spacing(4, skew, 0, 1);
      widen_at_spacing(4, skew, DEPTH + 6, 1);
      widen_at_spacing(4, skew, DEPTH + 7, 1);
      widen_at_spacing(4, skew, DEPTH + 8, 1);
      widen_at_spacing(4, skew, DEPTH + 9 + rng_below(20), 1);
    end

    // widen before an ordered set drains the fill of lanes that stopped late
    for (int early = DEPTH - 1; early <= DEPTH; early++) begin
      widen_at_spacing(4, DEPTH, DEPTH + 8, 1);
      widen_at_spacing(4, -early, DEPTH + 6, 0);
      widen_at_spacing(4, DEPTH, DEPTH + 8, 1);
      widen_at_spacing(4, -early, DEPTH + 7, 0);
      widen_at_spacing(4, DEPTH, DEPTH + 8, 1);
      widen_at_spacing(4, -early, DEPTH + 9 + rng_below(20), 0);
    end

    // x2 to x4 with the returning lanes late
    widen_at_spacing(2, DEPTH, DEPTH + 6, 1, 4);

    for (int skew = -DEPTH; skew <= DEPTH; skew += DEPTH) begin
      widen_at_spacing(2, skew, 0, 1);
      widen_at_spacing(2, skew, DEPTH + 6, 1);
      widen_at_spacing(2, skew, DEPTH + 7, 1);
    end
    widen_at_spacing(2, -DEPTH, DEPTH + 6, 0);
    widen_at_spacing(2, DEPTH, DEPTH + 8, 1);
    widen_at_spacing(2, 1 - DEPTH, DEPTH + 9 + rng_below(20), 0);

    relock_while_widening(4, 8);
    relock_while_widening(2, 8);
    relock_while_widening(2, 4);
    tx.widen_request = 8;
    while (tx.width != 8)
      @(posedge clk_lane);
    wait_flits(8);
    check_link(8'hFF, 3);
    section_check("x4 to x8", 0, 0);

    note("every lane stops and the lanes return at their own width or a wider one");
    for (int n = 0; n < 8; n++)
      stop_lags[n] = rng_below(2);
    restart_link(8, stop_lags, 16);
    wait_flits(8);
    section_check($sformatf("an x8 restart with delays %s", lag_text(stop_lags)), 0, 1);
    stop_and_return(8, 8, 8 + rng_below(93));
    stop_and_return(4, 4, 8 + rng_below(93));
    stop_and_return(2, 2, 8 + rng_below(93));
    stop_and_return(2, 4, 8 + rng_below(93));
    stop_and_return(4, 8, 8);
    stop_and_return(2, 8, 100);
    stop_and_return(2, 4, 1 + rng_below(5));
    stop_and_return(4, 8, 1 + rng_below(5));
    stop_and_return(2, 8, 1 + rng_below(5));
    stop_and_return(2, 8, 8 + rng_below(93));
    stop_and_return(4, 8, 8 + rng_below(93));

    note("widenings before an ordered set has passed at the narrower width");
    widen_before_drain(4, 8, 3, 7, DEPTH + 6);
    widen_before_drain(4, 8, 3, 4 + rng_below(4), DEPTH + 7);
    widen_before_drain(4, 8, 3, 4 + rng_below(4), DEPTH + 8 + rng_below(33));
    widen_before_drain(4, 8, 3, 7, 40);
    widen_before_drain(2, 4, 3, 7, DEPTH + 6);
    widen_before_drain(2, 4, 4, 2 + rng_below(6), DEPTH + 6);
    widen_before_drain(2, 4, 3, 2 + rng_below(6), DEPTH + 8 + rng_below(33));
    widen_before_drain(2, 4, 4, 7, 40);
    widen_before_drain(2, 8, 4, 2 + rng_below(6), DEPTH + 7);

    note("widenings whose returning lanes lock on the link's own ordered set");
    widen_on_link_set(4, 8, 3, 7, 2 + rng_below(4));
    widen_on_link_set(4, 8, 4, 7, 2 + rng_below(4));
    widen_on_link_set(4, 8, 3, 4 + rng_below(4), 2);
    widen_on_link_set(2, 4, 3, 7, 1);
    widen_on_link_set(2, 4, 4, 2 + rng_below(6), 2);
    widen_on_link_set(4, 8, 0, 4 + rng_below(4), 1, DEPTH);
    widen_on_link_set(4, 8, 4, 4 + rng_below(4), 1, 0);
    widen_on_link_set(2, 4, 0, 2 + rng_below(6), 1, DEPTH);
    widen_on_link_set(2, 4, 2, 2 + rng_below(6), 2, 4);

    expect_align_min = int'(align_after - align_before);
    expect_align_max = int'(align_after - align_before);
    expect_width_min = 2 + int'(width_after - width_before) + 5 * 7 + 3 + 1 + 12 + 9 + 9;
    expect_width_max = expect_width_min;
    expect_irq = 0;
  endtask

  function automatic bit [7:0] width_lanes(int width);
    return 8'((1 << width) - 1);
  endfunction

  function automatic int width_code_of(int width);
    return (width == 8) ? 3 : (width == 4) ? 2 : 1;
  endfunction

  // Every lane stops at a flit boundary for 1 to 5 cycles and the lanes return with an ordered
  // set. Each stop counts one width error, and the flits from the returning ordered set must come
  // out, whatever fill the FIFOs held.
  task automatic boundary_stops(int width, int lag_words [], string what);
    int cycles;
    string stop;
    note($sformatf("every lane of an x%0d link stops at flit boundaries, %s (delays %s)", width, what,
                   lag_text(lag_words)));
    restart_link(width, lag_words, 8 + rng_below(20));
    wait_flits(8);
    section_check($sformatf("an x%0d start with delays %s", width, lag_text(lag_words)), 0, 1);
    for (int k = 0; k < 6; k++) begin
      cycles = (k < 5) ? k + 1 : 2 + rng_below(2);
      tx.os_interval = 8 + rng_below(20);
      wait_flits(1 + rng_below(6));
      stop = $sformatf("a %0d-cycle stop of every lane at x%0d %s", cycles, width, what);
      pause_link(cycles, width, stop, 2);
      wait_os(1);
      wait_flits(4);
      section_check(stop, 0, 1);
    end
    wait_flits(4);
    check_link(width_lanes(width), width_code_of(width));
  endtask

  // Start at x4 or x2 with the upper lanes idle, run 6 to 25 flits with no ordered set after the
  // start, then widen to x8 with the returning lanes up to four words early. The narrow flits from
  // the start and the x8 flits from the widening ordered set must come out.
  task automatic widen_after_start(int width, int lag_words []);
    int flits;
    int spacing;
    string what;
    tx.os_interval = 64;
    pause_with_lags(width, lag_words, $sformatf("an x%0d start with delays %s", width, lag_text(lag_words)), 4);
    wait_os(1);
    tx.must_capture_note = $sformatf("the x8 flits from the widening ordered set soon after an x%0d start", width);
    tx.must_capture_after_os = 12;
    flits = 4 + rng_below(12);
    while (tx.flits_since_os < flits)
      @(posedge clk_lane);
    spacing = 12 + rng_below(49);
    what = $sformatf("x%0d start with delays %s, widening to x8 after %0d flits with the returning lanes' ordered set %0d cycles ahead",
                     width, lag_text(lag_words), tx.flits_since_os, spacing);
    note(what);
    tx.rejoin_width = 8;
    tx.rejoin_spacing = spacing;
    tx.rejoin_lanes = ~width_lanes(width);
    while (tx.width != 8)
      @(posedge clk_lane);
    wait_flits(16);
    check_link(8'hFF, 3);
    section_check(what, 0, 1);
  endtask

  // Narrow to the width, give the stopped lanes the admitted lanes' delay plus the skew, and widen
  // to x8, or to_width, with the returning lanes' one ordered set the spacing ahead of the widening
  // one, or, at spacing 0, on the same flit boundary as the admitted lanes' ordered set before it.
  // Without the drain no ordered set passes at the narrower width before the returning lanes' one.
  task automatic widen_at_spacing(int width, int skew, int spacing, bit drain, int to_width = 8);
    string what;
    int os_before;
    tx.os_interval = drain ? 4 : 64;
    tx.narrow_request = width;
    while (tx.width != width)
      @(posedge clk_lane);
    wait_lane(16);
    for (int n = width; n < 8; n++)
      tx.lag[n] = 32 * (DEPTH + skew);

    // Let two ordered sets drain the fill that the wider link left
    if (drain) begin
      wait_os(2);
      tx.os_interval = 16;
    end
    what = $sformatf("x%0d to x%0d%s with the returning lanes %0d words %s and their ordered set ", width,
                     to_width, drain ? "" : " before any narrow ordered set", skew < 0 ? -skew : skew,
                     skew < 0 ? "early" : "late");
    if (spacing == 0)
      what = {what, "on the admitted lanes' one"};
    else
      what = {what, $sformatf("%0d cycles ahead", spacing)};
    note(what);
    tx.must_capture_note = $sformatf("the x%0d flits from the widening ordered set, %s", to_width, what);
    if (spacing == 0) begin
      tx.os_interval = 1;
      tx.widen_request = to_width;
      while (!tx.widen_started)
        @(posedge clk_lane);
      os_before = tx.os_count;
      while (tx.os_count == os_before)
        @(posedge clk_lane);
      tx.must_capture_after_os = 4;
    end else begin
      while (!tx.sending_flit() || tx.flits_since_os < 2)
        @(posedge clk_lane);
      tx.must_capture_after_os = 4;
      tx.rejoin_width = to_width;
      tx.rejoin_spacing = spacing;
      tx.rejoin_lanes = width_lanes(to_width) & ~width_lanes(width);
    end
    while (tx.width != to_width)
      @(posedge clk_lane);

    // Wait for a later ordered set, so that every flit of the case has come out or been missed
    tx.os_interval = 4;
    wait_os(1);
    wait_flits(4);
    section_check(what, 0, 0);
  endtask

  // delays after the last stop
  int stop_lags [] = new[8];

  // Stop every lane of an x(width) link at a flit boundary and bring the lanes of the new width
  // back with an ordered set, at delays of 0 or 1 word after a stop of 8 cycles or more. The link
  // must align at that ordered set, also with lanes that the narrower link left out, and every
  // flit up to beyond the next ordered set must come out at the width sent.
  task automatic stop_and_return(int width, int to_width, int cycles);
    string what;
    if (tx.width < width)
      fail($sformatf("stop case at x%0d follows an x%0d link", width, tx.width));
    if (tx.width > width) begin
      tx.narrow_request = width;
      while (tx.width != width)
        @(posedge clk_lane);
    end
    tx.os_interval = 16 + rng_below(41);
    wait_flits(20 + rng_below(21));
    if (cycles >= 8) begin
      for (int n = 0; n < 8; n++) begin
        stop_lags[n] = rng_below(2);
        tx.pause_lags[n] = 32 * stop_lags[n];
      end
      tx.pause_set_lags = 1;
    end
    what = $sformatf("a %0d-cycle stop of every lane at x%0d, returning at x%0d with delays %s", cycles, width,
                     to_width, lag_text(stop_lags));
    note(what);
    pause_link(cycles, to_width, what, tx.os_interval + 4);
    wait_os(2);
    wait_flits(6);
    check_link(width_lanes(to_width), width_code_of(to_width));
    section_check(what, 0, 1);
  endtask

  // Narrow from x8 while one stopped lane is DESKEW_DEPTH behind the others, so that the admitted
  // lanes keep that lag as fill, and widen before an ordered set passes at the narrower width. The
  // returning lanes come back at delay 0, the lead ahead of the admitted lanes, with their one
  // ordered set the spacing ahead of the widening one. Every flit must come out, at the new width
  // from the widening ordered set.
  task automatic widen_before_drain(int width, int to_width, int lead, int late_lane, int spacing);
    int lag_words [] = new[8];
    string what;
    for (int n = 0; n < 8; n++)
      lag_words[n] = lead;
    lag_words[late_lane] = lead + DEPTH;
    restart_link(8, lag_words, 16);
    tx.os_interval = 64;
    wait_flits(8);
    section_check($sformatf("an x8 restart with delays %s", lag_text(lag_words)), 0, 1);

    // Return the lanes at delay 0 once the late lane's last x8 word has passed
    tx.narrow_request = width;
    while (tx.width != width)
      @(posedge clk_lane);
    wait_lane(lead + DEPTH + 2);
    for (int n = width; n < to_width; n++)
      tx.lag[n] = 0;
    what = $sformatf("x8 to x%0d with lane %0d late, and back to x%0d with lanes %0d to %0d %0d words early and their ordered set %0d cycles ahead",
                     width, late_lane, to_width, width, to_width - 1, lead, spacing);
    note(what);
    tx.must_capture_note = $sformatf("the x%0d flits from the widening ordered set, %s", to_width, what);
    tx.must_capture_after_os = 12;
    tx.rejoin_width = to_width;
    tx.rejoin_spacing = spacing;
    tx.rejoin_lanes = width_lanes(to_width) & ~width_lanes(width);
    while (tx.width != to_width)
      @(posedge clk_lane);
    tx.os_interval = 8;
    wait_os(1);
    wait_flits(8);
    check_link(width_lanes(to_width), width_code_of(to_width));
    section_check(what, 0, 0);
  endtask

  // Narrow from x8 with one stopped lane DESKEW_DEPTH behind the others and send 2 to 4 narrow
  // flits. The returning lanes then turn on at delay return_words, early or late against the
  // admitted lanes at the lead, with the link's own ordered set. They lock there but must not join
  // until the widening ordered set, the given number of narrow flits later. Every flit must come
  // out, the narrow ones between the two ordered sets at the narrower width.
  task automatic widen_on_link_set(int width, int to_width, int lead, int late_lane, int flits, int return_words = 0);
    int lag_words [] = new[8];
    int narrow_flits;
    int spacing;
    string offset_text;
    string what;

    // A delay above the lead shows the lanes' history again, which holds only stopped words while
    // the lanes have been off for longer than that delay.
    if (return_words > lead + DEPTH + 2)
      fail($sformatf("returning lanes at %0d words would show words sent before the narrowing", return_words));

    for (int n = 0; n < 8; n++)
      lag_words[n] = lead;
    lag_words[late_lane] = lead + DEPTH;
    restart_link(8, lag_words, 16);
    tx.os_interval = 64;
    wait_flits(8);
    section_check($sformatf("an x8 restart with delays %s", lag_text(lag_words)), 0, 1);

    // Narrow at a flit boundary, with the link's ordered set after the narrow flits
    narrow_flits = 2 + rng_below(3);
    spacing = 2 + flits * 32 / width;
    offset_text = "in step";
    if (lead > return_words)
      offset_text = $sformatf("%0d words early", lead - return_words);
    if (return_words > lead)
      offset_text = $sformatf("%0d words late", return_words - lead);
    what = $sformatf("x8 to x%0d with lane %0d late, lanes %0d to %0d back %s on the link's ordered set after %0d x%0d flits, and the widening to x%0d %0d cycles later",
                     width, late_lane, width, to_width - 1, offset_text, narrow_flits, width, to_width, spacing);
    note(what);
    tx.narrow_request = width;
    while (tx.width != width)
      @(posedge clk_lane);
    tx.os_interval = tx.flits_since_os + narrow_flits;
    tx.must_capture_note = $sformatf("the x%0d flits between the returning lanes' ordered set and the widening one, %s",
                                     width, what);
    tx.must_capture_after_os = flits;
    tx.join_width = to_width;

    // Return the lanes at their delay once the late lane's last x8 word has passed
    wait_lane(lead + DEPTH + 2);
    for (int n = width; n < to_width; n++)
      tx.lag[n] = 32 * return_words;
    while (!tx.widen_started)
      @(posedge clk_lane);
    tx.os_interval = flits;
    tx.mark_recent(narrow_flits, tx.MUST_CAPTURE);
    for (int id = tx.sent_count - narrow_flits; id < tx.sent_count; id++)
      tx.sent_note[id] = $sformatf("the x%0d flits before the returning lanes' ordered set, %s", width, what);

    // Flag the wider flits once the returning lanes' ordered set has ended
    while (!tx.sending_flit())
      @(posedge clk_lane);
    tx.must_capture_note = $sformatf("the x%0d flits from the widening ordered set, %s", to_width, what);
    tx.must_capture_after_os = 4;
    while (tx.width != to_width)
      @(posedge clk_lane);
    tx.os_interval = 8;
    wait_os(1);
    wait_flits(8);
    check_link(width_lanes(to_width), width_code_of(to_width));
    section_check(what, 0, 0);
  endtask

  // The upper lanes turn on for a widening and CTRL.RELOCK is written before their ordered set,
  // which lies on the link's next flit boundary with narrow flits after it. The link must not
  // align before the ordered set that starts the wider flits.
  task automatic relock_while_widening(int width, int to_width);
    note($sformatf("lanes turn on for a widening from x%0d to x%0d, and CTRL.RELOCK", width, to_width));
    if (tx.width != width) begin
      tx.narrow_request = width;
      while (tx.width != width)
        @(posedge clk_lane);
    end
    tx.os_interval = 30;
    wait_os(1);
    tx.widen_request = to_width;
    while (!tx.widen_started)
      @(posedge clk_lane);
    tx.mark_recent(8, tx.MAY_DROP);
    tx.drop_os_left = 2;
    subset_name = $sformatf("width, CTRL.RELOCK during a widening from x%0d to x%0d", width, to_width);
    subset_watch = 1;
    subset_garbled = 0;
    write_ok(CTRL, 32'h1);
    if (tx.widen_os != 0)
      fail("CTRL.RELOCK written after the returning lanes' ordered set, so the case was not run");
    wait_os(1);
    tx.must_capture_note = $sformatf("the x%0d flits after CTRL.RELOCK during a widening from x%0d", to_width, width);
    tx.must_capture_after_os = 3;
    while (tx.width != to_width)
      @(posedge clk_lane);
    wait_flits(12);
    subset_watch = 0;
    garbage_allowed = 0;
    check_link(width_lanes(to_width), width_code_of(to_width));
    section_check(subset_name, 0, 0);
  endtask

  // per-lane delays with one lane early at zero and one at the full depth
  int skew_lags [] = new[8];

  function automatic void skew_config(int early);
    int late;
    late = (early + 1 + rng_below(7)) % 8;
    for (int n = 0; n < 8; n++)
      skew_lags[n] = 32 * (1 + rng_below(DEPTH));
    skew_lags[early] = 0;
    skew_lags[late] = 32 * DEPTH;
  endfunction

  task automatic change_skew();
    int changes;
    changes = tx.lag_changes;
    for (int n = 0; n < 8; n++)
      tx.lag_target[n] = skew_lags[n];
    tx.lag_request = 1;
    while (tx.lag_changes == changes)
      @(posedge clk_lane);
  endtask

  task automatic run_skew();
    logic [31:0] align_before;
    logic [31:0] align_after;
    error_kind_t kinds [] = '{ERR_BIT, ERR_OTHER, ERR_UNCORR_EQUAL};
    note($sformatf("skew: %0d clk_lane cycles with each lane early in turn", DEPTH));
    reset_all();
    skew_config(0);
    start_over_skewed();

    // Restart from a datapath reset at a legal skew
    @(posedge trg_clk);
    #(0.3 * period);
    rst_n = 0;
    for (int n = 0; n < 8; n++)
      tx.lag[n] = skew_lags[n];
    #(4 * period);
    rst_n = 1;
    garbage_allowed = 0;
    while (lane_cycle < rst_fall_cycle + 40)
      @(posedge clk_lane);
    wait_first_flit();
    wait_pstatus_clear();
    tx.random_kinds = kinds;
    tx.random_error_percent = 5;
    wait_flits(30);
    read_expect(ALIGN_ERR, 32'd0, '1, "ALIGN_ERR after lock");
    align_before = 0;
    for (int early = 1; early < 8; early++) begin
      skew_config(early);
      note($sformatf("lane %0d early, delays %0d %0d %0d %0d %0d %0d %0d %0d", early,
                     skew_lags[0] / 32, skew_lags[1] / 32, skew_lags[2] / 32, skew_lags[3] / 32,
                     skew_lags[4] / 32, skew_lags[5] / 32, skew_lags[6] / 32, skew_lags[7] / 32));
      change_skew();
      wait_os(2);
      wait_flits(16);
      read_ok(ALIGN_ERR, align_after);
      if (align_after <= align_before)
        fail("skew change without an alignment error");
      align_before = align_after;
    end

    note("one lane slips by a word");
    for (int n = 0; n < 8; n++)
      if (skew_lags[n] < 32 * DEPTH) begin
        skew_lags[n] += 32;
        break;
      end
    change_skew();
    wait_os(2);
    wait_flits(16);
    read_ok(ALIGN_ERR, align_after);
    if (align_after <= align_before)
      fail("word slip without an alignment error");
    align_before = align_after;

    note($sformatf("skew of %0d cycles", DEPTH + 1));
    for (int n = 0; n < 8; n++)
      skew_lags[n] = 32 * rng_below(DEPTH);
    skew_lags[2] = 0;
    skew_lags[5] = 32 * (DEPTH + 1);
    change_skew();
    tx.garbage_os_left = 1000;
    tx.drop_os_left = 1000;
    wait_os(4);
    read_ok(ALIGN_ERR, align_after);
    if (align_after <= align_before)
      fail($sformatf("skew of %0d cycles without an alignment error", DEPTH + 1));

    note("back to a legal skew");
    skew_lags[5] = 32 * DEPTH;
    change_skew();
    wait_os(2);
    wait_flits(8);
    read_ok(ALIGN_ERR, align_before);
    wait_flits(30);
    read_ok(ALIGN_ERR, align_after);
    if (align_after != align_before)
      fail($sformatf("ALIGN_ERR moved from %0d to %0d with a legal skew", align_before, align_after));
    check_link(8'hFF, 3);

    section_start();
    word_gains(8, '{3, 6, 1, 7});
    tx.narrow_request = 4;
    wait_flits(6);
    section_check("x8 to x4", 0, 0);
    word_gains(4, '{5, 15, 1, 11});
    tx.narrow_request = 2;
    wait_flits(6);
    section_check("x4 to x2", 0, 0);
    word_gains(2, '{15, 7, 1, 9});
    tx.widen_request = 8;
    while (tx.width != 8)
      @(posedge clk_lane);
    wait_flits(10);
    check_link(8'hFF, 3);
    section_check("x2 to x8", 0, 0);

    note("word gains and losses beside a full FIFO");
    slip_beside_full(8, '{2, 2, 1, 1, 2, 0, 4, 4}, 7, -DEPTH);
    for (int k = 0; k < 8; k++)
      slip_beside_full(8, '{0, 0, 0, 0, 0, 0, 0, 0}, -1, 0);
    slip_beside_full(4, '{1, 0, DEPTH, 2, 0, 0, 0, 0}, 3, -2);
    slip_beside_full(4, '{DEPTH, 3, 0, DEPTH, 0, 0, 0, 0}, 1, 1);

    expect_align_min = int'(align_after) + 11;
    expect_align_max = expect_align_min;
    expect_width_max = 1000;
    expect_irq = 0;
  endtask

  // Start the link with more skew than the FIFOs absorb. The link must stay unaligned, with no
  // flit out and nothing counted. Flits that come out all the same are counted here alone.
  task automatic start_over_skewed();
    int lags [4][8] = '{
      '{0, 0, 0, 0, DEPTH + 1, DEPTH + 1, DEPTH + 1, DEPTH + 1},
      '{0, 0, 0, 0, DEPTH + 2, DEPTH + 2, DEPTH + 2, DEPTH + 2},
      '{0, 0, DEPTH + 1, DEPTH + 1, DEPTH + 1, DEPTH + 1, DEPTH + 1, DEPTH + 1},
      '{DEPTH + 2, DEPTH + 2, DEPTH + 2, DEPTH + 2, 0, 0, 0, 0}
    };
    logic [31:0] data;
    garbage_allowed = 1;
    start_link(12, zero_lags);
    for (int k = 0; k < 4; k++) begin
      for (int n = 0; n < 8; n++)
        tx.lag[n] = 32 * lags[k][n];
      note($sformatf("link start with delays %s", lag_text(lags[k])));
      wait_os(6);
      if (captured_total != 0)
        fail($sformatf("%0d flits captured with delays %s, more skew than the FIFOs absorb", captured_total,
                       lag_text(lags[k])));
      read_ok(STATUS, data);
      if (data[16])
        fail($sformatf("STATUS %h shows the link aligned with delays %s", data, lag_text(lags[k])));
      read_expect(FLIT_COUNT, 32'd0, '1, $sformatf("FLIT_COUNT with delays %s", lag_text(lags[k])));
      read_expect(ALIGN_ERR, 32'd0, '1, $sformatf("ALIGN_ERR with delays %s", lag_text(lags[k])));
      read_expect(WIDTH_ERR, 32'd0, '1, $sformatf("WIDTH_ERR with delays %s", lag_text(lags[k])));
    end
  endtask

  // Every lane of the link gains some words between two ordered sets and loses them again between
  // the next two, so that each time the next ordered set is read inside a flit. The flits from that
  // ordered set on must come out as sent. The change comes three flits after an ordered set, so
  // that no lane repeats or skips an ordered-set word.
  task automatic word_gains(int width, int gains []);
    string what;
    int change;
    tx.lag_flit = 3;
    foreach (gains[k])
      for (int sign = 1; sign >= -1; sign -= 2) begin
        change = sign * gains[k];
        tx.os_interval = 5 + rng_below(4);
        what = $sformatf("%s of %0d words on every lane at x%0d", sign > 0 ? "a gain" : "a loss", gains[k], width);
        note($sformatf("every lane %s %0d words at x%0d", sign > 0 ? "gains" : "loses", gains[k], width));
        for (int n = 0; n < 8; n++)
          skew_lags[n] = tx.lag[n] + (n < width ? 32 * change : 0);
        change_skew();
        tx.drop_os_left = 1;
        tx.must_capture_note = $sformatf("the flits from the ordered set after %s", what);
        tx.must_capture_after_os = 3;
        wait_os(2);
        wait_flits(6);
        section_check(what, 0, 0);
      end
    tx.lag_flit = 2;
  endtask

  // Start the link with one lane DESKEW_DEPTH ahead of two late lanes, so that its FIFO is full,
  // and give another lane a word gain or loss between two ordered sets. The next ordered set is
  // exactly one alignment error, and the flits from the ordered set after it must come out. A
  // lane below 0 draws the delays, the lane and the change.
  task automatic slip_beside_full(int width, int lag_words [], int lane, int change);
    int order [] = new[8];
    int swap;
    int pick;
    string what;
    if (lane < 0) begin
      // draw an early lane and two late ones
      for (int n = 0; n < width; n++)
        order[n] = n;
      for (int n = width - 1; n > 0; n--) begin
        pick = rng_below(n + 1);
        swap = order[n];
        order[n] = order[pick];
        order[pick] = swap;
      end
      for (int n = 0; n < 8; n++)
        lag_words[n] = (n < width) ? rng_below(DEPTH + 1) : 0;
      lag_words[order[0]] = 0;
      lag_words[order[1]] = DEPTH;
      lag_words[order[2]] = DEPTH;
      lane = order[1 + rng_below(width - 1)];
      do begin
        change = rng_below(DEPTH + 1) - lag_words[lane];
      end while (change == 0);
    end
    what = $sformatf("lane %0d %s %0d words at x%0d with delays %s", lane, change < 0 ? "loses" : "gains",
                     change < 0 ? -change : change, width, lag_text(lag_words));
    restart_link(width, lag_words, 6 + rng_below(6));
    wait_flits(8);
    section_check($sformatf("an x%0d restart with delays %s", width, lag_text(lag_words)), 0, 1);
    note(what);
    for (int n = 0; n < 8; n++)
      skew_lags[n] = 32 * lag_words[n];
    skew_lags[lane] += 32 * change;
    change_skew();
    wait_os(1);
    tx.must_capture_note = $sformatf("the flits from the second ordered set after %s", what);
    tx.must_capture_after_os = 8;
    wait_os(2);
    wait_flits(6);
    section_check(what, 1, 0);
  endtask

  task automatic run_backpressure();
    int lags [] = '{32, 0, 0, 64, 32, 0, 32, 0};
    error_kind_t kinds [] = '{ERR_BIT, ERR_PAIR, ERR_OTHER, ERR_UNCORR_EQUAL, ERR_CLASS3};
    ready_mode_t modes [] = '{READY_RANDOM, READY_STALLS, READY_ALTERNATE, READY_FIRST_BEAT, READY_MOSTLY};
    note("backpressure: tready patterns");
    reset_all();
    start_link(16, lags);
    wait_first_flit();
    wait_pstatus_clear();
    map_clear();
    tx.random_kinds = kinds;
    tx.random_error_percent = 20;
    foreach (modes[m]) begin
      note($sformatf("tready pattern %s", modes[m].name()));
      ready_mode = modes[m];
      wait_sent(80);
      ready_mode = READY_ALWAYS;
      wait_sent(6);
    end
    if (capture_drops == 0)
      fail("no flit dropped at the capture port");
    map_reads = 24;
  endtask

  task automatic run_apb();
    logic [31:0] data;
    logic [63:0] value;
    bit error;
    int low;
    int high;
    int lags [] = '{0, 32, 0, 32, 0, 32, 0, 32};
    int key1;
    int key2;
    int key3;
    int count;
    int previous;
    int index;
    int word_index;
    logic [11:0] unmapped [] = '{12'h008, 12'h00C, 12'h028, 12'h02C, 12'h05C, 12'h064, 12'h078, 12'h100, 12'hFFC};
    note("apb: registers and their reset values");
    reset_all();
    wait_pstatus_clear();
    read_expect(ID, ID_VALUE, '1, "ID");
    read_expect(12'h003, ID_VALUE, '1, "ID with paddr[1:0] set");
    read_expect(PSTATUS, 32'h0, '1, "PSTATUS");
    read_expect(CTRL, 32'h0, '1, "CTRL");
    read_expect(PRECODE, 32'h0, '1, "PRECODE");
    read_expect(LOG_CTRL, 32'h0, '1, "LOG_CTRL");
    read_expect(STATUS, 32'h0, 32'hFFEF_FFFF, "STATUS");
    read_expect(IRQ_STATUS, 32'h0, '1, "IRQ_STATUS");
    read_expect(IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE");
    for (logic [11:0] address = FLIT_COUNT; address <= WIDTH_ERR; address += 4)
      read_expect(address, 32'h0, '1, $sformatf("counter %03h", address));
    read_expect(LOG_STATUS, 32'h0, '1, "LOG_STATUS");
    read_expect(MAP_ADDR, 32'h0, '1, "MAP_ADDR");
    read_expect(MAP_DATA_HI, 32'h0, '1, "MAP_DATA_HI");
    read_expect(LOG_ADDR, 32'h0, '1, "LOG_ADDR");
    expect_slverr(0, LOG_DATA, "LOG_DATA read while the log runs");

    note("apb: writable fields");
    write_ok(PRECODE, 32'hFFFF_FFA5);
    read_expect(PRECODE, 32'hA5, '1, "PRECODE");
    wait_lane(20);
    if (phy_ctl_precode !== 8'hA5)
      fail($sformatf("phy_ctl_precode is %h after PRECODE was written with A5", phy_ctl_precode));
    write_ok(PRECODE, 32'h0);
    wait_lane(20);
    if (phy_ctl_precode !== 8'h00)
      fail("phy_ctl_precode did not return to zero");
    write_ok(IRQ_ENABLE, 32'hFFFF_FFFF);
    read_expect(IRQ_ENABLE, 32'hFF, '1, "IRQ_ENABLE");
    write_ok(MAP_ADDR, 32'hFFFF_FFFF);
    read_expect(MAP_ADDR, 32'h3FF, '1, "MAP_ADDR");
    write_ok(LOG_ADDR, 32'hFFFF_FFFF);
    read_expect(LOG_ADDR, 32'h1FFF, '1, "LOG_ADDR");
    write_ok(LOG_ADDR, 32'h0);
    write_ok(LOG_CTRL, 32'hFFFF_FFFF);
    read_expect(LOG_CTRL, 32'h3, '1, "LOG_CTRL");
    write_ok(LOG_CTRL, 32'h0);
    write_ok(CTRL, 32'hFFFF_FFFC);
    read_expect(CTRL, 32'h0, '1, "CTRL");

    note("apb: read-only registers ignore writes");
    write_ok(ID, 32'h0);
    read_expect(ID, ID_VALUE, '1, "ID after a write");
    write_ok(STATUS, 32'hFFFF_FFFF);
    read_expect(STATUS, 32'h0, 32'hFFEF_FFFF, "STATUS after a write");
    write_ok(FLIT_COUNT, 32'h1234);
    read_expect(FLIT_COUNT, 32'h0, '1, "FLIT_COUNT after a write");
    write_ok(LOG_STATUS, 32'hFFFF_FFFF);
    read_expect(LOG_STATUS, 32'h0, '1, "LOG_STATUS after a write");

    note("apb: unmapped addresses");
    foreach (unmapped[k]) begin
      expect_slverr(0, unmapped[k], $sformatf("read of unmapped %03h", unmapped[k]));
      expect_slverr(1, unmapped[k], $sformatf("write of unmapped %03h", unmapped[k]));
    end

    note("apb: link up");
    start_link(16, lags);
    wait_first_flit();
    wait_flits(8);
    check_link(8'hFF, 3);

    note("apb: map access during a clear");
    write_ok(CTRL, 32'h2);
    apb_read(MAP_DATA_LO, data, error);
    if (!error)
      fail("MAP_DATA_LO read during a map clear ended without PSLVERR");
    read_ok(STATUS, data);
    do
      read_ok(STATUS, data);
    while (data[20]);
    map_base_seq = proc_count;

    // lane 2 position 5 class 1, updated on every flit
    note("apb: one counter updated in consecutive cycles");
    key2 = 2 * 128 + 5 * 4 + 1;
    plan_fixed(ERR_FIXED, 42, 8'h0C, 100, 0);
    wait_plan_done();
    wait_flits(10);
    read_map(key2, value, error, 1);
    if (error || value != 64'd100)
      fail($sformatf("counter after 100 back-to-back updates reads %0d (PSLVERR %0d)", value, error));

    // lane 1 position 3 class 0, read and cleared during updates
    note("apb: counter reads and a clear during updates");
    key1 = 1 * 128 + 3 * 4 + 0;
    watch_index = 25;
    watch_magnitude = 8'h10;
    watch_count = 0;
    plan_fixed(ERR_FIXED, 25, 8'h10, 200, 0);
    wait_sent(20);
    apb_write(MAP_ADDR, 32'(key1), error);
    previous = 0;
    for (int k = 0; k < 4; k++) begin
      low = watch_count;
      apb_read(MAP_DATA_LO, data, error);
      high = watch_count;
      if (error || int'(data) < low - 8 || int'(data) > high + 2 || int'(data) < previous)
        fail($sformatf("counter read during updates gave %0d, expected %0d to %0d and not below %0d",
                       data, low - 8, high + 2, previous));
      previous = int'(data);
    end
    low = watch_count;
    apb_write(MAP_DATA_LO, 32'h0, error);
    high = watch_count;
    if (error)
      fail("counter clear ended with PSLVERR");
    wait_plan_done();
    wait_flits(10);
    count = watch_count;
    read_map(key1, value, error, 1);
    if (error || int'(value) < count - high - 2 || int'(value) > count - low + 8)
      fail($sformatf("counter cleared during updates reads %0d, expected %0d to %0d",
                     value, count - high - 2, count - low + 8));
    watch_index = -1;

    // lane 3 position 7 class 2, sparse updates across a map clear
    note("apb: MAP_CLEAR while updates arrive");
    key3 = 3 * 128 + 7 * 4 + 2;
    watch_index = 59;
    watch_magnitude = 8'h5A;
    watch_count = 0;
    plan_fixed(ERR_FIXED, 59, 8'h5A, 24, 9);
    wait_sent(60);
    low = watch_count;
    write_ok(CTRL, 32'h2);
    high = watch_count;
    wait_plan_done();
    wait_flits(10);
    do
      read_ok(STATUS, data);
    while (data[20]);
    count = watch_count;
    read_map(key3, value, error, 1);
    if (error || int'(value) < count - high - 2 || int'(value) > count - low + 8)
      fail($sformatf("counter updated across MAP_CLEAR reads %0d, expected %0d to %0d",
                     value, count - high - 2, count - low + 8));
    read_map(key1, value, error, 1);
    if (error || value != 0)
      fail($sformatf("counter reads %0d after MAP_CLEAR", value));
    read_map(key2, value, error, 0);
    if (error || value != 0)
      fail($sformatf("counter reads %0d after MAP_CLEAR", value));
    watch_index = -1;
    map_base_seq = proc_count;

    note("apb: manual freeze of the replay log");
    wait_flits(130);
    expect_slverr(0, LOG_DATA, "LOG_DATA read while the log runs");
    log_mode = LOG_EITHER;
    write_ok(LOG_CTRL, 32'h1);
    wait_flits(10);
    log_mode = LOG_HELD;
    wait_flits(4);
    read_expect(STATUS, 32'h0008_0000, 32'h0008_0000, "STATUS.19 while frozen");
    read_expect(LOG_STATUS, {8'd0, 8'd128, 1'b0, 7'd0, 1'b0, 7'(log_next)}, 32'h00FF_007F, "LOG_STATUS while frozen");
    for (int k = 0; k < 5; k++) begin
      index = (log_next + 127 - (k == 4 ? 127 : k * 7)) % 128;
      word_index = rng_below(64);
      write_ok(LOG_ADDR, {19'd0, 7'(index), 6'(word_index)});
      read_ok(LOG_DATA, data);
      if (log_id[index] >= 0 && data != tx.sent_raw[log_id[index]][32*word_index +: 32])
        fail($sformatf("LOG_DATA index %0d word %0d reads %h, expected %h", index, word_index, data,
                       tx.sent_raw[log_id[index]][32*word_index +: 32]));
    end
    log_mode = LOG_EITHER;
    write_ok(LOG_CTRL, 32'h0);
    wait_flits(10);
    log_mode = LOG_WRITTEN;
    wait_flits(10);

    note("apb: automatic freeze");
    write_ok(LOG_CTRL, 32'h2);
    log_mode = LOG_EITHER;
    trigger_id = -2;
    written_after_trigger = 0;
    plan_fixed(ERR_NONE, 0, 8'h0, 1, 4);
    plan_errors('{ERR_UNCORR_EQUAL}, 1, 0);
    wait_plan_done();
    wait_flits(20);
    if (trigger_id < 0)
      fail("uncorrectable flit for the automatic freeze not captured");
    if (written_after_trigger > 4)
      fail($sformatf("%0d flits written after the one that froze the log", written_after_trigger));
    read_expect(STATUS, 32'h0008_0000, 32'h0008_0000, "STATUS.19 after an automatic freeze");
    read_ok(LOG_STATUS, data);
    if (!data[15] || (trigger_log_index >= 0 && int'(data[14:8]) != trigger_log_index))
      fail($sformatf("LOG_STATUS %h, expected the trigger index %0d", data, trigger_log_index));
    read_expect(IRQ_STATUS, 32'h80, 32'h80, "IRQ_STATUS.7");
    if (trigger_log_index >= 0) begin
      write_ok(LOG_ADDR, {19'd0, 7'(trigger_log_index), 6'd0});
      read_ok(LOG_DATA, data);
      if (data != tx.sent_raw[trigger_id][31:0])
        fail($sformatf("LOG_DATA of the trigger flit reads %h, expected %h", data, tx.sent_raw[trigger_id][31:0]));
    end
    trigger_id = -1;
    write_ok(LOG_CTRL, 32'h6);
    read_expect(LOG_CTRL, 32'h2, '1, "LOG_CTRL after RELEASE");
    wait_flits(10);
    log_mode = LOG_WRITTEN;
    log_next = -1;
    wait_flits(10);
    write_ok(LOG_CTRL, 32'h0);
    read_expect(STATUS, 32'h0, 32'h0008_0000, "STATUS.19 after release");

    note("apb: interrupt enables");
    write_ok(IRQ_ENABLE, 32'h0);
    wait_lane(100);
    if (irq !== 1'b0)
      fail("irq high with IRQ_ENABLE zero");
    write_ok(IRQ_ENABLE, 32'h80);
    wait_lane(100);
    if (irq !== 1'b1)
      fail("irq low with IRQ_STATUS.7 set and enabled");
    write_ok(IRQ_STATUS, 32'h80);
    wait_lane(100);
    if (irq !== 1'b0)
      fail("irq high after IRQ_STATUS.7 was cleared");
    read_expect(IRQ_STATUS, 32'h0, 32'h80, "IRQ_STATUS.7 after clearing");
    write_ok(IRQ_STATUS, 32'hFF);
    read_expect(IRQ_STATUS, 32'h0, 32'hE3, "IRQ_STATUS after clearing");
    irq_write_timing();

    note("apb: flits cut in their second half on a full replay log");
    read_expect(LOG_STATUS, 32'h0080_0000, 32'h00FF_0000, "LOG_STATUS flits held before the cuts");
    log_cut(8, 8'h20, 0);
    log_cut(8, 8'hFF, 0);
    log_cut(8, 8'h40, 1);
    tx.narrow_request = 4;
    wait_flits(8);
    log_cut(4, 8'h04, 0);
    log_cut(4, 8'h0F, 0);
    log_cut(4, 8'h08, 1);
    tx.narrow_request = 2;
    wait_flits(8);
    log_cut(2, 8'h02, 0);
    log_cut(2, 8'h03, 0);
    log_cut(2, 8'h01, 1);
    tx.widen_request = 8;
    while (tx.width != 8)
      @(posedge clk_lane);
    wait_flits(10);
    check_link(8'hFF, 3);

    expect_align_min = 3;
    expect_align_max = 3;
    expect_width_min = 6;
    expect_width_max = 6;
    expect_irq = 0;
    expect_record_drops = 1;
  endtask

  // Cut a flit in its second half on a full replay log: stop lanes and hold the link down, or put
  // an ordered set on one lane for an alignment error. Then freeze the log and read back the entry
  // at the index that the cut flit would have taken, which must still hold the flit written there
  // last.
  task automatic log_cut(int width, bit [7:0] lanes, bit align_error);
    int words;
    int cut_word;
    int index;
    int id;
    int polls;
    int word_index;
    string what;
    logic [31:0] data;
    logic [31:0] expected_word;
    words = 32 / width;
    cut_word = words / 2 + rng_below(words / 2);
    if (align_error)
      what = $sformatf("an alignment error at lane word %0d of %0d at x%0d (an ordered set on lane %0d)", cut_word,
                       words, width, $clog2(lanes));
    else
      what = $sformatf("lanes %02h stopping at lane word %0d of %0d at x%0d", lanes, cut_word, words, width);
    note($sformatf("apb: %s", what));
    section_start();
    log_mode = LOG_WRITTEN;
    if (align_error) begin
      tx.os_interval = 64;
      wait_os(1);
      tx.inject_word = cut_word;
      tx.inject_request = lanes;
      while (tx.inject_request != 0)
        @(posedge clk_lane);
    end else begin
      tx.midflit_word = cut_word;
      tx.midflit_pause = 600;
      tx.midflit_request = lanes;
      while (tx.midflit_request != 0)
        @(posedge clk_lane);
      tx.midflit_word = 1;
      tx.drop_os_left = 2;
    end

    // Let every whole flit before the cut reach the capture port
    wait_lane(60);
    index = log_next;
    id = (index >= 0) ? log_id[index] : -1;
    log_mode = LOG_EITHER;
    write_ok(LOG_CTRL, 32'h1);
    polls = 0;
    do begin
      read_ok(STATUS, data);
      polls++;
    end while (!data[19] && polls < 20);
    log_mode = LOG_HELD;
    read_ok(LOG_STATUS, data);
    if (index < 0 || id < 0) begin
      fail($sformatf("replay log index of the flit after %s not known, so the log was not compared", what));
    end else if (int'(data[6:0]) != index) begin
      fail($sformatf("LOG_STATUS next index %0d after %s, expected %0d with no flit written since", data[6:0],
                     what, index));
    end else begin
      if (data[23:16] != 8'd128)
        fail($sformatf("LOG_STATUS flits held %0d after %s, expected 128", data[23:16], what));

      // Compare the first and last words of each half and one between
      for (int k = 0; k < 6; k++) begin
        word_index = 32 * (k / 3) + ((k % 3 == 0) ? 0 : (k % 3 == 1) ? 31 : 1 + rng_below(30));
        write_ok(LOG_ADDR, {19'd0, 7'(index), 6'(word_index)});
        read_ok(LOG_DATA, data);
        expected_word = tx.sent_raw[id][32*word_index +: 32];
        if (data != expected_word)
          fail($sformatf("replay log index %0d half %0d word %0d reads %h after %s, expected %h from flit %0d",
                         index, word_index / 32, word_index % 32, data, what, expected_word, id));
      end
    end
    log_mode = LOG_EITHER;
    write_ok(LOG_CTRL, 32'h0);
    tx.os_interval = 16;
    wait_os(2);
    wait_flits(6);
    log_mode = LOG_WRITTEN;
    section_check(what, align_error ? 1 : 0, align_error ? 0 : 1);
  endtask

  // Vary the gap before each write, so that the pclk edges meet trg_clk at every phase
  task automatic irq_write_timing();
    logic [31:0] data;
    logic [7:0] clear [] = '{8'h01, 8'hFF, 8'h03, 8'h81};
    note("apb: irq against IRQ_ENABLE writes");
    plan_errors('{ERR_UNCORR_EQUAL}, 1, 0);
    wait_plan_done();
    wait_flits(120);
    read_ok(IRQ_STATUS, data);
    if (!data[0])
      fail($sformatf("IRQ_STATUS reads %h after an uncorrectable flit", data));
    for (int k = 0; k < 64; k++) begin
      wait_lane((k * 17) % 43);
      if (k % 2 == 0)
        write_ok(IRQ_ENABLE, 32'(8'h01 | 8'(k * 37)));
      else
        write_ok(IRQ_ENABLE, 32'(8'(k * 37) & ~data[7:0]));
    end

    note("apb: irq against IRQ_STATUS writes");
    write_ok(IRQ_ENABLE, 32'h01);
    for (int k = 0; k < 16; k++) begin
      plan_errors('{ERR_UNCORR_EQUAL}, 1, 0);
      wait_plan_done();
      wait_flits(120);
      wait_lane((k * 29) % 41);
      write_ok(IRQ_STATUS, 32'(clear[k % clear.size()]));
    end
  endtask

  task automatic run_overflow();
    int lags [] = '{0, 0, 32, 32, 0, 0, 32, 32};
    logic [63:0] value;
    bit error;
    note("overflow: error bursts against the burst and record queues");
    reset_all();
    start_link(32, lags);
    wait_first_flit();
    wait_pstatus_clear();
    write_ok(IRQ_ENABLE, 32'h18);
    map_clear();

    note("16 flits with three corrections on lane 0");
    plan_fixed(ERR_LANE_TRIPLE, 0, 8'h01, 16, 0);
    wait_plan_done();
    wait_flits(40);
    read_expect(BUNDLE_DROP, 32'd0, '1, "BUNDLE_DROP after a burst of 16");
    for (int position = 0; position < 3; position++) begin
      read_map(position * 4, value, error, 1);
      if (error || value != 16)
        fail($sformatf("lane 0 position %0d reads %0d after a burst of 16", position, value));
    end

    note("200 flits with one correction each");
    plan_fixed(ERR_FIXED, 25, 8'h0C, 200, 0);
    wait_plan_done();
    wait_flits(40);
    read_expect(BUNDLE_DROP, 32'd0, '1, "BUNDLE_DROP after single corrections");
    read_map(1 * 128 + 3 * 4 + 1, value, error, 1);
    if (error || value != 200)
      fail($sformatf("lane 1 position 3 reads %0d after 200 single corrections", value));

    map_access_under_load();
    flits_without_correction();

    note("120 flits with three corrections on lane 0");
    plan_fixed(ERR_LANE_TRIPLE, 0, 8'h01, 120, 0);
    wait_plan_done();
    expect_bundle_min = early_bundle_drops + 1;
    expect_bundle_max = early_bundle_drops + 120;
    expect_record_drops = 1;
  endtask

  // Lane n, position 10, class 1 counts 2 + 3n, so that neighbouring lanes differ.
  function automatic int lane_marker_count(int lane);
    return 2 + 3 * lane;
  endfunction

  task automatic read_lane_markers(bit [7:0] cleared, bit reverse);
    logic [63:0] value;
    bit error;
    int lane;
    int expected;
    for (int k = 0; k < 8; k++) begin
      lane = reverse ? 7 - k : k;
      expected = cleared[lane] ? 0 : lane_marker_count(lane);
      read_map(lane * 128 + 10 * 4 + 1, value, error, k % 2);
      if (error || value != 64'(expected))
        fail($sformatf("lane %0d position 10 class 1 reads %0d (PSLVERR %0d), expected %0d",
                       lane, value, error, expected));
    end
  endtask

  // Bundles of three corrections on one lane, one every four flits, keep the mapper busy
  // while the APB reads and clears counters that the bundles do not touch.
  task automatic map_access_under_load();
    int triples [8][2];
    int lane;
    int start;
    int expected;
    logic [63:0] value;
    bit error;
    note("map counters that differ on neighbouring lanes");
    for (lane = 0; lane < 8; lane++)
      plan_fixed(ERR_FIXED, 80 + lane, 8'h0C, lane_marker_count(lane), 0);
    wait_plan_done();
    wait_flits(20);
    read_lane_markers(8'h00, 0);

    note("map reads and clears while bundles of three corrections arrive");
    for (lane = 0; lane < 8; lane++) begin
      triples[lane][0] = 0;
      triples[lane][1] = 0;
    end
    for (int k = 0; k < 320; k++) begin
      lane = k % 8;
      start = (k / 8) % 2;
      plan_fixed(ERR_LANE_TRIPLE, lane + 8 * start, 8'h5A, 1, 3);
      triples[lane][start]++;
    end
    wait_flits(8);
    read_lane_markers(8'h00, 1);
    for (lane = 1; lane < 8; lane += 2) begin
      write_ok(MAP_ADDR, 32'(lane * 128 + 10 * 4 + 1));
      write_ok(MAP_DATA_LO, 32'h0);
    end
    read_lane_markers(8'hAA, 0);
    read_lane_markers(8'hAA, 1);
    wait_plan_done();
    wait_flits(20);
    read_expect(BUNDLE_DROP, 32'd0, '1, "BUNDLE_DROP after bundles spaced four flits apart");

    // Triples from position 0 and from position 1 overlap at positions 1 and 2.
    for (lane = 0; lane < 8; lane++)
      for (int position = 0; position < 4; position++) begin
        expected = (position < 3 ? triples[lane][0] : 0) + (position > 0 ? triples[lane][1] : 0);
        read_map(lane * 128 + position * 4 + 2, value, error, position == 0);
        if (error || value != 64'(expected))
          fail($sformatf("lane %0d position %0d class 2 reads %0d after the triples, expected %0d",
                         lane, position, value, expected));
      end
  endtask

  // Flits with only uncorrectable codewords or only a CRC failure arrive while the burst
  // queue is full, and must not count in BUNDLE_DROP.
  int early_bundle_drops = 0;

  task automatic flits_without_correction();
    logic [31:0] drops;
    logic [63:0] value;
    bit error;
    int sent;
    error_kind_t kinds [] = '{ERR_UNCORR_EQUAL, ERR_CRC_ONLY};
    note("flits without a correction at a full burst queue");
    plan_fixed(ERR_LANE_TRIPLE, 6, 8'h01, 30, 0);
    sent = 30;
    for (int k = 0; k < 24; k++) begin
      tx.error_plan.push_back('{kind: kinds[k % 2], byte_index: 0, magnitude: 8'd0});
      plan_fixed(ERR_LANE_TRIPLE, 6, 8'h01, 1, 0);
      sent++;
    end
    wait_plan_done();
    wait_flits(60);
    read_ok(BUNDLE_DROP, drops);
    read_map(6 * 128, value, error, 1);
    note($sformatf("%0d of %0d bundles taken, %0d dropped", value, sent, drops));
    if (drops == 0)
      fail("burst queue never full during the triples on lane 6");
    if (error || 64'(drops) != 64'(sent) - value)
      fail($sformatf("BUNDLE_DROP reads %0d with %0d of %0d bundles taken on lane 6", drops, value, sent));
    early_bundle_drops = int'(drops);
  endtask

  task automatic after_overflow();
    int accepted;
    logic [63:0] value;
    bit error;
    accepted = 120 - (final_bundle_drops - early_bundle_drops);
    note($sformatf("burst of 120: %0d bundles taken, %0d dropped", accepted, final_bundle_drops - early_bundle_drops));
    if (accepted < 16 + 120 / 3 - 8 || accepted > 16 + 120 / 3 + 8)
      fail($sformatf("%0d of 120 bundles taken, expected about %0d", accepted, 16 + 120 / 3));
    for (int position = 0; position < 3; position++) begin
      read_map(position * 4, value, error, 1);
      if (error || value != 16 + accepted)
        fail($sformatf("lane 0 position %0d reads %0d, expected %0d", position, value, 16 + accepted));
    end
    if (irq !== 1'b1)
      fail("irq low after bundle and record drops");
  endtask

  // rst_n alone at its minimum length, from a chosen clk_lane cycle of trg_clk
  task automatic pulse_rst_n(int phase, int cycles);
    @(posedge trg_clk);
    repeat (phase) @(posedge clk_lane);
    #(0.3 * period);
    rst_n = 0;
    #(cycles * period);
    rst_n = 1;
  endtask

  task automatic check_after_datapath_reset();
    logic [31:0] data;
    bit error;
    bit aborted;
    apb_transfer(0, STATUS, '0, 1, data, error, aborted);
    if (!error)
      fail("access in the first pclk cycle after rst_n ended without PSLVERR");
    wait_pstatus_clear();
    read_expect(PRECODE, 32'h0, '1, "PRECODE after rst_n");
    read_expect(IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE after rst_n");
    wait_first_flit();
    read_expect(ID, ID_VALUE, '1, "ID after rst_n");
    wait_flits(8);
    read_expect(ALIGN_ERR, 32'd0, '1, "ALIGN_ERR after rst_n in mid-traffic");
    read_expect(WIDTH_ERR, 32'd0, '1, "WIDTH_ERR after rst_n in mid-traffic");
  endtask

  // shift mode, with the forwarded clocks taken from test_clk
  task automatic check_shift_clocks();
    int cap_before;
    int trg_before;
    int mismatches;
    note("shift: cap_clk and trg_clk follow test_clk");
    clock_check = 0;
    capture_enabled = 0;
    records_enabled = 0;
    slip_watch = 0;

    // Switch modes on a falling clk_lane edge, because a scan_en change at a rising edge races
    // that edge in a zero-delay netlist and shifts the chains once on clk_lane.
    @(negedge clk_lane);
    test_mode = 1;
    scan_en = 1;
    wait_lane(10);
    cap_before = cap_edges;
    trg_before = trg_edges;
    mismatches = 0;
    shift_check = 1;
    for (int k = 0; k < 20; k++) begin
      #4.5;
      test_edge_time = $realtime;
      test_clk = 1;
      #0.5;
      mismatches += (cap_clk !== 1'b1) + (trg_clk !== 1'b1);
      #4.5;
      test_edge_time = $realtime;
      test_clk = 0;
      #0.5;
      mismatches += (cap_clk !== 1'b0) + (trg_clk !== 1'b0);
    end
    if (mismatches != 0)
      fail($sformatf("cap_clk or trg_clk differed from test_clk at %0d of 40 samples in shift mode", mismatches));
    if (cap_edges - cap_before != 20 || trg_edges - trg_before != 20)
      fail($sformatf("%0d cap_clk and %0d trg_clk rising edges for 20 test_clk cycles",
                     cap_edges - cap_before, trg_edges - trg_before));

    note("shift: test_clk stopped");
    cap_before = cap_edges;
    trg_before = trg_edges;
    wait_lane(100);
    if (cap_edges != cap_before || trg_edges != trg_before || cap_clk !== 1'b0 || trg_clk !== 1'b0)
      fail("cap_clk or trg_clk moved in shift mode with test_clk stopped");

    note("shift: back to functional mode");
    shift_check = 0;
    @(negedge clk_lane);
    test_mode = 0;
    scan_en = 0;
    @(posedge clk_lane);
    reset_all();
    slip_watch = 1;
  endtask

  // rst_n swept across one waiting read, then a write and reads that must be served normally
  int refused = 0;

  task automatic reset_during_access(int step);
    logic [31:0] marker;
    logic [31:0] data;
    logic [31:0] wait_data;
    bit error;
    bit wait_error;
    bit wait_aborted;
    realtime offset;
    marker = 32'(8'h5A ^ 8'(step * 13));
    offset = 5.5 * step;
    write_ok(IRQ_ENABLE, marker);
    @(posedge pclk);
    #1.0;
    fork
      apb_transfer(0, IRQ_ENABLE, '0, 0, wait_data, wait_error, wait_aborted);
      begin
        #(offset);
        rst_n = 0;
        #(4 * period);
        rst_n = 1;
      end
    join
    refused += wait_error;
    if (!wait_error && wait_data != marker)
      fail($sformatf("read waiting at rst_n (%0.1f ns after it started) returned %h without PSLVERR, expected %h",
                     offset, wait_data, marker));

    // Let PSTATUS.DP_RESET rise before polling for its fall, because a late rst_n may still be
    // in its synchronizers when the waiting read has ended.
    while (lane_cycle < rst_fall_cycle + 40)
      @(posedge clk_lane);
    wait_pstatus_clear();
    write_ok(IRQ_ENABLE, ~marker);
    read_expect(IRQ_ENABLE, ~marker, 32'hFF, $sformatf("IRQ_ENABLE after rst_n at %0.1f ns", offset));
    read_expect(PRECODE, 32'h0, '1, "PRECODE after rst_n");
    read_expect(MAP_ADDR, 32'h0, '1, "MAP_ADDR after rst_n");
  endtask

  // rst_n swept across a waiting read of a counter that holds 3
  int map_refused = 0;

  task automatic reset_during_map_read(int step);
    localparam int KEY = 3 * 128 + 4 * 4 + 0;
    logic [31:0] data;
    bit error;
    bit aborted;
    int polls;
    realtime offset;
    offset = 2.0 * step;
    polls = 0;
    do begin
      read_ok(STATUS, data);
      polls++;
    end while (data[20] && polls < 100);
    if (data[20])
      fail("map clear after rst_n never finished");
    plan_fixed(ERR_FIXED, 35, 8'h04, 3, 0);
    wait_plan_done();
    wait_flits(10);
    write_ok(MAP_ADDR, 32'(KEY));
    @(posedge pclk);
    #1.0;
    fork
      apb_transfer(0, MAP_DATA_LO, '0, 0, data, error, aborted);
      begin
        #(offset);
        rst_n = 0;
        #(4 * period);
        rst_n = 1;
      end
    join
    map_refused += error;
    if (!error && data != 32'd3)
      fail($sformatf("map read waiting at rst_n (%0.1f ns after it started) returned %0d without PSLVERR, expected 3",
                     offset, data));
    while (lane_cycle < rst_fall_cycle + 40)
      @(posedge clk_lane);
    wait_pstatus_clear();
    wait_first_flit();
  endtask

  task automatic run_reset_datapath();
    int lags [] = '{0, 32, 0, 0, 32, 0, 0, 32};
    int edges;
    logic [31:0] data;
    bit error;
    bit aborted;
    error_kind_t kinds [] = '{ERR_BIT, ERR_CLASS3, ERR_UNCORR_EQUAL, ERR_THREE_CW};
    note("reset_datapath: rst_n alone in mid-traffic");
    reset_all();
    check_shift_clocks();
    wait_pstatus_clear();
    write_ok(PRECODE, 32'h81);
    start_link(16, lags);
    wait_first_flit();
    tx.random_kinds = kinds;
    tx.random_error_percent = 30;
    for (int phase = 0; phase < 4; phase++) begin
      wait_flits(40);
      note($sformatf("rst_n low for 4 cycles from cycle %0d of trg_clk", phase));
      pulse_rst_n(phase, 4);
      check_after_datapath_reset();
    end

    // Hold a beat on the port through the reset, at both cap_clk phases against rst_n
    for (int phase = 0; phase < 2; phase++) begin
      wait_flits(20);
      note($sformatf("rst_n with a beat held by cap_tready, from cycle %0d of trg_clk", phase));
      ready_mode = READY_NEVER;
      repeat (4) @(posedge cap_clk);
      pulse_rst_n(phase, 4);
      while (lane_cycle < rst_fall_cycle + STOP_AFTER_MAX)
        @(posedge clk_lane);
      if (reset_valid_fall < 0)
        fail("no held beat cleared by the reset");
      ready_mode = READY_ALWAYS;
      check_after_datapath_reset();
    end

    note("rst_n held 200 cycles with an access waiting");
    wait_flits(20);
    side_done = 0;
    fork
      begin
        apb_transfer(0, FLIT_COUNT, '0, 0, data, error, aborted);
        side_done = 1;
      end
    join_none
    #25;
    edges = cap_edges;
    rst_n = 0;
    wait_lane(12);
    if (cap_edges == edges)
      fail("cap_clk stopped at once when rst_n fell");
    wait_lane(16);
    edges = cap_edges;
    wait_side();
    if (!error)
      note("access waiting at rst_n completed before the reset reached APB");
    read_expect(PSTATUS, 32'h1, '1, "PSTATUS during rst_n");
    read_expect(ID, ID_VALUE, '1, "ID during rst_n");
    expect_slverr(0, STATUS, "STATUS read during rst_n");
    while (lane_cycle < rst_fall_cycle + 200)
      @(posedge clk_lane);
    if (cap_edges != edges)
      fail("cap_clk still running 28 cycles into rst_n");
    rst_n = 1;
    wait_lane(30);
    if (cap_edges == edges)
      fail("cap_clk did not restart after rst_n");
    wait_pstatus_clear();
    wait_first_flit();

    // Stop random errors until the maps are cleared, because bundles that arrive during the
    // sweep after the last reset wait in the burst queue and can overflow it.
    note("rst_n at every point of a waiting access");
    tx.random_error_percent = 0;
    for (int step = 0; step < 24; step++)
      reset_during_access(step);
    note($sformatf("%0d of 24 waiting reads ended with PSLVERR", refused));
    wait_first_flit();

    note("rst_n at every point of a waiting map read");
    for (int step = 0; step < 50; step++)
      reset_during_map_read(step);
    note($sformatf("%0d of 50 waiting map reads ended with PSLVERR", map_refused));

    reset_subsets();

    note("traffic after the resets");
    write_ok(IRQ_ENABLE, 32'hFF);
    map_clear();
    tx.random_error_percent = 30;
    wait_flits(60);
    map_reads = 16;
  endtask

  // Drop rst_n so that the internal reset ends just after an ordered set has passed the lanes with
  // no lag and before it reaches the lanes in first_lanes, which get a lag of late words while
  // rst_n is low. Those lanes lock an ordered set ahead of the others.
  task automatic reset_before_late_os(bit [7:0] first_lanes, int late, int reset_cycles);
    int os_before;
    realtime os_end;
    realtime fall;
    os_before = tx.os_count;
    do begin
      @(negedge clk_lane);
      #(period / 4.0);
    end while (tx.os_count == os_before);
    os_end = $realtime - period / 4.0;
    fall = os_end + (real'(32 / tx.width * tx.os_interval) + 0.5 + real'(late + 1) - real'(reset_cycles) + 0.3) * period;
    #(fall - $realtime);
    rst_n = 0;
    for (int n = 0; n < 8; n++)
      tx.lag[n] = first_lanes[n] ? 32 * late : 0;
    #(4 * period);
    rst_n = 1;
  endtask

  task automatic reset_subsets();
    bit [7:0] subsets [] = '{8'h0F, 8'h03, 8'hF0, 8'h0F, 8'h3F};
    int lates [] = '{DEPTH, 2, 3, 1, DEPTH};
    int reset_cycles;
    logic [31:0] data;
    note("reset_datapath: rst_n ends between the ordered sets of early and late lanes");

    // Time the internal reset from the cap_clk restart 16 cycles before its end
    wait_flits(10);
    pulse_rst_n(0, 4);
    while (lane_cycle < rst_fall_cycle + STOP_AFTER_MAX + 4)
      @(posedge clk_lane);
    @(posedge cap_clk);
    reset_cycles = int'(($realtime - rst_fall_time) / period + 0.3) + 16;
    note($sformatf("internal reset ends %0d clk_lane cycles after the edge before the rst_n fall", reset_cycles));
    wait_pstatus_clear();
    wait_first_flit();
    tx.os_interval = 60;
    wait_flits(20);

    foreach (subsets[k]) begin
      note($sformatf("lanes %02h %0d words late lock an ordered set ahead of the others", subsets[k], lates[k]));
      subset_name = $sformatf("reset_datapath, lanes %02h %0d words late", subsets[k], lates[k]);
      subset_watch = 1;
      subset_garbled = 0;
      reset_before_late_os(subsets[k], lates[k], reset_cycles);
      while (lane_cycle < rst_fall_cycle + 40)
        @(posedge clk_lane);
      wait_pstatus_clear();
      read_ok(STATUS, data);
      note($sformatf("STATUS after the reset: locked %02h, admitted %02h, width code %0d",
                     data[7:0], data[15:8], data[18:17]));
      if (data[7:0] != subsets[k])
        fail($sformatf("lanes %02h locked first after the reset, expected %02h", data[7:0], subsets[k]));
      wait_os(3);
      wait_flits(40);
      check_link(8'hFF, 3);
      read_expect(ALIGN_ERR, 32'd0, '1, $sformatf("ALIGN_ERR after lanes %02h locked first", subsets[k]));
      read_expect(WIDTH_ERR, 32'd0, '1, $sformatf("WIDTH_ERR after lanes %02h locked first", subsets[k]));
      note($sformatf("%0d garbled flits after the reset", subset_garbled));
      subset_watch = 0;
      garbage_allowed = 0;
    end

    // Corrections in garbled flits reach the mapper during its sweep after the reset, where they
    // can overflow the burst queue.
    if (subset_garbled_total > 0)
      expect_bundle_max = 1000;
    tx.os_interval = 16;
  endtask

  task automatic pulse_presetn(int cycles);
    @(posedge pclk);
    #(2.3);
    presetn = 0;
    repeat (cycles) @(posedge pclk);
    #(2.3);
    presetn = 1;
  endtask

  task automatic run_reset_apb();
    int lags [] = '{32, 0, 32, 0, 64, 0, 32, 0};
    logic [31:0] data;
    bit error;
    bit aborted;
    int waits;
    bit irq_low;
    realtime start;
    error_kind_t kinds [] = '{ERR_BIT, ERR_CLASS3, ERR_PAIR};
    note("reset_apb: presetn alone in mid-traffic");
    reset_all();
    start_link(16, lags);
    wait_first_flit();
    wait_pstatus_clear();
    write_ok(IRQ_ENABLE, 32'h02);
    map_clear();
    tx.random_kinds = kinds;
    tx.random_error_percent = 15;
    write_ok(LOG_ADDR, 32'h0123);
    plan_errors('{ERR_CLASS3}, 1, 0);
    wait_plan_done();
    wait_flits(40);
    if (irq !== 1'b1)
      fail("irq low after CRC failures with IRQ_ENABLE.1 set");

    note("presetn with a write in flight");
    side_done = 0;
    fork
      begin
        apb_transfer(1, LOG_ADDR, 32'h0456, 0, data, error, aborted);
        side_done = 1;
      end
    join_none
    @(posedge pclk);
    @(posedge pclk);
    #(2.3);
    presetn = 0;
    irq_low = 0;
    repeat (3) begin
      @(negedge pclk);
      irq_low |= (irq === 1'b0);
    end
    if (pready !== 1'b0)
      fail("pready high during presetn");
    #(7.3);
    presetn = 1;
    repeat (4) begin
      @(negedge pclk);
      irq_low |= (irq === 1'b0);
    end
    if (!irq_low)
      fail("irq did not fall for presetn");
    wait_side();
    start = $realtime;
    apb_transfer(0, ID, '0, 1, data, error, aborted);
    waits = int'(($realtime - start) / pclk_period);
    if (error || data != ID_VALUE)
      fail($sformatf("access in the first pclk cycle after presetn: %h, PSLVERR %0d", data, error));
    if (waits > 6)
      fail($sformatf("access after presetn took %0d pclk cycles", waits));
    read_ok(LOG_ADDR, data);
    if (data != 32'h0123 && data != 32'h0456)
      fail($sformatf("LOG_ADDR reads %h after a write cut by presetn", data));
    read_expect(IRQ_ENABLE, 32'h02, '1, "IRQ_ENABLE after presetn");
    wait_lane(500);
    if (irq !== 1'b1)
      fail("irq did not return after presetn");

    note("access started during a longer presetn");
    wait_flits(20);
    apb_abort_on_reset = 0;
    side_done = 0;
    fork
      begin
        pulse_presetn(12);
        side_done = 1;
      end
    join_none
    repeat (5) @(posedge pclk);
    #1;
    if (irq !== 1'b0)
      fail("irq high during presetn");
    apb_transfer(0, ID, '0, 0, data, error, aborted);
    if (presetn !== 1'b1)
      fail("access completed during presetn");
    if (error || data != ID_VALUE)
      fail($sformatf("access waiting across presetn: %h, PSLVERR %0d", data, error));
    apb_abort_on_reset = 1;
    wait_side();

    map_reads = 12;
  endtask

  task automatic run_reset_both();
    int lags [] = new[8];
    logic [31:0] data;
    bit error;
    bit aborted;
    error_kind_t kinds [] = '{ERR_BIT, ERR_PAIR, ERR_OTHER, ERR_CLASS3, ERR_UNCORR_EQUAL, ERR_THREE_CW};
    note($sformatf("reset_both: both resets from a random state (seed %0d)", seed));
    for (int n = 0; n < 8; n++)
      lags[n] = 32 * rng_below(DEPTH + 1);
    reset_all();
    start_link(12 + rng_below(40), lags);
    wait_first_flit();
    wait_pstatus_clear();
    write_ok(IRQ_ENABLE, 32'hFF);
    tx.random_kinds = kinds;
    tx.random_error_percent = 20;
    ready_mode = READY_MOSTLY;
    wait_flits(20 + rng_below(200));
    wait_lane(rng_below(64));
    #(real'(rng_below(1000)) / 1000.0);

    note("both resets");
    ready_mode = READY_ALWAYS;
    rst_n = 0;
    presetn = 0;
    side_done = 0;
    fork
      begin
        #(4 * period);
        rst_n = 1;
        side_done = 1;
      end
    join_none
    repeat (3) @(posedge pclk);
    #(0.7);
    presetn = 1;
    apb_transfer(0, STATUS, '0, 1, data, error, aborted);
    wait_side();
    wait_pstatus_clear();
    read_expect(IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE after both resets");
    wait_first_flit();

    note("full operation after the resets");
    write_ok(IRQ_ENABLE, 32'hFF);
    map_clear();
    wait_flits(100);
    check_link(8'hFF, 3);
    map_reads = 20;
  endtask

  // flits in flight and until further notice may be garbled or dropped
  task automatic open_drop_window();
    garbage_allowed = 1;
    tx.drop_os_left = 1000;
    tx.mark_recent(4, tx.MAY_DROP | tx.GARBAGE);
  endtask

  // slips that each lane must have asked for since the run began
  int slips_expected [] = '{0, 0, 0, 0, 0, 0, 0, 0};

  task automatic run_lock();
    int offsets [] = '{3, 1, 0, 2, 5, 4, 1, 2};
    int lags [] = '{0, 32, 0, 64, 32, 0, 32, 64};
    longint limit;
    logic [31:0] data;
    error_kind_t kinds [] = '{ERR_BIT, ERR_OTHER, ERR_CLASS3};
    note("lock: symbol lock through slips with precoding on some lanes");
    reset_all();
    wait_pstatus_clear();
    write_ok(PRECODE, 32'h96);
    wait_lane(20);
    if (phy_ctl_precode !== 8'h96)
      fail($sformatf("phy_ctl_precode is %h, expected 96", phy_ctl_precode));
    for (int n = 0; n < 8; n++) begin
      lags[n] += offsets[n];
      slips_expected[n] = offsets[n];
    end
    start_link(16, lags);
    wait_first_flit();
    read_ok(STATUS, data);
    for (int n = 0; n < 8; n++)
      if (slip_count[n] != slips_expected[n])
        fail($sformatf("lane %0d slipped %0d times from a symbol offset of %0d", n, slip_count[n], offsets[n]));
    check_link(8'hFF, 3);
    read_expect(ALIGN_ERR, 32'd0, '1, "ALIGN_ERR after a start with unequal slips");
    read_expect(WIDTH_ERR, 32'd0, '1, "WIDTH_ERR after a start with unequal slips");
    tx.random_kinds = kinds;
    tx.random_error_percent = 10;
    wait_flits(60);

    note("CTRL.RELOCK with lane 5 moved by 3 symbols");
    open_drop_window();
    tx.lag[5] += 3;
    slips_expected[5] += 3;
    write_ok(CTRL, 32'h1);
    limit = lane_cycle + 6000;
    do
      read_ok(STATUS, data);
    while (data[7:0] != 8'hFF && lane_cycle < limit);
    wait_os(3);
    tx.drop_os_left = 2;
    garbage_allowed = 0;
    wait_os(2);
    wait_flits(40);
    check_link(8'hFF, 3);
    for (int n = 0; n < 8; n++)
      if (slip_count[n] != slips_expected[n])
        fail($sformatf("lane %0d slipped %0d times in all, expected %0d", n, slip_count[n], slips_expected[n]));

    note("lane 2 sees SOS0 without SOS1");
    wait_flits(20);
    open_drop_window();
    tx.os_interval = 60;
    wait_os(1);
    tx.broken_os = 8'h04;
    limit = lane_cycle + 1000;
    do
      read_ok(STATUS, data);
    while (data[2] && lane_cycle < limit);
    if (data[2])
      fail("lane 2 still locked after SOS0 without SOS1");
    tx.os_interval = 16;
    wait_os(3);
    tx.drop_os_left = 2;
    garbage_allowed = 0;
    wait_os(2);
    wait_flits(40);
    check_link(8'hFF, 3);

    note("new PRECODE and CTRL.RELOCK");
    open_drop_window();
    write_ok(PRECODE, 32'h69);
    write_ok(CTRL, 32'h1);
    wait_os(3);
    tx.drop_os_left = 2;
    garbage_allowed = 0;
    wait_os(2);
    wait_flits(40);
    if (phy_ctl_precode !== 8'h69)
      fail($sformatf("phy_ctl_precode is %h, expected 69", phy_ctl_precode));
    check_link(8'hFF, 3);

    lock_subset('{0, 0, 0, 0, 2, 3, 1, 2}, "lanes 4 to 7 off their word boundary at link start");
    lock_subset('{0, 0, 1, 2, 1, 3, 2, 1}, "lanes 2 to 7 off their word boundary at link start");
    lock_subset('{1, 3, 2, 1, 0, 0, 0, 0}, "lanes 0 to 3 off their word boundary at link start");
    relock_moved_lanes();
    relock_at_random('{2, 3, DEPTH, DEPTH, 0, 0, 0, 0});
    relock_at_random('{DEPTH, DEPTH, DEPTH, DEPTH, 0, 0, 0, 0});

    // Corrections in garbled flits reach the mapper during its sweep after a reset, where they can
    // overflow the burst queue.
    if (subset_garbled_total > 0)
      expect_bundle_max = 1000;

    note("traffic after the relocks");
    tx.os_interval = 16;
    write_ok(IRQ_ENABLE, 32'hFF);
    map_clear();
    wait_flits(60);
    map_reads = 16;
    expect_irq = 0;
  endtask

  // Start the link from a datapath reset with some lanes off their word boundary, so that the
  // others lock ordered sets ahead of the lanes that slip.
  task automatic lock_subset(int offsets [], string what);
    note($sformatf("lock: %s, offsets %s", what, lag_text(offsets)));
    @(posedge trg_clk);
    #(0.3 * period);
    rst_n = 0;
    for (int n = 0; n < 8; n++) begin
      tx.lag[n] = 32 * (tx.lag[n] / 32) + offsets[n];
      slips_expected[n] += offsets[n];
    end
    #(4 * period);
    rst_n = 1;
    while (lane_cycle < rst_fall_cycle + 40)
      @(posedge clk_lane);
    wait_pstatus_clear();
    subset_name = $sformatf("lock, %s", what);
    subset_watch = 1;
    subset_garbled = 0;
    wait_subset_locked(4 * 2048 + 2000);
    wait_os(3);
    if (subset_garbled > 0)
      tx.drop_os_left = 2;
    garbage_allowed = 0;
    wait_os(2);
    wait_flits(40);
    check_link(8'hFF, 3);
    check_slips(slips_expected);
    read_expect(ALIGN_ERR, 32'd0, '1, $sformatf("ALIGN_ERR after %s", what));
    read_expect(WIDTH_ERR, 32'd0, '1, $sformatf("WIDTH_ERR after %s", what));
    note($sformatf("%0d garbled flits after the link start", subset_garbled));
    subset_watch = 0;
  endtask

  // Move lanes 4 to 7 by a few symbols and relock, so that they lock after lanes 0 to 3
  task automatic relock_moved_lanes();
    int offsets [] = '{0, 0, 0, 0, 2, 3, 1, 2};
    logic [31:0] align_before;
    logic [31:0] align_after;
    logic [31:0] width_before;
    note("lock: CTRL.RELOCK with lanes 4 to 7 moved by 2, 3, 1 and 2 symbols");
    read_ok(ALIGN_ERR, align_before);
    read_ok(WIDTH_ERR, width_before);
    open_drop_window();
    for (int n = 0; n < 8; n++) begin
      tx.lag[n] += offsets[n];
      slips_expected[n] += offsets[n];
    end
    subset_name = "lock, CTRL.RELOCK with lanes 4 to 7 moved";
    subset_watch = 1;
    subset_narrow_only = 1;
    subset_garbled = 0;
    write_ok(CTRL, 32'h1);
    wait_subset_locked(4 * 2048 + 2000);
    wait_os(3);
    tx.drop_os_left = 2;
    garbage_allowed = 0;
    wait_os(2);
    wait_flits(40);
    check_link(8'hFF, 3);
    check_slips(slips_expected);
    note($sformatf("%0d garbled flits at a narrower width after the relock", subset_garbled));
    subset_watch = 0;
    subset_narrow_only = 0;

    // An ordered set can pass the moved lanes before the relock takes effect
    read_ok(ALIGN_ERR, align_after);
    if (align_after - align_before > 1)
      fail($sformatf("%0d alignment errors counted for the relock with moved lanes, expected at most 1",
                     align_after - align_before));
    read_expect(WIDTH_ERR, width_before, '1, "WIDTH_ERR after the relock with moved lanes");
  endtask

  // With ordered sets every 2 flits and lanes 0 to 3 two to four words late, CTRL.RELOCK often
  // lands between an ordered set's pass of lanes 4 to 7 and of lanes 0 to 3. The link must align
  // at x8 all the same.
  task automatic relock_at_random(int late []);
    note($sformatf("lock: CTRL.RELOCK at random times with ordered sets every 2 flits, delays %s", lag_text(late)));
    @(posedge trg_clk);
    #(0.3 * period);
    rst_n = 0;
    for (int n = 0; n < 8; n++)
      tx.lag[n] = 32 * late[n];
    #(4 * period);
    rst_n = 1;
    while (lane_cycle < rst_fall_cycle + 40)
      @(posedge clk_lane);
    wait_pstatus_clear();
    tx.os_interval = 2;
    wait_first_flit();
    wait_flits(10);
    section_start();
    subset_name = $sformatf("lock, CTRL.RELOCK at random times with delays %s", lag_text(late));
    subset_watch = 1;
    subset_garbled = 0;
    for (int k = 0; k < 10; k++) begin
      wait_lane(rng_below(60));
      tx.mark_recent(8, tx.MAY_DROP);
      tx.drop_os_left = 1000;
      write_ok(CTRL, 32'h1);
      tx.drop_os_left = 3;
      wait_os(2);
      tx.must_capture_note = $sformatf("the x8 flits after CTRL.RELOCK %0d", k + 1);
      tx.must_capture_after_os = 2;
      wait_os(1);
      wait_flits(6);
      garbage_allowed = 0;
    end
    subset_watch = 0;
    check_link(8'hFF, 3);
    section_check($sformatf("CTRL.RELOCK at random times with delays %s", lag_text(late)), 0, 0);
  endtask

  // Poll STATUS until every lane is locked. Once a narrow release has garbled a flit, the lanes
  // that slip join at different ordered sets and form no width, so any flit until the last one
  // locks may be garbled or dropped.
  task automatic wait_subset_locked(int cycles);
    longint limit;
    logic [31:0] data;
    limit = lane_cycle + cycles;
    do begin
      read_ok(STATUS, data);
      if (subset_garbled > 0) begin
        garbage_allowed = 1;
        tx.drop_os_left = 1000;
      end
    end while (data[7:0] != 8'hFF && lane_cycle < limit);
    if (data[7:0] != 8'hFF)
      fail($sformatf("lanes %02h locked after %0d cycles, expected FF", data[7:0], cycles));
  endtask

  task automatic check_slips(int expected []);
    for (int n = 0; n < 8; n++)
      if (slip_count[n] != expected[n])
        fail($sformatf("lane %0d slipped %0d times in all, expected %0d", n, slip_count[n], expected[n]));
  endtask

  task automatic run_vectors();
    localparam int MAX_VECTORS = 1024;
    flit_t memory [0:3*MAX_VECTORS];
    int count;
    int disagreements;
    flit_t fixed;
    verdict_t verdict;
    verdict_t file_verdict;
    int lags [] = '{0, 0, 0, 0, 0, 0, 0, 0};
    note("vectors: flits from the reference model");
    for (int k = 0; k <= 3 * MAX_VECTORS; k++)
      memory[k] = '0;
    $readmemh("tests/cases/flit_vectors.hex", memory);
    count = int'(memory[0]);
    if (count <= 0 || count > MAX_VECTORS) begin
      fail($sformatf("vector file holds %0d vectors", count));
      return;
    end
    note($sformatf("%0d vectors", count));
    reset_all();
    start_link(24, lags);
    wait_first_flit();
    wait_pstatus_clear();
    write_ok(IRQ_ENABLE, 32'hFF);
    map_clear();
    disagreements = 0;
    for (int v = 0; v < count; v++) begin
      flit_decode(memory[1 + 3*v], fixed, verdict);
      file_verdict = verdict;
      file_verdict[6:0] = memory[3 + 3*v][6:0];
      if (fixed != memory[2 + 3*v] || verdict[6:0] != memory[3 + 3*v][6:0]) begin
        disagreements++;
        note($sformatf("vector %0d: bench decoder gives verdict %02h, the file %02h", v, verdict[6:0], memory[3 + 3*v][6:0]));
        file_verdict.corrected = 0;
      end
      tx.given_raw.push_back(memory[1 + 3*v]);
      tx.given_fixed.push_back(memory[2 + 3*v]);
      tx.given_verdict.push_back(file_verdict);
    end
    if (disagreements != 0)
      note($sformatf("%0d vectors differ from the bench decoder; their position records are not compared", disagreements));
    wait_plan_done();
    wait_flits(20);
    map_reads = 30;
  endtask

  // run selection
  initial begin
    codec_init();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_seed(seed);
    epoch_start();
    note($sformatf("run %s, seed %0d, deskew depth %0d", test_name, seed, DEPTH));
    fork
      begin
        #(WATCHDOG_NS);
        fail("watchdog: run did not finish");
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none
    case (test_name)
      "workload": run_workload();
      "errors": run_errors();
      "width": run_width();
      "skew": run_skew();
      "backpressure": run_backpressure();
      "apb": run_apb();
      "overflow": run_overflow();
      "reset_datapath": run_reset_datapath();
      "reset_apb": run_reset_apb();
      "reset_both": run_reset_both();
      "lock": run_lock();
      "vectors": run_vectors();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    note("final checks");
    drain();
    check_counters();
    if (map_reads > 0)
      check_maps(map_reads, final_bundle_drops);
    if (test_name == "errors")
      after_errors();
    if (test_name == "overflow")
      after_overflow();
    finish_run();
  end

endmodule
