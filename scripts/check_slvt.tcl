set corner ss
source flow/$::env(LEVEL).settings.tcl

# standard cells of the DEF, without taps, fill and decaps
set channel [open $::env(DEF)]
set text [read $channel]
close $channel
set components [regexp -inline {\nCOMPONENTS \d+ ;.*?\nEND COMPONENTS} $text]
if {![llength $components]} {
  puts "FAIL $::env(DEF) has no components"
  exit 1
}
set cells 0
set slvt 0
foreach {line master} [regexp -all -inline -line {^\s*- \S+ (\S+)} [lindex $components 0]] {
  if {![string match *_ASAP7_75t_* $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
if {!$cells} {
  puts "FAIL $::env(DEF) holds no standard cells"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "SLVT share %.1f%% (%d of %d cells)" $share $slvt $cells]
if {$share > $slvt_share_limit} {
  puts [format "FAIL SLVT share over %.0f%%" $slvt_share_limit]
  exit 1
}
puts "SLVT check passed"
