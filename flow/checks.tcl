source flow/setup.tcl
read_db $out/$::env(STAGE).odb
set failures {}

# constraints that match nothing
# The reader only warns on an empty match, so its messages are counted here.
set sdc_log $out/$::env(STAGE).sdc.log
foreach sdc [list $sdc_func $sdc_shift] {
  log_begin $sdc_log
  read_sdc $sdc
  log_end
  set channel [open $sdc_log]
  set messages [regexp -all -inline -line {^.*STA-(0363|0366|0367|0368|0473).*$} [read $channel]]
  close $channel
  if {[llength $messages]} {
    lappend failures "$sdc: [llength $messages] constraints match nothing"
  }
}

# unconstrained endpoints in both modes
foreach sdc [list $sdc_func $sdc_shift] {
  read_sdc $sdc
  source $platform/setRC.tcl
  with_output_to_variable text { check_setup -unconstrained_endpoints }
  if {[regexp {There (is|are) ([0-9]+) unconstrained endpoint} $text -> verb count]} {
    lappend failures "$sdc: $count unconstrained endpoints"
  }
}

# macros placed legally
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend failures "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps $other"
    }
  }
  lappend boxes $name $box
}

# supplies
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$term getMTerm] getName] is not connected"
    }
  }
}
# The grid is checked on a legalized copy in memory, since cells off their rows touch no rail.
detailed_placement
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply $net: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "[llength $failures] checks failed at $::env(STAGE)"
}
puts "checks passed at $::env(STAGE)"
