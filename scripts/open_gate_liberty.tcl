# The kit's clock gates put a condition on their clock arc that turns it off while the gate is held open
# by the scan enable, so in shift mode no edge would pass and the gated registers would go untimed. Each
# Liberty file that holds that condition is read from a copy without it.
proc read_liberty_open_gates {libs folder} {
  file mkdir $folder
  set changed 0
  foreach lib $libs {
    if {[file extension $lib] eq ".lib"} {
      set channel [open $lib]
      set text [read $channel]
      close $channel
      set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
      if {$count} {
        set lib $folder/[file tail $lib]
        set channel [open $lib w]
        puts -nonewline $channel $text
        close $channel
        incr changed $count
      }
      unset text
    }
    read_liberty $lib
  }
  return $changed
}
