# Session setup
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set design $::env(DESIGN)
set_thread_count $::env(THREADS)

# Read the SS libraries
source $platform/liberty_suppressions.tcl
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
  }
}
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
