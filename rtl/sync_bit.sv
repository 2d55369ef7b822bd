// Bit synchronizer

module sync_bit #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic [STAGES:0] stage;

  // Use plain non-scan flops by name, so that scan insertion and the crossing checks
  // find every synchronizer stage. Each stage inverts, so an odd chain inverts its output
  // to keep logic off the first stage input.
  assign stage[0] = d;

  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    DFFHQNx1_ASAP7_75t_R u_flop (
      .CLK (clk),
      .D   (stage[i]),
      .QN  (stage[i+1])
    );
  end

  if (STAGES % 2 == 0) begin : g_even
    assign q = stage[STAGES];
  end else begin : g_odd
    assign q = ~stage[STAGES];
  end

endmodule
