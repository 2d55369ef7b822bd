// Half-flit capture bank

module half_capture
  import fec_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  half_flit_t launch_half,
  input  logic       launch_toggle,
  output logic       capture_valid,
  output half_flit_t capture_half
);

  logic toggle_seen;

  // Sample the launch register on every edge
  // The bank has no enable and no reset, so each capture flop takes its D pin straight from a
  // clk_lane launch flop. The toggle copy also runs through reset, so no half is flagged when the
  // reset ends.
  always_ff @(posedge clk) begin
    capture_half <= launch_half;
    toggle_seen <= launch_toggle;
  end

  // Flag a half when the toggle has moved
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= launch_toggle != toggle_seen;
    end
  end

endmodule
