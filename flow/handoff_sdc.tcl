source flow/handoff_setup.tcl
set mode $::env(MODE)
set name $level.$mode.$corner

# sign-off constraints on extracted wires
# The port budgets count from the register nearest the mean clock arrival, which is measured when the
# SDC is read, so the extraction goes in first and again after the SDC's loads.
read_spef $source/final.spef
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
foreach extra $::env(EXTRA_SDC) { read_sdc $extra }
read_spef $source/final.spef

# slack that the written constraints must reproduce
set channel [open $work/$name.slack w]
puts $channel [format "setup %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $channel [format "hold %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $channel

write_sdc -no_timestamp $views/$name.sdc

# write_sdc leaves out -probe, and read back without it a bound to an inner pin cuts every path through
# that pin. Each such bound of the constraints is a probe, so the flag is written in again.
set channel [open $views/$name.sdc]
set text [read $channel]
close $channel
set probes [regsub -all {(?n)^(set_(?:max|min)_delay)((?:[^\n]*\\\n)*?[^\n]*-to \[get_pins )} $text {\1 -probe\2} text]
set channel [open $views/$name.sdc w]
puts -nonewline $channel $text
close $channel
puts "$probes bounds to inner pins written as probes"
