# Liberty view at one corner
# Each corner gets its own session, since a model written with several corners loaded takes
# the slow clock-to-output at the fast corner too.
source $::env(FLOW_DIR)/corners.tcl
set corner [lindex $corners 0]
read_db $build/final.odb
set ::clock_tree_built 1

# Read the func constraints without the clock ports' driving cell
# write_timing_model counts a clock port's driving cell into every arc, and a zero input
# transition set after it does not take it off (2.5 ps on every clock arc at FF on run R4's
# views). The copy drives only the other inputs. It takes func_scan.sdc too, because sign-off
# times the scan outputs in func mode with it.
set text ""
foreach path {constraints/func.sdc constraints/func_scan.sdc} {
  set source [open $path]
  append text [read $source] "\n"
  close $source
}
set driver "set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y"
if {[string first "$driver \[all_inputs\]" $text] < 0} {
  error "constraints/func.sdc: no driving cell on all inputs"
}
set copy [open $build/views/func_model_$corner.sdc w]
puts $copy [string map [list "$driver \[all_inputs\]" "$driver \[all_inputs -no_clocks\]"] $text]
close $copy
read_sdc $build/views/func_model_$corner.sdc
read_spef $build/views/${design}_$corner.spef

# Time the divided-clock domains from clk_lane
# Delete the divided and forwarded clocks, so that clk_lane reaches the clk_flit and clk_log
# registers through the two clock gates and each of their arcs counts from the clk_lane rising
# edge on which its gate passes a pulse. write_timing_model writes arcs only against clocks
# defined on input ports, so the ports timed against these four would get none, and cap_clk and
# trg_clk would get arcs on themselves. Deleting a clock also deletes the port delays and the
# pclk crossing exceptions that name it. No arc of a port depends on those exceptions.
delete_generated_clock [get_clocks {cap_clk trg_clk}]
delete_generated_clock [get_clocks {clk_flit clk_log}]

# Time the capture, trigger and scan ports against clk_lane
# The ports keep their func figures, so that a report in this session times them as the model
# sees them. The arcs themselves do not depend on port delays. Chains 15 to 33 are on clk_flit
# and 34 to 38 on clk_log.
set capture_outputs [get_ports {cap_tdata[*] cap_tuser[*] cap_tvalid cap_tlast}]
set_output_delay -clock clk_lane -max 900 $capture_outputs
set_output_delay -clock clk_lane -min 0 $capture_outputs
set_input_delay -clock clk_lane -max 800 [get_ports cap_tready]
set_input_delay -clock clk_lane -min 800 [get_ports cap_tready]
set_output_delay -clock clk_lane -max 2000 [get_ports {trg_rec_valid trg_rec_data[*]}]
set_output_delay -clock clk_lane -min 0 [get_ports {trg_rec_valid trg_rec_data[*]}]
foreach {first last budget} {13 33 1000 34 38 2000} {
  for {set chain $first} {$chain <= $last} {incr chain} {
    set_output_delay -clock clk_lane -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay -clock clk_lane -min 0 [get_ports "scan_out\[$chain\]"]
  }
}

write_timing_model -library_name ${design}_$corner -cell_name $design \
  $build/views/${design}_$corner.lib
