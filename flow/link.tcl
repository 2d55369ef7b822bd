# Netlist database
source $::env(FLOW_DIR)/setup.tcl

# Read the technology and cell views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}

# Link the synthesized netlist
read_verilog $build/synth.v
link_design $design
write_db $build/synth.odb
