# two rows of eight macros, T1 on the pin edge, each way a facing pair, pairs back to back
proc check_macros {macros} {
  set rows {}
  foreach macro $macros {
    set name [$macro getName]
    if {![regexp {u_t([01])_w([0-3])\.u_(high|low)\.} $name -> table way half]} {
      fail "macro $name is not a way macro"
      continue
    }
    set orient [$macro getOrient]
    set expected [expr {$half eq "high" ? "MY" : "R0"}]
    if {$orient ne $expected} {
      fail "macro $name is $orient, not $expected"
    }
    dict set rows $table $way $half [$macro getBBox]
  }
  set die_middle [expr {([$::die yMin] + [$::die yMax]) / 2}]
  foreach table {0 1} {
    for {set way 0} {$way < 4} {incr way} {
      if {![dict exists $rows $table $way high] || ![dict exists $rows $table $way low]} {
        fail "way $way of T$table is not a pair of macros"
        continue
      }
      set high [dict get $rows $table $way high]
      set low [dict get $rows $table $way low]
      set channel [um [expr {[$low xMin] - [$high xMax]}]]
      if {$channel < 8.0 || $channel > 10.0} {
        fail [format "channel of T%d way %d is %.2f um" $table $way $channel]
      }
      if {[$high yMin] != [$low yMin]} {
        fail "the macros of T$table way $way are not in one row"
      }
      set south [expr {[$high yMax] < $die_middle}]
      if {$south != $table} {
        fail "T$table way $way is not in its row"
      }
      if {$way > 0 && [dict exists $rows $table [expr {$way - 1}] low]} {
        set previous [dict get $rows $table [expr {$way - 1}] low]
        if {[$previous xMax] != [$high xMin]} {
          fail "T$table ways [expr {$way - 1}] and $way do not abut"
        }
      }
    }
  }
}
