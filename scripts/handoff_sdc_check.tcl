source flow/handoff_setup.tcl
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

# The reader warns that the inner pin of a probe bound is no endpoint, which a probe needs not be. Only
# that warning, for a pin that a probe bound names, is let through.
set probe_pins [regexp -all -inline {(?n)^set_(?:max|min)_delay -probe(?:[^\n]*\\\n)*?[^\n]*-to \[get_pins \{([^\}]+)\}\]} [join $lines \n]]
set kept {}
foreach message [split $messages \n] {
  if {[regexp {STA-1551\].*'([^']+)' is not a valid endpoint} $message -> pin]} {
    set named 0
    foreach {- probe} $probe_pins { if {$probe eq $pin} { set named 1 } }
    if {$named} continue
  }
  lappend kept $message
}
set messages [string trim [join $kept \n]]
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
