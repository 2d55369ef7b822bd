// Burst queue for map updates

module burst_queue
  import fec_pkg::*;
(
  input  logic             clk_log,
  input  logic             rst_log,

  input  event_bundle_t    bundle,
  input  logic             bundle_toggle,

  output logic             new_bundle,
  output event_bundle_t    captured_bundle,

  output logic             head_valid,
  output logic [2:0]       head_corrected,
  output logic [2:0][2:0]  head_lane,
  output logic [2:0][4:0]  head_position,
  output logic [2:0][1:0]  head_class,
  input  logic             head_pop,

  output logic [31:0]      bundle_drop
);

  localparam int DEPTH = 16;

  logic toggle_copy;
  logic [2:0] captured_corrected;
  logic push;
  logic drop;

  logic [2:0] entry_corrected [DEPTH];
  logic [2:0][2:0] entry_lane [DEPTH];
  logic [2:0][4:0] entry_position [DEPTH];
  logic [2:0][1:0] entry_class [DEPTH];
  logic [2:0][2:0] captured_lane;
  logic [2:0][4:0] captured_position;
  logic [2:0][1:0] captured_class;
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [4:0] count;

  // Capture a new bundle from clk_flit
  // The copy also follows the toggle in reset. A bundle launched before
  // the reset is then not taken after it.
  always_ff @(posedge clk_log) begin
    toggle_copy <= bundle_toggle;
  end

  always_ff @(posedge clk_log) begin
    if (rst_log) begin
      new_bundle <= 1'b0;
    end else begin
      new_bundle <= bundle_toggle != toggle_copy;
    end
  end

  always_ff @(posedge clk_log) begin
    if (bundle_toggle != toggle_copy) begin
      captured_bundle <= bundle;
    end
  end

  // Queue only bundles with a correction
  for (genvar codeword = 0; codeword < 3; codeword++) begin : g_field
    assign captured_corrected[codeword] = captured_bundle.correction[codeword].corrected;
    assign captured_lane[codeword] = {captured_bundle.correction[codeword].lane_high,
                                      captured_bundle.correction[codeword].byte_index[0]};
    assign captured_position[codeword] = captured_bundle.correction[codeword].position;
    assign captured_class[codeword] = captured_bundle.correction[codeword].error_class;
  end

  assign push = new_bundle && |captured_corrected && count != 5'(DEPTH);
  assign drop = new_bundle && |captured_corrected && count == 5'(DEPTH);

  // Store the map fields
  always_ff @(posedge clk_log) begin
    if (push) begin
      entry_corrected[write_pointer] <= captured_corrected;
      entry_lane[write_pointer] <= captured_lane;
      entry_position[write_pointer] <= captured_position;
      entry_class[write_pointer] <= captured_class;
    end
  end

  // Move the pointers
  always_ff @(posedge clk_log) begin
    if (rst_log) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (head_pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count <= count + 5'(push) - 5'(head_pop);
    end
  end

  // Present the head
  assign head_valid = count != 5'd0;
  assign head_corrected = entry_corrected[read_pointer];
  assign head_lane = entry_lane[read_pointer];
  assign head_position = entry_position[read_pointer];
  assign head_class = entry_class[read_pointer];

  // Count dropped bundles
  always_ff @(posedge clk_log) begin
    if (rst_log) begin
      bundle_drop <= 32'd0;
    end else if (drop) begin
      bundle_drop <= bundle_drop + 32'd1;
    end
  end

endmodule
