// Error mapper against its access-lane mutant

module access_lane_miter
  import fec_pkg::*;
#(
  parameter bit HELPERS = 1'b1,
  parameter bit START_IDLE = 1'b0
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

  input  logic             head_valid,
  input  logic [2:0]       head_corrected,
  input  logic [2:0][2:0]  head_lane,
  input  logic [2:0][4:0]  head_position,
  input  logic [2:0][1:0]  head_class
);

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

  logic reference_pop;
  logic reference_busy;
  logic reference_done;
  logic [63:0] reference_data;
  logic mutant_pop;
  logic mutant_busy;
  logic mutant_done;
  logic [63:0] mutant_data;

  logic [4:0] access_stage;
  logic registers_equal;

  // Drive both mappers from the register bank
  // The bank takes its answers from the reference copy. Equal outputs at every
  // cycle mean that the bank would act the same on either copy.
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
    .access_done           (reference_done),
    .access_data           (reference_data),
    .sweep_start           (sweep_start),
    .sweep_busy            (reference_busy)
  );

  error_mapper u_reference (
    .clk_log        (clk_log),
    .rst_log        (rst_log),
    .head_valid     (head_valid),
    .head_corrected (head_corrected),
    .head_lane      (head_lane),
    .head_position  (head_position),
    .head_class     (head_class),
    .head_pop       (reference_pop),
    .sweep_start    (sweep_start),
    .sweep_busy     (reference_busy),
    .access_valid   (access_valid),
    .access_clear   (access_clear),
    .access_address (access_address),
    .access_done    (reference_done),
    .access_data    (reference_data)
  );

  error_mapper_mutant u_mutant (
    .clk_log        (clk_log),
    .rst_log        (rst_log),
    .head_valid     (head_valid),
    .head_corrected (head_corrected),
    .head_lane      (head_lane),
    .head_position  (head_position),
    .head_class     (head_class),
    .head_pop       (mutant_pop),
    .sweep_start    (sweep_start),
    .sweep_busy     (mutant_busy),
    .access_valid   (access_valid),
    .access_clear   (access_clear),
    .access_address (access_address),
    .access_done    (mutant_done),
    .access_data    (mutant_data)
  );

  // Start from any state that both copies share, with the reset in the first cycle
  // The idle start is the state at the end of the reset sweep, so that a short
  // check reaches a map access without first passing the 128-cycle sweep.
  always_ff @(posedge clk_log) begin
    initialized <= 1'b1;
  end

  always_comb begin
    if (!initialized) begin
      assume (registers_equal);
      assume (u_reference.access_lane == u_mutant.access_lane);
      if (START_IDLE) begin
        assume (!rst_log);
        assume (u_bank.state == 2'd0);
        assume (!u_bank.acknowledge);
        assume (!access_valid);
        assume (u_reference.issued == 3'b000);
        assume (!u_reference.sweep_busy);
        assume (!u_reference.access_pending);
        assume (u_reference.issue_valid == '0);
        assume (!u_reference.access_in_issue);
        assume (u_reference.modify_valid == '0);
        assume (!u_reference.access_in_modify);
        assume (u_reference.write_valid == '0);
        assume (u_reference.last_valid == '0);
        assume (!reference_done);
      end else begin
        assume (rst_log);
      end
    end
  end

  // Give both copies the same memory read data
  // The memory pins are checked equal below, so equal memories would return
  // equal data.
  always_comb begin
    assume (u_reference.read_data == u_mutant.read_data);
  end

  // Compare every register but the access lane
  assign registers_equal = u_reference.issued == u_mutant.issued
                           && u_reference.sweep_busy == u_mutant.sweep_busy
                           && u_reference.sweep_address == u_mutant.sweep_address
                           && u_reference.access_pending == u_mutant.access_pending
                           && u_reference.access_pending_clear == u_mutant.access_pending_clear
                           && u_reference.access_pending_address == u_mutant.access_pending_address
                           && u_reference.issue_valid == u_mutant.issue_valid
                           && u_reference.access_in_issue == u_mutant.access_in_issue
                           && u_reference.issue_op == u_mutant.issue_op
                           && u_reference.issue_address == u_mutant.issue_address
                           && u_reference.modify_valid == u_mutant.modify_valid
                           && u_reference.access_in_modify == u_mutant.access_in_modify
                           && u_reference.modify_op == u_mutant.modify_op
                           && u_reference.modify_address == u_mutant.modify_address
                           && u_reference.write_valid == u_mutant.write_valid
                           && u_reference.last_valid == u_mutant.last_valid
                           && u_reference.write_address == u_mutant.write_address
                           && u_reference.write_data == u_mutant.write_data
                           && u_reference.last_address == u_mutant.last_address
                           && u_reference.last_data == u_mutant.last_data
                           && u_reference.access_done == u_mutant.access_done
                           && u_reference.access_data == u_mutant.access_data;

  // Follow the one access in flight
  assign access_stage = {access_valid, u_reference.access_pending, u_reference.access_in_issue,
                         u_reference.access_in_modify, reference_done};

  // Check the outputs and the memory pins
  always_comb begin
    if (initialized) begin
      assert (mutant_pop == reference_pop);
      assert (mutant_busy == reference_busy);
      assert (mutant_done == reference_done);
      assert (mutant_data == reference_data);
      for (int lane = 0; lane < LANES; lane++) begin
        assert ((u_mutant.issue_valid[lane] && u_mutant.issue_op != 2'd2)
                == (u_reference.issue_valid[lane] && u_reference.issue_op != 2'd2));
        assert (u_mutant.issue_address[lane] == u_reference.issue_address[lane]);
        assert (u_mutant.write_valid[lane] == u_reference.write_valid[lane]);
        assert (u_mutant.write_address[lane] == u_reference.write_address[lane]);
        assert (u_mutant.write_data[lane] == u_reference.write_data[lane]);
      end
    end
  end

  // Check the invariants that carry the induction
  // The bank starts a map access only from IDLE and stays in MAP_WAIT until
  // access_done, so at most one access is in the mapper. The mutant's lane is
  // then inverted in bit 0 in the issue stage and right again in the modify stage.
  // The check on a broken copy leaves them out, so that it fails at an output.
  always_comb begin
    if (initialized) begin
      assert ((access_stage & (access_stage - 5'd1)) == 5'd0);
      if (access_stage != 5'd0) begin
        assert (u_bank.state == MAP_WAIT);
      end
    end
    if (initialized && HELPERS) begin
      assert (registers_equal);
      assert (u_mutant.access_lane[2:1] == u_reference.access_lane[2:1]);
      if (u_reference.access_in_issue) begin
        assert (u_mutant.access_lane[0] != u_reference.access_lane[0]);
      end
      if (u_reference.access_in_modify) begin
        assert (u_mutant.access_lane[0] == u_reference.access_lane[0]);
      end
    end
  end

endmodule
