# fec_analyzer functional mode
source /opt/signoff/sdc.tcl
set_units -time ps -capacitance fF

# clk_lane
create_clock -name clk_lane -period 1000 [get_ports clk_lane]
set_clock_uncertainty -setup 30 [get_clocks clk_lane]
set_clock_uncertainty -hold 10 [get_clocks clk_lane]

# clk_flit
# Generated on the output of its clock gate, which passes every second clk_lane pulse, so it is
# high for 500 ps and low for 1500 ps and rises and falls with clk_lane.
create_generated_clock -name clk_flit -source [get_ports clk_lane] -edges {1 2 5} \
  [get_pins u_clock_reset.u_flit_gate.u_icg/GCLK]
set_clock_uncertainty -setup 60 [get_clocks clk_flit]
set_clock_uncertainty -hold 10 [get_clocks clk_flit]

# clk_log
# Generated on its clock gate like clk_flit. The gate passes every fourth clk_lane pulse, each of
# them one that the clk_flit gate passes too.
create_generated_clock -name clk_log -source [get_ports clk_lane] -edges {1 2 9} \
  [get_pins u_clock_reset.u_log_gate.u_icg/GCLK]
set_clock_uncertainty -setup 120 [get_clocks clk_log]
set_clock_uncertainty -hold 10 [get_clocks clk_log]

# cap_clk and trg_clk
# Forwarded copies of clk_flit and clk_log, generated on their own output ports so that the
# capture and trigger budgets count from the pin.
create_generated_clock -name cap_clk -source [get_pins u_clock_reset.u_flit_gate.u_icg/GCLK] \
  -master_clock clk_flit -divide_by 1 [get_ports cap_clk]
set_clock_uncertainty -setup 60 [get_clocks cap_clk]
set_clock_uncertainty -hold 10 [get_clocks cap_clk]
create_generated_clock -name trg_clk -source [get_pins u_clock_reset.u_log_gate.u_icg/GCLK] \
  -master_clock clk_log -divide_by 1 [get_ports trg_clk]
set_clock_uncertainty -setup 120 [get_clocks trg_clk]
set_clock_uncertainty -hold 10 [get_clocks trg_clk]

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# Propagate the built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# OCV derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Macro derates
# The fakeram and fakeregfile views are typical only, so they carry 10% each way.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Mode
# Functional mode: every root mux selects its functional clock and every scan flop takes D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# The tester drives test_clk and the scan inputs only in shift mode, and they are held low
# otherwise, so they carry no functional paths.
set_case_analysis 0 [get_ports test_clk]
set_case_analysis 0 [get_ports {scan_in[*]}]

# PHY interface
set lane_arrival [at_mean_arrival clk_lane]
set_input_delay {*}$lane_arrival -max 650 [get_ports {phy_rx_data[*] phy_rx_valid[*]}]
set_input_delay {*}$lane_arrival -min 650 [get_ports {phy_rx_data[*] phy_rx_valid[*]}]
set_output_delay -clock clk_lane -max 650 [get_ports {phy_ctl_slip[*] phy_ctl_precode[*]}]
set_output_delay -clock clk_lane -min 0 [get_ports {phy_ctl_slip[*] phy_ctl_precode[*]}]

# Capture interface
set capture_outputs [get_ports {cap_tdata[*] cap_tuser[*] cap_tvalid cap_tlast}]
set_output_delay -clock cap_clk -max 900 $capture_outputs
set_output_delay -clock cap_clk -min 0 $capture_outputs
set_input_delay -clock cap_clk -max 800 [get_ports cap_tready]
set_input_delay -clock cap_clk -min 800 [get_ports cap_tready]

# Trigger interface
set_output_delay -clock trg_clk -max 2000 [get_ports {trg_rec_valid trg_rec_data[*]}]
set_output_delay -clock trg_clk -min 0 [get_ports {trg_rec_valid trg_rec_data[*]}]

# APB interface
set apb_arrival [at_mean_arrival pclk]
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq}]
set_input_delay {*}$apb_arrival -max 5000 $apb_inputs
set_input_delay {*}$apb_arrival -min 5000 $apb_inputs
set_output_delay {*}$apb_arrival -max 5000 $apb_outputs
set_output_delay {*}$apb_arrival -min 0 $apb_outputs

# Asynchronous resets
# rst_n and presetn are asynchronous and enter two-flop synchronizers on clk_lane and pclk.
# Each path is bounded by the synchronizer's period, and hold has no meaning across it.
set_input_delay -clock clk_lane 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# pclk crossings
# pclk is asynchronous to the link clocks. Its crossings are two-flop synchronizers and data
# held stable by the handshake, so each is bounded by the destination period and has no hold
# check.
set_max_delay -ignore_clock_latency 4000 -from [get_clocks pclk] -to [get_clocks clk_log]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_log]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_log] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_log] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_lane] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_lane] -to [get_clocks pclk]
