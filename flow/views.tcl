# Hand-off views: parasitics and abstract
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/settings.tcl
read_db $build/final.odb
set block [ord::get_db_block]

# Extract the parasitics
# The kit has one set of extraction rules, so every corner gets the same RC.
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $corners {
  write_spef $build/views/${design}_$corner.spef
}

# Write the abstract
write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
