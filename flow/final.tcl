# Final database
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
read_db $build/eco_skew.odb
set block [ord::get_db_block]

# Fill the rows
# Plain fillers only, because decap cells placed after routing can break spacing to the wires.
# Each threshold flavour needs its own fillers, because the rows mix the three implants.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies $block

# Check the bump sites
check_bump_sites $block

# Write the database, the DEF and the netlist
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/final.v
