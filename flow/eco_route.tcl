# Detailed routing of the ECO
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/settings.tcl
read_db $build/eco_shift.odb

# Route the changed nets
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$clock_max_layer
detailed_route -output_drc $build/reports/eco_route_drc.rpt -verbose 1
check_antennas -report_file $build/reports/eco_antenna.txt

write_db $build/eco.odb
