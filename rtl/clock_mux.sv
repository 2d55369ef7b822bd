// Clock multiplexer

module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // The kit has no clock mux cell, so the mux is built from fixed cells that synthesis
  // keeps by name. The generated clocks are defined on u_and_or/Y. The select is static
  // in each mode, so the glitch on a select change does not matter.
  INVx1_ASAP7_75t_R u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_and_or (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
