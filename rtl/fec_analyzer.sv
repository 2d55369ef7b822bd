// fec_analyzer top level
module fec_analyzer
  import fec_pkg::*;
(
  // west: PHY
  input  logic                     clk_lane,
  input  logic                     rst_n,
  input  logic [64*LANES-1:0]      phy_rx_data,
  input  logic [LANES-1:0]         phy_rx_valid,
  output logic [LANES-1:0]         phy_ctl_slip,
  output logic [LANES-1:0]         phy_ctl_precode,

  // east: capture stream
  output logic                     cap_clk,
  output logic [1023:0]            cap_tdata,
  output logic [63:0]              cap_tuser,
  output logic                     cap_tvalid,
  output logic                     cap_tlast,
  input  logic                     cap_tready,

  // north: trigger records
  output logic                     trg_clk,
  output logic                     trg_rec_valid,
  output logic [63:0]              trg_rec_data,

  // south: APB
  input  logic                     pclk,
  input  logic                     presetn,
  input  logic [11:0]              paddr,
  input  logic                     psel,
  input  logic                     penable,
  input  logic                     pwrite,
  input  logic [31:0]              pwdata,
  output logic [31:0]              prdata,
  output logic                     pready,
  output logic                     pslverr,
  output logic                     irq,

  // south: test
  input  logic                     test_clk,
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  // clocks and resets
  logic clk_lane_root;
  logic clk_flit;
  logic clk_log;
  logic pclk_root;
  logic rst_lane;
  logic rst_flit;
  logic rst_log;
  logic rst_apb;
  logic dp_reset_p;
  logic outputs_idle;

  assign outputs_idle = !cap_tvalid && !cap_tlast && !trg_rec_valid;

  clock_reset u_clock_reset (
    .clk_lane      (clk_lane),
    .pclk          (pclk),
    .test_clk      (test_clk),
    .test_mode     (test_mode),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .outputs_idle  (outputs_idle),
    .clk_lane_root (clk_lane_root),
    .clk_flit      (clk_flit),
    .clk_log       (clk_log),
    .pclk_root     (pclk_root),
    .cap_clk       (cap_clk),
    .trg_clk       (trg_clk),
    .rst_lane      (rst_lane),
    .rst_flit      (rst_flit),
    .rst_log       (rst_log),
    .rst_apb       (rst_apb),
    .dp_reset_p    (dp_reset_p)
  );

  // configuration from the register bank
  logic [LANES-1:0] precode;
  logic relock;
  logic freeze;
  logic auto_freeze;
  logic release_freeze;

  // lane front-ends
  logic [LANES-1:0] locked;
  logic [LANES-1:0] hunting;
  logic [LANES-1:0] receiving;
  lane_word_t [LANES-1:0] lane_word;
  logic [LANES-1:0] lane_word_write;
  logic [LANES-1:0] excluded;
  logic link_stopped;
  logic aligned;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    lane_frontend #(
      .LANE (lane)
    ) u_lane_frontend (
      .clk            (clk_lane_root),
      .rst            (rst_lane),
      .rx_data        (phy_rx_data[64*lane +: 64]),
      .rx_valid       (phy_rx_valid[lane]),
      .precode_enable (phy_ctl_precode[lane]),
      .relock         (relock),
      .link_aligned   (aligned),
      .lane_excluded  (excluded[lane]),
      .link_stopped   (link_stopped),
      .slip           (phy_ctl_slip[lane]),
      .locked         (locked[lane]),
      .hunting        (hunting[lane]),
      .receiving      (receiving[lane]),
      .word           (lane_word[lane]),
      .word_write     (lane_word_write[lane])
    );
  end

  // Take the precode controls into clk_lane
  // The west port flops are clocked well ahead of the other clk_lane flops for their pin
  // timing, so the crossing from clk_log ends on these ordinary flops instead.
  logic [LANES-1:0] precode_lane;

  always_ff @(posedge clk_lane_root) begin
    if (rst_lane) begin
      precode_lane <= '0;
    end else begin
      precode_lane <= precode;
    end
  end

  // Register the precode controls at the west port
  // The front-ends take their copy from these flops a cycle later. Fed from the same
  // source, the two copies would be merged, and the port flop would then also drive
  // every lane's decode logic.
  always_ff @(posedge clk_lane_root) begin
    if (rst_lane) begin
      phy_ctl_precode <= '0;
    end else begin
      phy_ctl_precode <= precode_lane;
    end
  end

  // deskew and regather
  half_flit_t launch_half;
  logic launch_toggle;
  logic [LANES-1:0] admitted;
  logic [1:0] width;
  logic [31:0] align_err;
  logic [31:0] width_err;

  lane_regather u_lane_regather (
    .clk           (clk_lane_root),
    .rst           (rst_lane),
    .relock        (relock),
    .word          (lane_word),
    .word_write    (lane_word_write),
    .hunting       (hunting),
    .quiet         (~|receiving),
    .launch_half   (launch_half),
    .launch_toggle (launch_toggle),
    .admitted      (admitted),
    .excluded      (excluded),
    .link_stopped  (link_stopped),
    .aligned       (aligned),
    .width         (width),
    .align_err     (align_err),
    .width_err     (width_err)
  );

  // lane-to-flit crossing bank
  logic capture_valid;
  half_flit_t capture_half;

  half_capture u_half_capture (
    .clk           (clk_flit),
    .rst           (rst_flit),
    .launch_half   (launch_half),
    .launch_toggle (launch_toggle),
    .capture_valid (capture_valid),
    .capture_half  (capture_half)
  );

  // syndromes
  logic [7:0] log_tag;
  logic pair_valid;
  logic pair_last;
  logic [1023:0] pair_data;
  logic [2:0][7:0] syndrome0;
  logic [2:0][7:0] syndrome1;
  logic [1:0] flit_width;
  logic [7:0] flit_log_tag;

  rs_syndrome u_rs_syndrome (
    .clk           (clk_flit),
    .rst           (rst_flit),
    .capture_valid (capture_valid),
    .capture_half  (capture_half),
    .log_tag       (log_tag),
    .pair_valid    (pair_valid),
    .pair_last     (pair_last),
    .pair_data     (pair_data),
    .syndrome0     (syndrome0),
    .syndrome1     (syndrome1),
    .flit_width    (flit_width),
    .flit_log_tag  (flit_log_tag)
  );

  // correction
  logic corrected_valid;
  logic corrected_last;
  logic [1023:0] corrected_data;
  logic [47:0] corrected_tail;
  logic [2:0] result_corrected;
  logic [2:0] result_uncorrectable;
  logic [2:0][7:0] result_byte_index;
  logic [2:0][7:0] result_magnitude;
  logic [1:0] result_width;
  logic [7:0] result_log_tag;

  rs_corrector u_rs_corrector (
    .clk                  (clk_flit),
    .rst                  (rst_flit),
    .pair_valid           (pair_valid),
    .pair_last            (pair_last),
    .pair_data            (pair_data),
    .syndrome0            (syndrome0),
    .syndrome1            (syndrome1),
    .flit_width           (flit_width),
    .flit_log_tag         (flit_log_tag),
    .corrected_valid      (corrected_valid),
    .corrected_last       (corrected_last),
    .corrected_data       (corrected_data),
    .corrected_tail       (corrected_tail),
    .result_corrected     (result_corrected),
    .result_uncorrectable (result_uncorrectable),
    .result_byte_index    (result_byte_index),
    .result_magnitude     (result_magnitude),
    .result_width         (result_width),
    .result_log_tag       (result_log_tag)
  );

  // CRC and verdict
  logic out_valid;
  logic out_last;
  logic [1023:0] out_data;
  fec_verdict_t out_verdict;

  flit_crc u_flit_crc (
    .clk                  (clk_flit),
    .rst                  (rst_flit),
    .corrected_valid      (corrected_valid),
    .corrected_last       (corrected_last),
    .corrected_data       (corrected_data),
    .corrected_tail       (corrected_tail),
    .result_corrected     (result_corrected),
    .result_uncorrectable (result_uncorrectable),
    .result_byte_index    (result_byte_index),
    .result_magnitude     (result_magnitude),
    .result_width         (result_width),
    .result_log_tag       (result_log_tag),
    .out_valid            (out_valid),
    .out_last             (out_last),
    .out_data             (out_data),
    .out_verdict          (out_verdict)
  );

  // replay log
  logic read_enable;
  logic [6:0] read_index;
  logic read_half;
  logic [4:0] read_word;
  logic [31:0] read_data;
  log_status_t log_status;

  replay_log u_replay_log (
    .clk            (clk_flit),
    .rst            (rst_flit),
    .capture_valid  (capture_valid),
    .capture_half   (capture_half),
    .pair_data      (pair_data),
    .log_tag        (log_tag),
    .freeze         (freeze),
    .auto_freeze    (auto_freeze),
    .release_freeze (release_freeze),
    .out_valid      (out_valid),
    .out_last       (out_last),
    .out_verdict    (out_verdict),
    .read_enable    (read_enable),
    .read_index     (read_index),
    .read_half      (read_half),
    .read_word      (read_word),
    .read_data      (read_data),
    .log_status     (log_status)
  );

  // flit counters and event bundles
  logic [31:0] sequence_number;
  logic [31:0] clean_count;
  logic [31:0] corrected_cw;
  logic [31:0] uncorrectable_cw;
  logic [31:0] crc_fail;
  event_bundle_t bundle;
  logic bundle_toggle;

  event_builder u_event_builder (
    .clk              (clk_flit),
    .rst              (rst_flit),
    .out_valid        (out_valid),
    .out_last         (out_last),
    .out_verdict      (out_verdict),
    .sequence_number  (sequence_number),
    .clean_count      (clean_count),
    .corrected_cw     (corrected_cw),
    .uncorrectable_cw (uncorrectable_cw),
    .crc_fail         (crc_fail),
    .bundle           (bundle),
    .bundle_toggle    (bundle_toggle)
  );

  // capture port
  logic [31:0] cap_drop;

  capture_port u_capture_port (
    .clk             (clk_flit),
    .rst             (rst_flit),
    .test_enable     (scan_en),
    .out_valid       (out_valid),
    .out_last        (out_last),
    .out_data        (out_data),
    .out_verdict     (out_verdict),
    .sequence_number (sequence_number),
    .cap_tready      (cap_tready),
    .cap_tdata       (cap_tdata),
    .cap_tuser       (cap_tuser),
    .cap_tvalid      (cap_tvalid),
    .cap_tlast       (cap_tlast),
    .cap_drop        (cap_drop)
  );

  // flit-to-log crossing and burst queue
  logic new_bundle;
  event_bundle_t captured_bundle;
  logic head_valid;
  logic [2:0] head_corrected;
  logic [2:0][2:0] head_lane;
  logic [2:0][4:0] head_position;
  logic [2:0][1:0] head_class;
  logic head_pop;
  logic [31:0] bundle_drop;

  burst_queue u_burst_queue (
    .clk_log         (clk_log),
    .rst_log         (rst_log),
    .bundle          (bundle),
    .bundle_toggle   (bundle_toggle),
    .new_bundle      (new_bundle),
    .captured_bundle (captured_bundle),
    .head_valid      (head_valid),
    .head_corrected  (head_corrected),
    .head_lane       (head_lane),
    .head_position   (head_position),
    .head_class      (head_class),
    .head_pop        (head_pop),
    .bundle_drop     (bundle_drop)
  );

  // error maps
  logic sweep_start;
  logic sweep_busy;
  logic access_valid;
  logic access_clear;
  logic [9:0] access_address;
  logic access_done;
  logic [63:0] access_data;

  error_mapper u_error_mapper (
    .clk_log        (clk_log),
    .rst_log        (rst_log),
    .head_valid     (head_valid),
    .head_corrected (head_corrected),
    .head_lane      (head_lane),
    .head_position  (head_position),
    .head_class     (head_class),
    .head_pop       (head_pop),
    .sweep_start    (sweep_start),
    .sweep_busy     (sweep_busy),
    .access_valid   (access_valid),
    .access_clear   (access_clear),
    .access_address (access_address),
    .access_done    (access_done),
    .access_data    (access_data)
  );

  // trigger records
  logic [31:0] record_drop;

  record_queue u_record_queue (
    .clk_log         (clk_log),
    .rst_log         (rst_log),
    .new_bundle      (new_bundle),
    .captured_bundle (captured_bundle),
    .trg_rec_valid   (trg_rec_valid),
    .trg_rec_data    (trg_rec_data),
    .record_drop     (record_drop)
  );

  // status gathered for the register bank
  lane_status_t lane_status;
  flit_counters_t flit_counters;

  assign lane_status.locked = locked;
  assign lane_status.admitted = admitted;
  assign lane_status.aligned = aligned;
  assign lane_status.width = width;
  assign lane_status.align_err = align_err;
  assign lane_status.width_err = width_err;

  assign flit_counters.flit_count = sequence_number;
  assign flit_counters.clean_count = clean_count;
  assign flit_counters.corrected_cw = corrected_cw;
  assign flit_counters.uncorrectable_cw = uncorrectable_cw;
  assign flit_counters.crc_fail = crc_fail;
  assign flit_counters.cap_drop = cap_drop;

  // datapath registers
  logic request;
  logic [9:0] request_address;
  logic request_write;
  logic [31:0] request_write_data;
  logic acknowledge;
  logic [31:0] acknowledge_read_data;
  logic acknowledge_error;
  logic irq_level;

  register_bank u_register_bank (
    .clk_log               (clk_log),
    .rst_log               (rst_log),
    .request               (request),
    .request_address       (request_address),
    .request_write         (request_write),
    .request_write_data    (request_write_data),
    .acknowledge           (acknowledge),
    .acknowledge_read_data (acknowledge_read_data),
    .acknowledge_error     (acknowledge_error),
    .irq_level             (irq_level),
    .lane_status           (lane_status),
    .flit_counters         (flit_counters),
    .bundle_drop           (bundle_drop),
    .record_drop           (record_drop),
    .log_status            (log_status),
    .precode               (precode),
    .relock                (relock),
    .freeze                (freeze),
    .auto_freeze           (auto_freeze),
    .release_freeze        (release_freeze),
    .read_enable           (read_enable),
    .read_index            (read_index),
    .read_half             (read_half),
    .read_word             (read_word),
    .read_data             (read_data),
    .access_valid          (access_valid),
    .access_clear          (access_clear),
    .access_address        (access_address),
    .access_done           (access_done),
    .access_data           (access_data),
    .sweep_start           (sweep_start),
    .sweep_busy            (sweep_busy)
  );

  // APB slave
  apb_regs u_apb_regs (
    .pclk                  (pclk_root),
    .rst_apb               (rst_apb),
    .dp_reset_p            (dp_reset_p),
    .paddr                 (paddr),
    .psel                  (psel),
    .penable               (penable),
    .pwrite                (pwrite),
    .pwdata                (pwdata),
    .prdata                (prdata),
    .pready                (pready),
    .pslverr               (pslverr),
    .irq                   (irq),
    .request               (request),
    .request_address       (request_address),
    .request_write         (request_write),
    .request_write_data    (request_write_data),
    .acknowledge           (acknowledge),
    .acknowledge_read_data (acknowledge_read_data),
    .acknowledge_error     (acknowledge_error),
    .irq_level             (irq_level)
  );

  // scan outputs until the chains are stitched
  assign scan_out = '0;

endmodule
