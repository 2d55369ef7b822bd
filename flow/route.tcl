# Detailed routing
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/settings.tcl
read_db $build/global_route.odb
set block [ord::get_db_block]

# Route in detail
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$clock_max_layer
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1

# Check the routed antennas
# The kit's technology LEF carries no antenna rules, so this is expected to find nothing.
check_antennas -report_file $build/reports/antenna.txt

write_db $build/route.odb
