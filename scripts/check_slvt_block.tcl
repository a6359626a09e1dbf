set corner ss
source flow/sess_part.settings.tcl
if {[info exists ::env(SLVT_LIMIT)]} {
  set slvt_share_limit $::env(SLVT_LIMIT)
}
set partition sess_part

proc fail {text} {
  puts "FAIL $text"
  puts "block SLVT check: FAIL"
  exit 1
}

# standard cells of a DEF, without taps, fill and decaps, and the instances of the partition
proc count_cells {path} {
  global partition
  if {![file readable $path]} { fail "$path is missing" }
  set channel [open $path]
  set text [read $channel]
  close $channel
  set components [regexp -inline {\nCOMPONENTS \d+ ;.*?\nEND COMPONENTS} $text]
  if {![llength $components]} { fail "$path has no components" }
  set cells 0
  set slvt 0
  set instances 0
  foreach {line master} [regexp -all -inline -line {^\s*- \S+ (\S+)} [lindex $components 0]] {
    if {$master eq $partition} {
      incr instances
      continue
    }
    if {![string match *_ASAP7_75t_* $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
  }
  if {!$cells} { fail "$path holds no standard cells" }
  list $cells $slvt $instances
}

lassign [count_cells $::env(TOP_DEF)] top_cells top_slvt instances
lassign [count_cells $::env(PART_DEF)] part_cells part_slvt
if {!$instances} { fail "$::env(TOP_DEF) holds no instance of $partition" }

# whole block: the top's own cells and every instance of the partition
set block_cells [expr {$top_cells + $instances * $part_cells}]
set block_slvt [expr {$top_slvt + $instances * $part_slvt}]
set failures 0
puts [format "%-12s %8s %8s %7s" level cells slvt share]
foreach {level cells slvt} [list sess_top $top_cells $top_slvt $partition $part_cells $part_slvt \
    "block" $block_cells $block_slvt] {
  set share [expr {100.0 * $slvt / $cells}]
  puts [format "%-12s %8d %8d %6.1f%%" $level $cells $slvt $share]
  if {$share > $slvt_share_limit} {
    puts [format "FAIL %s SLVT share %.1f%% over %s%%" $level $share $slvt_share_limit]
    incr failures
  }
}
set summary [format "top %.1f%%, partition %.1f%%, block %.1f%% of %d cells (%d partitions), limit %s%%" \
  [expr {100.0 * $top_slvt / $top_cells}] [expr {100.0 * $part_slvt / $part_cells}] \
  [expr {100.0 * $block_slvt / $block_cells}] $block_cells $instances $slvt_share_limit]
if {$failures} {
  puts "block SLVT check: FAIL, $summary"
  exit 1
}
puts "block SLVT check: PASS, $summary"
