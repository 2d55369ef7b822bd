// First datapath reset seen by the divided domains

module first_reset (
  input  logic clk_flit,
  input  logic clk_log,
  input  logic rst_flit,
  input  logic rst_log,
  output logic seen,
  output logic copy,
  output logic ordered
);

  // Mark the first clk_flit edge that samples rst_flit high
  // This is the edge at which event_builder first loads the reset value of its
  // bundle toggle. The copy follows at clk_log edges, like the burst queue's copy.
  always_ff @(posedge clk_flit) begin
    seen <= seen || rst_flit;
  end

  always_ff @(posedge clk_log) begin
    copy <= seen;
  end

  // Require rst_log high until a clk_log edge has taken the mark
  assign ordered = seen == copy || rst_log;

endmodule
