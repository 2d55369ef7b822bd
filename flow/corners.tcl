# Session setup at the slow and fast corners
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set design $::env(DESIGN)
set_thread_count $::env(THREADS)

# Read the SS and FF libraries
# Sessions that must see one corner alone set CORNERS to that corner.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {SS FF}}]
source $platform/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
  foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner \
        [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]] 0]
    }
  }
  foreach macro $::env(MACROS) {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
