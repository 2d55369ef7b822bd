# Synthesis
yosys -import
source $::env(FLOW_DIR)/settings.tcl

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $build/lib

# Unpack the SS libraries
# ABC reads no compressed Liberty, so every view goes into the build folder as plain text.
set cell_libs {}
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set source [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
    set plain $build/lib/[string map {.gz ""} [file tail $source]]
    exec gzip -dcf $source > $plain
    lappend cell_libs $plain
  }
}
set macro_libs {}
foreach macro $::env(MACROS) {
  lappend macro_libs $lib_dir/$macro.lib
}

# Set the cells that must not be mapped
# DFFHQx4 has no scan twin, so flops must map to DFFHQN.
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* FAx1* HAxp5*} {
  lappend dont_use -dont_use $pattern
}

# Read cells and macros as black boxes
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL
read_slang --top $design --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Elaborate and flatten
# -nofsm keeps each state machine in the RTL's encoding: re-encoding gave the register bank
# state register bits that the RTL does not have, and the sign-off RTL match failed on them.
synth -top $design -flatten -nofsm -run :fine -noabc

# Finish the generic mapping
synth -top $design -run fine:check -noabc

# Keep register names
opt_clean -purge
splitnets
yosys rename -wire {t:$_*DFF*}

# Map flops to the first Vt
set flop_lib [lsearch -inline $cell_libs *SEQ_LVT*]
dfflibmap -liberty $flop_lib {*}$dont_use
opt -purge

# Map logic for delay at the clk_lane period
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use \
  -constr $constraints -D $abc_period_ps

# Clean up and tie constants
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Report cells and area
set stat_args {}
foreach lib [concat $cell_libs $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $build/reports/synth_stat.txt stat {*}$stat_args
tee -q -o $build/reports/synth_stat.json stat -json {*}$stat_args

write_verilog -noexpr -noattr -nohex -nodec $build/synth.v
