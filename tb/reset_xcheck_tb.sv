// Four-state reset check
`timescale 1ns/1ps

module reset_xcheck_tb;

  logic clk_lane = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;
  logic [511:0] phy_rx_data;
  logic [7:0] phy_rx_valid;
  logic cap_tready;
  logic [11:0] paddr;
  logic psel;
  logic penable;
  logic pwrite;
  logic [31:0] pwdata;

  wire [7:0] phy_ctl_slip;
  wire [7:0] phy_ctl_precode;
  wire cap_clk;
  wire [1023:0] cap_tdata;
  wire [63:0] cap_tuser;
  wire cap_tvalid;
  wire cap_tlast;
  wire trg_clk;
  wire trg_rec_valid;
  wire [63:0] trg_rec_data;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire irq;
  wire [39:0] scan_out;

  int errors = 0;
  bit skip_reset;

  fec_analyzer dut (
    .clk_lane        (clk_lane),
    .rst_n           (rst_n),
    .phy_rx_data     (phy_rx_data),
    .phy_rx_valid    (phy_rx_valid),
    .phy_ctl_slip    (phy_ctl_slip),
    .phy_ctl_precode (phy_ctl_precode),
    .cap_clk         (cap_clk),
    .cap_tdata       (cap_tdata),
    .cap_tuser       (cap_tuser),
    .cap_tvalid      (cap_tvalid),
    .cap_tlast       (cap_tlast),
    .cap_tready      (cap_tready),
    .trg_clk         (trg_clk),
    .trg_rec_valid   (trg_rec_valid),
    .trg_rec_data    (trg_rec_data),
    .pclk            (pclk),
    .presetn         (presetn),
    .paddr           (paddr),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .irq             (irq),
    .test_clk        (1'b0),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (40'd0),
    .scan_out        (scan_out)
  );

  always #0.5 clk_lane = ~clk_lane;
  always #5.17 pclk = ~pclk;

  // Check every control output
  task automatic check_controls(input string when);
    logic [31:0] controls;
    controls = {phy_ctl_slip, phy_ctl_precode, cap_tvalid, cap_tlast, trg_rec_valid, pready, pslverr, irq,
                cap_clk, trg_clk};
    if ($isunknown(controls)) begin
      errors++;
      if (errors <= 10) begin
        $display("XCHECK unknown control output %s at %0t: slip=%b precode=%b tvalid=%b tlast=%b rec_valid=%b pready=%b pslverr=%b irq=%b cap_clk=%b trg_clk=%b",
                 when, $time, phy_ctl_slip, phy_ctl_precode, cap_tvalid, cap_tlast, trg_rec_valid, pready, pslverr, irq,
                 cap_clk, trg_clk);
      end
    end
  endtask

  // Check that both divided clocks stop low in the reset, although their enables start unknown
  int stop_errors = 0;

  always @(clk_lane) begin
    if (!skip_reset && $realtime > 28.0 && $realtime < 58.0) begin
      #0.25;
      if (cap_clk !== 1'b0 || trg_clk !== 1'b0) begin
        stop_errors++;
        if (stop_errors <= 10)
          $display("XCHECK divided clock not low in the reset stop at %0t: cap_clk=%b trg_clk=%b", $time, cap_clk, trg_clk);
      end
    end
  end

  initial begin
    skip_reset = $test$plusargs("skip_reset");

    // Drive unknown inputs while both resets are low
    rst_n = skip_reset ? 1'bx : 1'b0;
    presetn = skip_reset ? 1'bx : 1'b0;
    phy_rx_data = 'x;
    phy_rx_valid = 'x;
    cap_tready = 1'bx;
    paddr = 'x;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'bx;
    pwdata = 'x;
    $display("XCHECK reset asserted with unknown inputs%s", skip_reset ? " (reset skipped)" : "");
    #60;

    if (!skip_reset && stop_errors == 0)
      $display("XCHECK divided clocks low in the reset stop");

    // Release both resets with the link idle
    phy_rx_valid = 8'h00;
    phy_rx_data = '0;
    cap_tready = 1'b1;
    if (!skip_reset) begin
      rst_n = 1'b1;
      presetn = 1'b1;
    end
    $display("XCHECK resets released at %0t", $time);

    // Let the internal reset and the map sweep finish
    #800;
    $display("XCHECK checking control outputs from %0t", $time);
    repeat (400) begin
      @(posedge clk_lane);
      check_controls("after reset");
    end

    if (errors == 0 && stop_errors == 0) begin
      $display("XCHECK PASS: no control output unknown after reset");
    end else begin
      $display("XCHECK FAIL: %0d cycles with an unknown control output, %0d samples of a divided clock not low in the stop",
               errors, stop_errors);
    end
    $finish;
  end

endmodule
