source flow/handoff_setup.tcl
source scripts/handoff_figures.tcl
set mode $::env(MODE)
set name $level.$mode.$corner
set sdc $views/$name.sdc

proc fail {text} {
  puts "FAIL $text"
  puts "sdc $::name: FAIL"
  exit 1
}

# nothing of the flow or the sign-off may be read at run time
set channel [open $sdc]
set lines [split [read $channel] \n]
close $channel
foreach line $lines {
  if {[regexp {(^|[;\[\s])source\s} $line]} { fail "$sdc sources a file: $line" }
  if {[regexp {/opt/|build/|\$::?env} $line]} { fail "$sdc names a path of the flow or the sign-off: $line" }
}

# fresh session, the written SDC on extracted wires
read_spef $source/final.spef
sta::redirect_string_begin
set status [catch {read_sdc $sdc} error]
set messages [string trim [sta::redirect_string_end]]
if {$status} { fail "$sdc does not read: $error" }
set messages [unexpected_messages $sdc $messages]
if {$messages ne ""} { fail "$sdc reads with messages:\n$messages" }
read_spef $source/final.spef

# same worst slack as the sign-off constraints
set channel [open $work/$name.slack]
set expected [read $channel]
close $channel
set found [dict create setup [sta::time_sta_ui [sta::worst_slack_cmd max]] hold [sta::time_sta_ui [sta::worst_slack_cmd min]]]
if {[dict size $expected] != 2 || ![dict exists $expected setup] || ![dict exists $expected hold]} {
  fail "$work/$name.slack does not hold a setup and a hold slack"
}
set differences 0
foreach side {setup hold} {
  set slack [dict get $found $side]
  if {![string is double -strict $slack] || abs($slack) > 1e6} { fail "no $side slack was found" }
  set line [format "%s: %.3f ps from the written SDC, %.3f ps from constraints/%s.%s.sdc" \
    $side $slack [dict get $expected $side] $level $mode]
  puts $line
  if {abs($slack - [dict get $expected $side]) > 0.0005} {
    puts "FAIL $line"
    incr differences
  }
}
if {$differences} {
  puts "sdc $name: FAIL"
  exit 1
}
puts "sdc $name: PASS"
