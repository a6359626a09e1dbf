source flow/setup.tcl
read_db $out/$::env(STAGE).odb
read_sdc $sdc_func
source $platform/setRC.tcl
estimate_parasitics -placement

# setup at the slow corner, ideal clocks
set report $out/$::env(STAGE).timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report

# cell mix
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set fp [open $report a]
puts $fp "cells $cells slvt $slvt ([format %.1f [expr {100.0 * $slvt / $cells}]]%)"
close $fp
