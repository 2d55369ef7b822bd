# fec_analyzer scan outputs in functional mode
# Read after func.sdc. The flow's own stages leave these ports free.

# Scan outputs
# In func mode each scan output follows the last flop of its chain, and nothing outside reads
# it. Each is timed against its chain's clock with half that clock's period. The stitch gives
# clk_lane chains 0 to 14, clk_flit 15 to 33, clk_log 34 to 38 and pclk chain 39
# (flow/scan_stitch.tcl shares the chains by flop count; flow/eco_setup.tcl stops if a chain's
# last flop is not on the clock that times its output here).
foreach {clock first last} {clk_lane 0 14 clk_flit 15 33 clk_log 34 38 pclk 39 39} {
  set chain_outputs {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend chain_outputs "scan_out\[$chain\]"
  }
  set budget [expr {[get_property [get_clocks $clock] period] / 2}]
  set chain_arrival [at_mean_arrival $clock]
  set_output_delay {*}$chain_arrival -max $budget [get_ports $chain_outputs]
  set_output_delay {*}$chain_arrival -min 0 [get_ports $chain_outputs]
}
