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
  logic divider_stop;
  logic divider_clear;
  logic [1:0] count_phase;
  logic flit_enable;
  logic log_enable;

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
    rst_lane <= (state != RUNNING);
    divider_stop <= (state == STOPPED);
    divider_clear <= (state == STOPPED) && (count >= 6'(CLEAR_CYCLE));
  end

  // Count the clk_lane cycles of each divided period
  // The enables are decoded from the count, so every start state gives legal pulses. The stop
  // holds both enables low, so both clocks stop low after a whole pulse. The clear loads 2, so
  // that both gates pass the first pulse after the stop together.
  always_ff @(posedge clk_lane_root) begin
    if (test_mode || divider_clear) begin
      count_phase <= 2'd2;
    end else if (!divider_stop) begin
      count_phase <= count_phase + 2'd1;
    end
  end

  assign flit_enable = count_phase[0] && !divider_stop;
  assign log_enable = (count_phase == 2'd3) && !divider_stop;

  // Gate clk_lane into the divided clocks
  // clk_flit passes every second clk_lane pulse and clk_log every fourth, so each clk_log pulse
  // is a clk_flit pulse. In test_mode both gates are open and pass test_clk.
  clock_gate u_flit_gate (
    .clk         (clk_lane_root),
    .enable      (flit_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_flit)
  );

  clock_gate u_log_gate (
    .clk         (clk_lane_root),
    .enable      (log_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_log)
  );

  // Forward the divided clocks
  assign cap_clk = clk_flit;
  assign trg_clk = clk_log;

  // Take the datapath reset into each divided domain
  always_ff @(posedge clk_flit) begin
    rst_flit <= rst_lane;
  end

  always_ff @(posedge clk_log) begin
    rst_log <= rst_lane;
  end

  // Copy the datapath reset to pclk
  sync_bit #(.STAGES(2)) u_dp_reset_sync (
    .clk (pclk_root),
    .d   (rst_lane),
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
