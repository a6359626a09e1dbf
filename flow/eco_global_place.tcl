# global placement of an ECO: registers and clock gates stand where the start has them, with the status
# that the settings give them (FIRM holds them through global placement), and the logic is put among them
source flow/setup.tcl
read_db $out/scan_swap.odb
read_sdc $sdc_func
source $platform/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]
set channel [open $out/seeds.txt]
set seeded {}
while {[gets $channel line] >= 0} {
  lassign $line name x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![regexp $seed_masters [[$inst getMaster] getName]]} continue
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $seed_status
  lappend seeded $inst
}
close $channel
set registers [llength [lmap inst [$block getInsts] { if {![regexp $seed_masters [[$inst getMaster] getName]]} continue; set inst }]]
puts "seeds: [llength $seeded] of $registers registers and clock gates placed as in the start"

global_placement -density $placement_density -timing_driven -incremental
foreach inst $seeded {
  $inst setPlacementStatus PLACED
}

write_db $out/global_place.odb
