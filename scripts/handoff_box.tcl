set level $::env(LEVEL)
set corner $::env(CORNER)
set kit $::env(KIT)
set views $::env(HANDOFF)/$level
set work $::env(HANDOFF)/work/$level
set reference $::env(REFERENCE)
source scripts/handoff_figures.tcl

proc read_list {path} {
  set channel [open $path]
  set words [split [string trim [read $channel]] \n]
  close $channel
  return $words
}

# the level as one instance of its Liberty view
# The cells are read too, because the constraints derate the memory by its library cell.
foreach lib [read_list $kit/lib_$corner.list] {
  read_liberty $lib
}
read_liberty $views/${level}_$corner.lib
read_verilog $work/$level.box.v
link_design ${level}_box

# constraints of the view, each reference register replaced by its clock arrival in the netlist timing
set latency {}
foreach line [read_list $reference] {
  if {[lindex $line 0] eq "latency"} {
    dict set latency [lindex $line 1] [lindex $line 2] [lindex $line 3]
  }
}
# Commands are joined from their continued lines. A probe bound ends on a pin inside the level, which the
# box does not have, so it is left out.
set commands {}
set pending ""
foreach line [read_list $work/$level.liberty.$corner.sdc] {
  append pending $line
  if {[string index $pending end] eq "\\"} {
    set pending [string range $pending 0 end-1]
    continue
  }
  lappend commands $pending
  set pending ""
}
set lines {}
foreach line $commands {
  if {[string match "current_design *" $line] || [string match "set_*_delay -probe *" $line]} continue
  if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> command direction delay options pin ports]} {
    if {![regexp {(?:^|\s)-(min|max)(?:\s|$)} $options -> side] || [string match *-clock_fall* $options]
        || ![dict exists $latency $side $pin]} {
      error "no clock arrival for: $line"
    }
    set arrival [dict get $latency $side $pin]
    set delay [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
    set line [format "%s %.3f %s %s" $command $delay $options $ports]
  }
  lappend lines $line
}
set sdc $work/$level.box.$corner.sdc
set channel [open $sdc w]
puts $channel [join $lines \n]
close $channel
read_constraints $sdc

write_figures $work/$level.box.$corner.txt $sdc $::env(PORTS)
