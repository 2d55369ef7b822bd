// Datapath reset order from clock_reset

module reset_order_proof (
  input  logic clk_lane,
  input  logic pclk,
  input  logic test_clk,
  input  logic test_mode,
  input  logic rst_n,
  input  logic presetn,
  input  logic outputs_idle
);

  logic clk_lane_root;
  logic clk_flit;
  logic clk_log;
  logic pclk_root;
  logic cap_clk;
  logic trg_clk;
  logic rst_lane;
  logic rst_flit;
  logic rst_log;
  logic rst_apb;
  logic dp_reset_p;
  logic seen;
  logic copy;
  logic ordered;

  clock_reset u_clock_reset (.*);

  first_reset u_first_reset (.*);

  // Check the order with every input free, test_mode included
  always_comb begin
    assert (ordered);
  end

  // Reach both steps of the first reset
  always_comb begin
    cover (seen && !copy);
    cover (copy);
  end

endmodule
