# SLVT-heavy database copy
set input $::env(CELL_REPORT_INPUT)
set output $::env(CELL_REPORT_OUTPUT)
if {[file normalize $input] eq [file normalize $output]} {
  error "cell_report_bad_input: output $output would overwrite the input"
}
set_thread_count 2
read_db $input
set db [ord::get_db]
set block [ord::get_db_block]

# Collect the standard cells
set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
    continue
  }
  lappend cells $inst
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts "cell_report_bad_input: [llength $cells] cells, $slvt SLVT"

# Swap cells to their SLVT twins until one cell over a quarter
set target [expr {[llength $cells] / 4 + 1}]
foreach inst $cells {
  if {$slvt >= $target} {
    break
  }
  if {![regsub {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] _ASAP7_75t_SL twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr slvt
  }
}
if {$slvt < $target} {
  error "cell_report_bad_input: only $slvt SLVT cells, $target needed"
}
puts [format "cell_report_bad_input: %d SLVT cells, %.3f%%" $slvt [expr {100.0 * $slvt / [llength $cells]}]]

write_db $output
puts "cell_report_bad_input: wrote $output"
