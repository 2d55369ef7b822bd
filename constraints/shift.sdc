# fec_analyzer scan shift mode
source /opt/signoff/sdc.tcl
set_units -time ps -capacitance fF

# test_clk
create_clock -name test_clk -period 10000 [get_ports test_clk]
set_clock_uncertainty -setup 300 [get_clocks test_clk]
set_clock_uncertainty -hold 10 [get_clocks test_clk]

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
# Shift mode: every root mux selects test_clk, the divider is held, the clock gates are open
# and every scan flop takes SI.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# The functional clocks are stopped low while the tester shifts.
set_case_analysis 0 [get_ports {clk_lane pclk}]

# Scan ports
set test_arrival [at_mean_arrival test_clk]
set_input_delay {*}$test_arrival -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$test_arrival -min 3000 [get_ports {scan_in[*]}]
set_output_delay {*}$test_arrival -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$test_arrival -min 0 [get_ports {scan_out[*]}]

# Functional ports
# The tester holds every functional input steady while it shifts, resets released.
set_case_analysis 1 [get_ports {rst_n presetn}]
set_case_analysis 0 [get_ports {phy_rx_data[*] phy_rx_valid[*] cap_tready paddr[*] psel penable pwrite pwdata[*]}]

# Masked outputs
# The functional outputs and the forwarded clocks toggle while the chains shift, and the tester
# masks all of them. Their hold window closes 200 ps before the mean register clock, because
# the phy_ctl registers are clocked early for their pin timing and the pclk registers hang on a
# short tree of their own.
set masked_outputs [get_ports {phy_ctl_slip[*] phy_ctl_precode[*] cap_tdata[*] cap_tuser[*] cap_tvalid cap_tlast trg_rec_valid trg_rec_data[*] prdata[*] pready pslverr irq cap_clk trg_clk}]
set_output_delay {*}$test_arrival -max 3000 $masked_outputs
set_output_delay {*}$test_arrival -min 200 $masked_outputs
