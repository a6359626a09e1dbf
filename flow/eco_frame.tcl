# frame of an ECO from the routed layout it starts from: outline, rows, tracks, pins, macros, taps and
# supply grid, and the places of its registers
source flow/setup.tcl
read_db $start_odb
set block [ord::get_db_block]

# registers and clock gates by name, which synthesis keeps
set channel [open $out/seeds.txt w]
set seeds 0
foreach inst [$block getInsts] {
  if {![regexp $seed_masters [[$inst getMaster] getName]] || ![$inst isPlaced]} continue
  puts $channel [list [$inst getName] {*}[$inst getLocation] [$inst getOrient]]
  incr seeds
}
close $channel

# logic and fill out, with the wires of the port nets
set kept 0
set removed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_ENDCAP}} {
    incr kept
    continue
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  incr removed
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  $net setDoNotTouch 0
  if {![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    continue
  }
  foreach term [$net getITerms] {
    $term disconnect
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Routing rules belong to the wires, not the frame, and the clock tree scripts create theirs anew. The
# database has no way to delete a rule, so the frame's DEF is written without its section of them.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
write_def $out/frame.def
set channel [open $out/frame.def]
set text [read $channel]
close $channel
set rules [regsub {\nNONDEFAULTRULES \d+ ;.*?\nEND NONDEFAULTRULES\n} $text "\n" text]
set channel [open $out/frame.def w]
puts -nonewline $channel $text
close $channel
unset text
puts "frame: $kept macros and taps kept, $removed cells left out, $seeds register places, $rules section of routing rules left out"
