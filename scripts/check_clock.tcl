set level $::env(LEVEL)
set corner ss
source flow/$level.settings.tcl

proc read_list {path} {
  set channel [open $path]
  set words [split [string trim [read $channel]] \n]
  close $channel
  return $words
}

foreach lef [concat [read_list $::env(KIT)/lef.list] $extra_lefs] {
  read_lef $lef
}
foreach lib [concat [read_list $::env(KIT)/lib_ss.list] $extra_libs] {
  read_liberty $lib
}
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $sdc_func
source $::env(PLATFORM)/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# clock pins of flops and memories
# Clock gates are no sinks. A memory's clock pin is added by name, because not every timer counts
# macros among the registers.
set failures {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sinks {}
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  set memories 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin is_register_clock] && $name in [lmap found [get_property $pin clocks] { get_name $found }]} {
        dict set sinks [get_full_name $pin] $pin
        incr memories
      }
    }
  }
  if {![dict size $sinks]} {
    lappend failures "$name reaches no flop or memory"
    continue
  }

  # latest rising arrival at the slow corner
  set earliest ""
  set latest ""
  foreach {label pin} $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend failures "$label has no arrival of $name"
      continue
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} { set earliest [list $arrival $label] }
    if {$latest eq "" || $arrival > [lindex $latest 0]} { set latest [list $arrival $label] }
  }
  if {$latest eq ""} continue
  set insertion [lindex $latest 0]
  set skew [expr {$insertion - [lindex $earliest 0]}]
  puts [format "%s: %d sinks (%d memory pins), insertion delay %.1f ps at %s, skew %.1f ps from %s" $name \
    [dict size $sinks] $memories $insertion [lindex $latest 1] $skew [lindex $earliest 1]]
  if {$insertion > $insertion_budget} {
    lappend failures [format "%s: insertion delay %.1f ps over %.0f ps" $name $insertion $insertion_budget]
  }
  if {$skew > $skew_budget} {
    lappend failures [format "%s: skew %.1f ps over %.0f ps" $name $skew $skew_budget]
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "clock check: [llength $failures] failures"
  exit 1
}
puts "clock check passed"
