# Liberty view at one corner
# Each corner gets its own session, since a model written with several corners loaded takes
# the slow clock-to-output at the fast corner too.
source $::env(FLOW_DIR)/corners.tcl
set corner [lindex $corners 0]
read_db $build/final.odb
set ::clock_tree_built 1

# Read the constraints without the clock ports' driving cell
# write_timing_model counts a clock port's driving cell into every arc, and a zero input
# transition set after it does not take it off (2.5 ps on every clock arc at FF on run R4's
# views). The copy drives only the other inputs.
set source [open constraints/func.sdc]
set text [read $source]
close $source
set driver "set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y"
if {[string first "$driver \[all_inputs\]" $text] < 0} {
  error "constraints/func.sdc: no driving cell on all inputs"
}
set copy [open $build/views/func_model_$corner.sdc w]
puts $copy [string map [list "$driver \[all_inputs\]" "$driver \[all_inputs -no_clocks\]"] $text]
close $copy
read_sdc $build/views/func_model_$corner.sdc
read_spef $build/views/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $build/views/${design}_$corner.lib
