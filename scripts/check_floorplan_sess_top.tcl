# eight partitions in two rows of four, the south row mirrored, plain channels of at most 12 um
proc check_macros {macros} {
  set rows {}
  foreach macro $macros {
    set name [$macro getName]
    if {[[$macro getMaster] getName] ne "sess_part"} {
      fail "macro $name is not a partition"
      continue
    }
    set box [$macro getBBox]
    set north [expr {[$box yMin] > ([$::die yMin] + [$::die yMax]) / 2}]
    set expected [expr {$north ? "R0" : "MX"}]
    if {[$macro getOrient] ne $expected} {
      fail "partition $name is [$macro getOrient], not $expected"
    }
    dict lappend rows $north [list [$box xMin] $box $name]
  }
  foreach north {0 1} {
    set row [lsort -integer -index 0 [expr {[dict exists $rows $north] ? [dict get $rows $north] : {}}]]
    if {[llength $row] != 4} {
      fail "row [expr {$north ? "north" : "south"}] holds [llength $row] partitions"
      continue
    }
    for {set column 1} {$column < 4} {incr column} {
      set left [lindex $row [expr {$column - 1}] 1]
      set right [lindex $row $column 1]
      set gap [expr {[$right xMin] - [$left xMax]}]
      if {$gap > round(12.0 * $::dbu) + 1} {
        fail [format "channel before column %d is %.3f um, over 12 um" $column [um $gap]]
      }
    }
  }
}
