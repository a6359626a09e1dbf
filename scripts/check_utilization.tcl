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

# core from the rows of the placed outline
set row_height 0.270
set channel [open $::env(DEF)]
set units ""
set core_box {}
while {[gets $channel line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> units]} continue
  if {[regexp {^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)} $line -> x y columns rows step_x step_y]} {
    set x1 [expr {$x + $columns * $step_x}]
    set y1 [expr {$y + round($row_height * $units)}]
    if {$core_box eq ""} {
      set core_box [list $x $y $x1 $y1]
    } else {
      lassign $core_box cx0 cy0 cx1 cy1
      set core_box [list [expr {min($cx0, $x)}] [expr {min($cy0, $y)}] [expr {max($cx1, $x1)}] [expr {max($cy1, $y1)}]]
    }
  }
  if {[string match COMPONENTS* $line]} break
}
close $channel
if {$units eq "" || $core_box eq ""} {
  puts "FAIL $::env(DEF) has no units or no rows"
  exit 1
}
lassign $core_box x0 y0 x1 y1
set core [expr {double($x1 - $x0) * ($y1 - $y0) / $units / $units}]
set start [expr {$area / $core}]
puts [format "utilization at start %.2f%% (%.0f um2 of cells and macros in %.0f um2)" [expr {100 * $start}] $area $core]
# An ECO fills the outline fixed at freeze, so its figure is reported and not held to the start figure.
if {[info exists ::env(REPORT_ONLY)]} {
  puts "utilization reported only"
  exit 0
}
if {abs($start - $utilization) > $utilization_tolerance} {
  puts [format "FAIL utilization at start is not %.0f%%" [expr {100 * $utilization}]]
  exit 1
}
puts "utilization check passed"
