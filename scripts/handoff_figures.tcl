# The reader warns that the inner pin of a probe bound is no endpoint, which a probe needs not be. Only
# that warning, for a pin that a probe bound of the file names, is let through.
proc unexpected_messages {path messages} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set probe_pins [regexp -all -inline {(?n)^set_(?:max|min)_delay -probe(?:[^\n]*\\\n)*?[^\n]*-to \[get_pins \{([^\}]+)\}\]} $text]
  set kept {}
  foreach message [split $messages \n] {
    if {[regexp {(?:STA-1551\]|Warning 1551:).*'([^']+)' is not a valid endpoint} $message -> pin]} {
      set named 0
      foreach {- probe} $probe_pins { if {$probe eq $pin} { set named 1 } }
      if {$named} continue
    }
    lappend kept $message
  }
  string trim [join $kept \n]
}

# An SDC that the timer reads with a message would leave the comparison on other constraints.
proc read_constraints {path} {
  sta::redirect_string_begin
  set status [catch {read_sdc $path} error]
  set messages [unexpected_messages $path [string trim [sta::redirect_string_end]]]
  if {$status} { error "$path does not read: $error" }
  if {$messages ne ""} { error "$path reads with messages:\n$messages" }
}

proc worst_slack {side args} {
  set slacks [lmap path [find_timing_paths {*}$args -path_delay $side -group_path_count 1] { get_property $path slack }]
  if {![llength $slacks]} { return none }
  format %.3f [tcl::mathfunc::min {*}$slacks]
}

# worst slack of the level, of its port paths and of a few ports, and the clock arrival at each reference
# register of the constraints, one figure a line
proc write_figures {path sdc ports} {
  set lines {}
  foreach {side check} {max setup min hold} {
    set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    if {abs($slack) > 1e6} {
      lappend lines "$check all none"
    } else {
      lappend lines [format "%s all %.3f" $check $slack]
    }
    lappend lines "$check inputs [worst_slack $side -from [all_inputs -no_clocks]]"
    lappend lines "$check outputs [worst_slack $side -to [all_outputs]]"
    foreach name $ports {
      set port [get_ports $name]
      if {![llength $port]} { error "no port $name" }
      set through [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
      lappend lines "$check $name [worst_slack $side $through $port]"
    }
  }

  # A budget with a reference register counts from that register's clock arrival, the late one for -max
  # and the early one for -min.
  set channel [open $sdc]
  set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $channel]]]
  close $channel
  foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> name
    set pin [get_pins $name]
    lappend lines "latency max $name [format %.3f [get_property $pin arrival_max_rise]]"
    lappend lines "latency min $name [format %.3f [get_property $pin arrival_min_rise]]"
  }

  set channel [open $path w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}
