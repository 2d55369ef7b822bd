// MAP_DATA_HI against the counter read before it

module map_data_high_proof
  import fec_pkg::*;
#(
  parameter bit HELPERS = 1'b1
) (
  input  logic             clk_log,
  input  logic             rst_log,

  input  logic             request,
  input  logic [9:0]       request_address,
  input  logic             request_write,
  input  logic [31:0]      request_write_data,
  input  lane_status_t     lane_status,
  input  flit_counters_t   flit_counters,
  input  logic [31:0]      bundle_drop,
  input  logic [31:0]      record_drop,
  input  log_status_t      log_status,
  input  logic [31:0]      log_read_data,

  input  logic             access_done,
  input  logic [63:0]      access_data,
  input  logic             sweep_busy
);

  localparam logic [9:0] MAP_DATA_HI = 10'h01B;
  localparam logic [1:0] MAP_WAIT = 2'd1;

  logic initialized = 1'b0;

  logic acknowledge;
  logic [31:0] acknowledge_read_data;
  logic acknowledge_error;
  logic irq_level;
  logic [7:0] precode;
  logic relock;
  logic freeze;
  logic auto_freeze;
  logic release_freeze;
  logic read_enable;
  logic [6:0] read_index;
  logic read_half;
  logic [4:0] read_word;
  logic access_valid;
  logic access_clear;
  logic [9:0] access_address;
  logic sweep_start;

  logic [31:0] expected_high;
  logic high_read;
  logic [31:0] high_answer;

  // The mapper's answers are free: any counter value, at any time
  register_bank u_bank (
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
    .read_data             (log_read_data),
    .access_valid          (access_valid),
    .access_clear          (access_clear),
    .access_address        (access_address),
    .access_done           (access_done),
    .access_data           (access_data),
    .sweep_start           (sweep_start),
    .sweep_busy            (sweep_busy)
  );

  // Reset in the first cycle
  always_ff @(posedge clk_log) begin
    initialized <= 1'b1;
  end

  always_comb begin
    if (!initialized) begin
      assume (rst_log);
    end
  end

  // Keep bits 63:32 of the last counter read
  // A read counts when the mapper answers it, also after presetn has withdrawn it.
  always_ff @(posedge clk_log) begin
    if (rst_log) begin
      expected_high <= 32'd0;
    end else if (u_bank.state == MAP_WAIT && access_done && !access_clear) begin
      expected_high <= access_data[63:32];
    end
  end

  // Note each MAP_DATA_HI read as the bank takes it
  always_ff @(posedge clk_log) begin
    high_read <= !rst_log && u_bank.start && !request_write && request_address == MAP_DATA_HI;
    high_answer <= expected_high;
  end

  // Check the answer, and the register behind it for the induction
  always_comb begin
    if (initialized && high_read) begin
      assert (acknowledge);
      assert (acknowledge_read_data == high_answer);
    end
  end

  always_comb begin
    if (initialized && HELPERS) begin
      assert (u_bank.map_data_high == expected_high);
    end
  end

endmodule
