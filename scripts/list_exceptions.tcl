proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set mode [setting MODE func]
set sdcs [setting SDC constraints/sess_top.$mode.sdc]
set top_netlist [setting TOP_NETLIST build/sess_top/final.v]
set top_spef [setting TOP_SPEF build/sess_top/final.spef]
set part_lib [setting PART_LIB build/sess_part/views/sess_part_ss.lib]
set out [setting OUT build/exceptions/$mode]
set script [file normalize [info script]]
set started [clock milliseconds]

proc fail {text} {
  puts "FAIL $text"
  puts "exceptions $::mode: FAIL"
  exit 1
}

proc elapsed {} {
  format "%.0f s" [expr {([clock milliseconds] - $::started) / 1000.0}]
}

proc relative {path} {
  foreach sdc $::sdcs {
    if {[file normalize $path] eq [file normalize $sdc]} { return $sdc }
  }
  set root [file normalize [pwd]]/
  set path [file normalize $path]
  expr {[string first $root $path] == 0 ? [string range $path [string length $root] end] : $path}
}

# inputs
if {$mode ni {func shift}} { fail "mode $mode is neither func nor shift" }
if {![info exists ::env(KIT)]} { fail "KIT is not set" }
foreach path [list $::env(KIT)/lib_ss.list $part_lib $top_netlist $top_spef {*}$sdcs] {
  if {![file readable $path] || [file size $path] == 0} { fail "$path is missing or empty" }
}
file mkdir $out
file delete {*}[glob -nocomplain $out/*.endpoints] $out/exceptions.rpt $out/exceptions.tsv

# cells, with each partition as its timing model
# The sign-off reads the top this way, so its endpoints are the partitions' pins, not their registers.
# The sign-off opens the kit's clock gates for scan in a copy of their Liberty, and so does this script.
suppress_msg 1212 1010
source scripts/open_gate_liberty.tcl
set channel [open $::env(KIT)/lib_ss.list]
set libs [split [string trim [read $channel]] \n]
close $channel
if {[read_liberty_open_gates [concat $libs [list $part_lib]] $out/liberty] == 0} {
  fail "no clock gate arc of the kit was opened for scan"
}

# netlist without fillers, taps and decaps
set channel [open $top_netlist]
set text [read $channel]
close $channel
regsub -all -line {^\s*(FILLER|TAPCELL|DECAP)\w* \S+ \(\);\n} $text {} text
set channel [open $out/top.v w]
puts -nonewline $channel $text
close $channel
unset text
read_verilog $out/top.v
if {[catch {link_design -no_black_boxes sess_top} message] || $message == 0} {
  fail "sess_top does not link: $message"
}
file delete $out/top.v
if {![read_spef $top_spef]} { fail "$top_spef was not read" }
puts "read the top ([elapsed])"

# exception commands
# Path exceptions are held back while the SDC is read, so that every one can be matched against all paths.
set path_exceptions {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
set other_exceptions {set_case_analysis set_logic_one set_logic_zero set_logic_dc set_disable_timing set_sense
  set_clock_sense set_disable_inferred_clock_gating set_min_pulse_width set_max_time_borrow}
set undoing {unset_path_exceptions unset_case_analysis unset_disable_timing unset_clock_groups}
set calls {}

proc site {} {
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] ne $::script} {
      return [relative [dict get $frame file]]:[dict get $frame line]
    }
  }
  return ""
}

proc record {command args} {
  lappend ::calls [list $command [site] $args]
  if {$command in $::other_exceptions} { uplevel 1 [list ::sta::$command {*}$args] }
}

foreach command [concat $path_exceptions $other_exceptions $undoing] {
  if {[info commands ::$command] eq ""} continue
  rename ::$command {}
  interp alias {} ::$command {} record $command
}

# constraints
# The port budgets take the mean arrival at the registers, which counts only once the tree is built.
set ::clock_tree_built 1
foreach sdc $sdcs {
  if {[catch {source $sdc} message]} {
    fail "$sdc: $message"
  }
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
puts "read [join $sdcs {, }], [llength $calls] exception calls ([elapsed])"

# lines of the constraints
set sources {}
proc lines_of {file} {
  if {![dict exists $::sources $file]} {
    set channel [open $file]
    dict set ::sources $file [split [read $channel] \n]
    close $channel
  }
  dict get $::sources $file
}

proc text_at {site} {
  if {![regexp {^(.*):(\d+)$} $site -> file number]} { return "" }
  set lines [lrange [lines_of $file] $number-1 end]
  set text ""
  foreach line $lines {
    append text [string trim [string trimright $line \\]] " "
    if {![regexp {\\$} $line]} break
  }
  string trim $text
}

# every line that names an exception must have been read as one
set unparsed {}
set seen {}
foreach call $calls {
  lassign $call command site
  if {$site eq ""} {
    lappend unparsed "$command came from no line of a file"
    continue
  }
  dict set seen $site 1
  if {$command in $undoing} { lappend unparsed "$site: $command takes back earlier constraints, which this listing does not follow" }
}
set pattern "(^|\[^\\w\])([join [concat $path_exceptions $other_exceptions $undoing] |])(\[^\\w\]|\$)"
set files [lsort -unique [concat [lmap sdc $sdcs { relative $sdc }] [lmap call $calls { regsub {:\d+$} [lindex $call 1] {} }]]]
foreach file $files {
  set number 0
  set continued 0
  foreach line [lines_of $file] {
    incr number
    if {!$continued} { set start $number }
    set continued [regexp {\\$} $line]
    if {[regexp {^\s*#} $line] || ![regexp $pattern $line -> - command]} continue
    if {![dict exists $seen $file:$start]} {
      lappend unparsed "$file:$number: $command was never called from this line (a proc, a string or a branch not taken)"
    }
  }
}

# options of the path exceptions
set keyed {-from -rise_from -fall_from -to -rise_to -fall_to -through -rise_through -fall_through -comment -name -group}
set flags {
  set_false_path {-setup -hold -rise -fall -reset_path}
  set_multicycle_path {-setup -hold -rise -fall -start -end -reset_path}
  set_max_delay {-rise -fall -ignore_clock_latency -reset_path -probe}
  set_min_delay {-rise -fall -ignore_clock_latency -reset_path -probe}
  set_clock_groups {-logically_exclusive -physically_exclusive -asynchronous -allow_paths}
}
set values {set_false_path 0 set_multicycle_path 1 set_max_delay 1 set_min_delay 1 set_clock_groups 0}

proc parse {command arguments} {
  set parsed [dict create from {} through {} to {} groups {} words {}]
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    if {$word in $::keyed} {
      if {$at + 1 == [llength $arguments]} { error "$word has no value" }
      set value [lindex $arguments [incr at]]
      switch -glob -- $word {
        *from - *to {
          set side [regsub {^-(rise_|fall_)?} $word {}]
          if {[llength [dict get $parsed $side]]} { error "more than one -$side" }
          dict set parsed $side [list $word $value]
        }
        *through { dict lappend parsed through $word $value }
        -group { dict lappend parsed groups $value }
      }
    } elseif {$word in [dict get $::flags $command]} {
      dict lappend parsed options $word
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      error "option $word is not understood"
    } else {
      dict lappend parsed words $word
    }
  }
  set words [dict get $parsed words]
  if {[llength $words] != [dict get $::values $command]} { error "[llength $words] values where [dict get $::values $command] is expected: $words" }
  if {[llength $words] && ![string is double -strict [lindex $words 0]]} { error "value [lindex $words 0] is not a number" }
  if {$command eq "set_clock_groups" && ![llength [dict get $parsed groups]]} { error "no -group" }
  return $parsed
}

# Searches named by an exception, each {from through to}. A clock group blocks the paths each way between
# it and every other group, or every other clock.
proc searches {command parsed} {
  if {$command ne "set_clock_groups"} {
    return [list [list [dict get $parsed from] [dict get $parsed through] [dict get $parsed to]]]
  }
  set groups [lmap group [dict get $parsed groups] { get_clocks $group }]
  if {[llength $groups] == 1} {
    lappend groups [lmap clock [all_clocks] { if {$clock in [lindex $groups 0]} continue; set clock }]
  }
  set found {}
  foreach one $groups {
    foreach other $groups {
      if {$one ne $other} { lappend found [list [list -from $one] {} [list -to $other]] }
    }
  }
  return $found
}

set parsed {}
foreach call $calls {
  lassign $call command site arguments
  if {$command ni $path_exceptions} continue
  if {[catch {parse $command $arguments} result]} {
    lappend unparsed "$site: $command: $result"
    continue
  }
  dict set parsed $site $result
}

# register clock pins of each clock
set clock_pins {}
set register_clocks {}
set registers {}
foreach clock [all_clocks] {
  if {[$clock is_virtual]} continue
  set name [get_name $clock]
  dict set clock_pins $name [all_registers -clock $clock -clock_pins]
  foreach pin [dict get $clock_pins $name] {
    dict lappend register_clocks [get_full_name $pin] $name
    dict set registers [get_full_name [$pin instance]] 1
  }
}

# Register clock pins among the starts of a search, for one clock. A search without -from starts anywhere.
proc starts_of {from clock} {
  if {![llength $from]} { return [dict get $::clock_pins $clock] }
  sta::parse_clk_inst_port_pin_arg [lindex $from 1] clocks instances pins
  set found {}
  if {$clock in [lmap other $clocks { get_name $other }]} { set found [dict get $::clock_pins $clock] }
  foreach instance $instances {
    set own [lmap pin [get_pins -of_objects $instance] { if {![dict exists $::register_clocks [get_full_name $pin]]} continue; set pin }]
    if {![llength $own]} { error "[lindex $from 0] names [get_full_name $instance], which is no register" }
    foreach pin $own {
      if {$clock in [dict get $::register_clocks [get_full_name $pin]]} { lappend found $pin }
    }
  }
  foreach pin $pins {
    if {[$pin is_top_level_port]} continue
    set name [get_full_name $pin]
    if {![dict exists $::register_clocks $name]} { error "[lindex $from 0] names $name, which is neither a port nor a register clock pin" }
    if {$clock in [dict get $::register_clocks $name]} { lappend found $pin }
  }
  return $found
}

proc ends {side args} {
  find_timing_paths -path_delay $side -group_path_count 10000000 {*}$args
}

proc clock_name {clock} {
  expr {$clock in {NULL {}} ? "unclocked" : [get_name $clock]}
}

# clock of one side of a path, or the port with its clock
proc side {pin clock} {
  if {![$pin is_top_level_port]} { return $clock }
  expr {$clock eq "unclocked" ? "port" : "port ($clock)"}
}

# bank or bus of an endpoint, without bit and generate indices
proc bank {pin capture} {
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} { return "port [regsub {\[\d+\]$} $name {}]" }
  regexp {^(.*)/([^/]+)$} $name -> instance terminal
  if {$capture eq "unclocked" && ![dict exists $::registers $instance]} { return "logic pins, where a bounded path ends" }
  regsub {\$_\w+$} $instance {} instance
  regsub -all {\[\d+\]} $instance {[*]} instance
  regsub {^u_part\d+$} $instance {u_part*} instance
  return $instance/$terminal
}

# Delay limits cut no path and give the unclocked ports theirs, so they stand during the search.
foreach call $calls {
  lassign $call command site arguments
  if {$command in {set_max_delay set_min_delay} && [dict exists $parsed $site]} { ::sta::$command {*}$arguments }
}

# A search before any arrivals leaves out the clock gating checks that the timer infers.
sta::worst_slack_cmd max

# endpoints under each exception
# They are counted as the sign-off counts them: the distinct ends of all paths that a call names, before
# any false path or multicycle path is applied, summed over the calls of one line.
set sites {}
foreach call $calls {
  lassign $call command site arguments
  if {$site ni $sites} {
    lappend sites $site
    set kind($site) $command
    set count($site) 0
    set listed($site) {}
    set pairs($site) {}
    set same($site) {}
  }
  if {$command ni $path_exceptions || ![dict exists $parsed $site]} continue
  set endpoints {}
  foreach search [searches $command [dict get $parsed $site]] {
    lassign $search from through to
    set captured {}
    foreach end [ends min_max {*}$from {*}$through {*}$to] {
      set pin [$end pin]
      set name [get_full_name $pin]
      set start [get_property $end startpoint]
      set capture [clock_name [$end target_clk]]
      if {![dict exists $endpoints $name] || [$end min_max] eq "max"} {
        dict set endpoints $name [list [bank $pin $capture] [side $start [clock_name [get_property $end startpoint_clock]]] \
          [side $pin $capture] [get_full_name $start]]
      }
      if {![$pin is_top_level_port] && $capture ne "unclocked"} { dict set captured $capture $name $pin }
    }

    # paths from a register to a register of the same clock
    # A -rise_from or -fall_from is taken as -from, so an exception on one edge is judged on both.
    if {[llength $from]} { set from [list -from [lindex $from 1]] }
    dict for {clock targets} $captured {
      if {[catch {starts_of $from $clock} starts]} {
        lappend unparsed "$site: $command: $starts"
        break
      }
      if {![llength $starts]} continue
      foreach end [ends min_max -from $starts {*}$through -to [dict values $targets]] {
        set start [get_property $end startpoint]
        if {[$start is_top_level_port] || [clock_name [get_property $end startpoint_clock]] ne $clock
            || [clock_name [$end target_clk]] ne $clock} continue
        dict set same($site) [get_full_name [$end pin]] [list [get_full_name $start] $clock]
      }
    }
  }
  incr count($site) [dict size $endpoints]
  dict for {name row} $endpoints {
    lassign $row group launch capture
    dict incr pairs($site) "$launch to $capture"
    dict set listed($site) $name $row
  }
}
puts "searched [llength $sites] exceptions ([elapsed])"

# report
set lines {}
set rows {}
set total 0
set inside 0
foreach site $sites {
  set command $kind($site)
  lappend lines "$command at $site" "  [text_at $site]"
  if {$command ni $path_exceptions} {
    lappend lines "  no path exception: the sign-off counts it among the exceptions, but no endpoints under it" ""
    lappend rows [list $mode $command $site - - -]
    continue
  }
  if {![dict exists $parsed $site]} {
    lappend lines "  not understood, so not searched" ""
    lappend rows [list $mode $command $site ? ? ?]
    continue
  }
  regexp {^(.*):(\d+)$} $site -> file number
  set list $out/[file rootname [file tail $file]]_$number.endpoints
  set channel [open $list w]
  puts $channel [join {endpoint group launch capture startpoint} \t]
  set groups {}
  foreach name [lsort -dictionary [dict keys $listed($site)]] {
    set row [dict get $listed($site) $name]
    puts $channel [join [concat [list $name] $row] \t]
    dict incr groups [lindex $row 0]
  }
  close $channel
  set clocks [join [lmap {pair number} $pairs($site) { format "%s %d" $pair $number }] ", "]
  set answer [expr {[dict size $same($site)] ? "yes" : "no"}]
  lappend lines "  endpoints $count($site), listed in $list" "  clocks: $clocks" "  same-clock register to register: $answer"
  dict for {end start} $same($site) {
    lappend lines "    [lindex $start 0] to $end on [lindex $start 1]"
  }
  lappend lines "  groups:"
  foreach {group number} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
    lappend lines [format "    %6d  %s" $number $group]
  }
  lappend lines ""
  lappend rows [list $mode $command $site $count($site) $clocks $answer]
  incr total $count($site)
  if {$answer eq "yes"} { incr inside }
}
set channel [open $out/exceptions.rpt w]
puts $channel [join $lines \n]
close $channel
set channel [open $out/exceptions.tsv w]
foreach row $rows {
  puts $channel [join $row \t]
}
close $channel
puts [join $lines \n]

# verdict
set failures $unparsed
foreach site $sites {
  if {$kind($site) in $path_exceptions && [dict exists $parsed $site] && !$count($site)} {
    lappend failures "$kind($site) at $site matches no path"
  }
  if {![dict size $same($site)]} continue
  set end [lindex [dict keys $same($site)] 0]
  lassign [dict get $same($site) $end] start clock
  set text "$kind($site) at $site covers [dict size $same($site)] same-clock register endpoints, as $start to $end on $clock"
  if {$mode eq "func"} {
    lappend failures $text
  } else {
    puts "NOTE $text"
  }
}
foreach failure $failures {
  puts "FAIL $failure"
}
set paths [llength [lmap site $sites { if {$kind($site) ni $path_exceptions} continue; set site }]]
puts [format "exceptions %s: %d exceptions (%d path exceptions, %d others), %d excepted endpoints, %d with a same-clock register path, %s" \
  $mode [llength $sites] $paths [expr {[llength $sites] - $paths}] $total $inside [elapsed]]
if {[llength $failures]} {
  puts "exceptions $mode: FAIL"
  exit 1
}
puts "exceptions $mode: PASS"
