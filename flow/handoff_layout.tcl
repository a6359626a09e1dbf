source flow/handoff_setup.tcl

# abstract for the floorplan of the level above
write_abstract_lef -bloat_occupied_layers $views/$level.lef

# netlist for physical verification, every cell with its supply pins
write_verilog -include_pwr_gnd $work/$level.pv.v

# netlist for simulation, without cells that have supply pins only
# Fill, tap and decap cells have no function, and the kit models none of the LVT and SLVT fillers.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} { set signal 1 }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $work/$level.sim.v

# wrapper that holds the level as one black box under its own port names, for timing through its views
set directions {}
set bits {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> name bit]} {
    dict lappend bits $name $bit
  }
  dict set directions $name [string tolower [$bterm getIoType]]
}
set lines [list "module ${level}_box ([join [dict keys $directions] {, }]);"]
dict for {name direction} $directions {
  set range ""
  if {[dict exists $bits $name]} {
    set indices [lsort -integer [dict get $bits $name]]
    if {[llength $indices] != [lindex $indices end] - [lindex $indices 0] + 1} { error "bus $name has gaps" }
    set range " \[[lindex $indices end]:[lindex $indices 0]\]"
  }
  lappend lines "  $direction$range $name;"
}
lappend lines "  $level box ([join [lmap name [dict keys $directions] { format ".%s(%s)" $name $name }] {, }]);" endmodule
set channel [open $work/$level.box.v w]
puts $channel [join $lines \n]
close $channel
