set level $::env(LEVEL)
set corner ss
source flow/$level.settings.tcl

# synthesized cells and macros
set channel [open $::env(KIT)/lef.list]
foreach lef [split [string trim [read $channel]] \n] {
  read_lef $lef
}
close $channel
read_verilog $::env(NETLIST)
link_design $level
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# core of the placed outline, which equals the die
set channel [open $::env(DEF)]
set head [read $channel 4000]
close $channel
if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $head -> units] ||
    ![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $head -> x0 y0 x1 y1]} {
  puts "FAIL $::env(DEF) has no die area"
  exit 1
}
set core [expr {double($x1 - $x0) * ($y1 - $y0) / $units / $units}]
set start [expr {$area / $core}]
puts [format "utilization at start %.2f%% (%.0f um2 of cells and macros in %.0f um2)" [expr {100 * $start}] $area $core]
if {abs($start - $utilization) > $utilization_tolerance} {
  puts [format "FAIL utilization at start is not %.0f%%" [expr {100 * $utilization}]]
  exit 1
}
puts "utilization check passed"
