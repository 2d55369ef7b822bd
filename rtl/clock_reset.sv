// Clocks and resets

module clock_reset (
  input  logic clk_lane,
  input  logic pclk,
  input  logic test_clk,
  input  logic test_mode,
  input  logic rst_n,
  input  logic presetn,
  input  logic outputs_idle,
  output logic clk_lane_root,
  output logic clk_flit,
  output logic clk_log,
  output logic pclk_root,
  output logic cap_clk,
  output logic trg_clk,
  output logic rst_lane,
  output logic rst_flit,
  output logic rst_log,
  output logic rst_apb,
  output logic dp_reset_p
);

  typedef enum logic [1:0] {
    RUNNING,
    FLUSHING,
    STOPPED,
    RESTARTING
  } sequence_state_t;

  localparam int FLUSH_CYCLES = 16;
  localparam int CLEAR_CYCLE = FLUSH_CYCLES + 4;
  localparam int STOP_END_CYCLE = 48;
  localparam int RESTART_CYCLES = 16;

  logic rst_n_sync;
  logic presetn_sync;
  logic reset_request;
  logic flushed;
  sequence_state_t state;
  logic [5:0] count;
  logic datapath_reset;
  logic divider_stop;
  logic divider_clear;
  logic flit_phase;
  logic log_phase;

  // Root clock muxes
  clock_mux u_lane_mux (
    .clk0    (clk_lane),
    .clk1    (test_clk),
    .select  (test_mode),
    .clk_out (clk_lane_root)
  );

  clock_mux u_pclk_mux (
    .clk0    (pclk),
    .clk1    (test_clk),
    .select  (test_mode),
    .clk_out (pclk_root)
  );

  // Synchronize both edges of rst_n
  sync_bit #(.STAGES(2)) u_rst_n_sync (
    .clk (clk_lane_root),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  assign reset_request = ~rst_n_sync;

  // Check that the flush has acted
  assign flushed = rst_flit && rst_log && outputs_idle;

  // Sequence the datapath reset
  // The sequencer has no reset of its own, and an unknown code falls into the default branch.
  // STOPPED goes back to FLUSHING until the flit and log resets are asserted and the valid
  // outputs are low, because a start in STOPPED would otherwise keep the divided clocks stopped
  // with those domains out of reset.
  always_ff @(posedge clk_lane_root) begin
    case (state)
      FLUSHING: begin
        count <= count + 6'd1;
        if (count == 6'(FLUSH_CYCLES - 1)) begin
          state <= STOPPED;
        end
      end
      STOPPED: begin
        if (count != 6'd63) begin
          count <= count + 6'd1;
        end
        if (!reset_request && count >= 6'(STOP_END_CYCLE - 1)) begin
          state <= RESTARTING;
          count <= 6'd0;
        end else if (reset_request && !flushed) begin
          state <= FLUSHING;
          count <= 6'd0;
        end
      end
      RESTARTING: begin
        count <= count + 6'd1;
        if (reset_request) begin
          state <= FLUSHING;
          count <= 6'd0;
        end else if (count == 6'(RESTART_CYCLES - 1)) begin
          state <= RUNNING;
        end
      end
      default: begin
        state <= RUNNING;
        if (reset_request) begin
          state <= FLUSHING;
          count <= 6'd0;
        end
      end
    endcase
  end

  // Register the sequencer outputs
  always_ff @(posedge clk_lane_root) begin
    datapath_reset <= (state != RUNNING);
    rst_lane <= (state != RUNNING);
    divider_stop <= (state == STOPPED);
    divider_clear <= (state == STOPPED) && (count >= 6'(CLEAR_CYCLE));
  end

  // Divide clk_lane by 2 and by 4
  // The stop waits for the state where both phases are low, so no divided clock
  // gets a short high pulse. The later clear changes nothing then, but it brings a
  // divider with an unknown state to zero.
  always_ff @(posedge clk_lane_root) begin
    if (test_mode || divider_clear) begin
      flit_phase <= 1'b0;
      log_phase <= 1'b0;
    end else if (!(divider_stop && !flit_phase && !log_phase)) begin
      flit_phase <= ~flit_phase;
      log_phase <= log_phase ^ ~flit_phase;
    end
  end

  // Divided clock muxes
  clock_mux u_flit_mux (
    .clk0    (flit_phase),
    .clk1    (test_clk),
    .select  (test_mode),
    .clk_out (clk_flit)
  );

  clock_mux u_log_mux (
    .clk0    (log_phase),
    .clk1    (test_clk),
    .select  (test_mode),
    .clk_out (clk_log)
  );

  // Forward the divided clocks
  assign cap_clk = clk_flit;
  assign trg_clk = clk_log;

  // Take the datapath reset into each divided domain
  always_ff @(posedge clk_flit) begin
    rst_flit <= datapath_reset;
  end

  always_ff @(posedge clk_log) begin
    rst_log <= datapath_reset;
  end

  // Copy the datapath reset to pclk
  sync_bit #(.STAGES(2)) u_dp_reset_sync (
    .clk (pclk_root),
    .d   (datapath_reset),
    .q   (dp_reset_p)
  );

  // Synchronize both edges of presetn
  sync_bit #(.STAGES(2)) u_presetn_sync (
    .clk (pclk_root),
    .d   (presetn),
    .q   (presetn_sync)
  );

  always_ff @(posedge pclk_root) begin
    rst_apb <= ~presetn_sync;
  end

endmodule
