# floorplan of an ECO: the new netlist in the frame of the layout it starts from
source flow/setup.tcl

read_verilog $out/synth/netlist.v
link_design $design
read_sdc $sdc_func
source $platform/setRC.tcl
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# taps and supply pins of the frame, which the netlist lacks
set block [ord::get_db_block]
set channel [open $out/frame.def]
set text [read $channel]
close $channel
regexp {\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS} $text -> components
foreach {line name master} [regexp -all -inline -line {^\s*- (\S+) (\S+) } $components] {
  if {[$block findInst $name] ne "NULL"} continue
  odb::dbInst_create $block [[ord::get_db] findMaster $master] $name
}
regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins
foreach {line name net direction use} [regexp -all -inline -line {^\s*- (\S+) \+ NET (\S+) \+ SPECIAL \+ DIRECTION (\S+) \+ USE (\S+)} $pins] {
  if {[$block findBTerm $name] ne "NULL"} continue
  set port [odb::dbBTerm_create [$block findNet $net] $name]
  $port setIoType $direction
  $port setSigType $use
}
unset text

read_def -floorplan_initialize $out/frame.def
global_connect

# every instance of the frame placed, and every port pinned
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {([$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_ENDCAP}) && ![$inst isPlaced]} {
    error "[$inst getName] of the frame is not placed"
  }
}
foreach port [$block getBTerms] {
  if {![llength [$port getBPins]]} {
    error "port [$port getName] has no pin in the frame"
  }
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer
write_db $out/floorplan.odb
