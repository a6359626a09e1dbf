set level $::env(LEVEL)
set corner ss
source flow/$level.settings.tcl
set channel [open $::env(KIT)/lef.list]
foreach lef [split [string trim [read $channel]] \n] {
  read_lef $lef
}
close $channel
foreach lef $extra_lefs {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures {}
proc fail {text} {
  lappend ::failures $text
}
proc um {value} {
  expr {double($value) / $::dbu}
}
source scripts/check_floorplan_$level.tcl

proc pin_side {box die} {
  set gaps [dict create \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}] \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
  lindex [lsort -integer -stride 2 -index 1 $gaps] 0
}

proc expected_side {name} {
  foreach {pattern sides} $::pin_sides {
    if {[string match $pattern $name]} { return $sides }
  }
  return {}
}

# the port that clocks an instance, through buffers, inverters and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq ""} { return "" }
    set net ""
    foreach pin {CLK A} {
      set term [$driver findITerm $pin]
      if {$term ne "NULL" && [$term getNet] ne "NULL"} {
        set net [$term getNet]
        break
      }
    }
    if {$net eq ""} { return "" }
  }
  return ""
}

# utilization
set macro_area 0.0
set cell_area 0.0
set macros {}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match SDFH* [$master getName]]} {
    lappend flops $inst
  }
}
set core [$block getCoreArea]
set utilization [expr {($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
puts [format "utilization %.3f (cells %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]
if {$utilization < $utilization_range_min || $utilization > $utilization_range_max} {
  fail [format "utilization %.3f outside %.2f to %.2f" $utilization $utilization_range_min $utilization_range_max]
}

# keep-outs around macros
# Rows are checked rather than cells, so the check holds before legalization too.
set halo [expr {round($macro_halo * $dbu) - 1}]
foreach macro $macros {
  set box [$macro getBBox]
  foreach row [$block getRows] {
    set other [$row getBBox]
    if {[$other xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$other xMax] &&
        [$other yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$other yMax]} {
      fail "row [$row getName] lies in the keep-out of [$macro getName]"
      break
    }
  }
}

# pin sides and layers
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} continue
  set pins [$port getBPins]
  if {![llength $pins]} {
    fail "port $name has no pin"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set side [pin_side $box $die]
      set expected [expected_side $name]
      if {$layer ni $pin_layers} {
        fail "pin $name is on $layer"
      }
      if {$side ni $expected} {
        fail "pin $name is on the $side edge, not $expected"
      }
    }
  }
}
foreach name $centred_pins {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  if {abs($middle - $centre) > 2 * $dbu} {
    fail [format "pin %s is %.1f um from the centre of its edge" $name [um [expr {$middle - $centre}]]]
  }
}

# macro rows and orientation
check_macros $macros

# scan chains
set stitched {}
foreach chain $scan_chains {
  lassign $chain clock scan_in scan_out
  set net [[$block findBTerm $scan_in] getNet]
  set count 0
  while 1 {
    set next ""
    foreach term [$net getITerms] {
      if {[[$term getMTerm] getName] eq "SI"} {
        set next [$term getInst]
        break
      }
    }
    if {$next eq ""} break
    if {[dict exists $stitched [$next getName]]} {
      fail "chain $scan_in loops at [$next getName]"
      break
    }
    dict set stitched [$next getName] $clock
    incr count
    set net [[$next findITerm QN] getNet]
  }
  set ends [lmap term [$net getBTerms] { $term getName }]
  if {$scan_out ni $ends} {
    fail "chain from $scan_in ends at [join $ends] after $count flops, not at $scan_out"
  }
  puts "chain $scan_in to $scan_out: $count flops"
}
foreach flop $flops {
  if {![dict exists $stitched [$flop getName]]} {
    fail "scan flop [$flop getName] is on no chain"
  }
}
dict for {name clock} $stitched {
  set root [clock_root [$block findInst $name]]
  if {$root ne $clock} {
    fail "scan flop $name on a $clock chain is clocked from $root"
  }
}

# routing layers
set tech [ord::get_db_tech]
if {[[$tech findLayer $max_routing_layer] getRoutingLevel] > [[$tech findLayer $limit_top_layer] getRoutingLevel]} {
  fail "routing reaches $max_routing_layer, above $limit_top_layer"
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "floorplan check: [llength $failures] failures"
  exit 1
}
puts "floorplan check passed"
