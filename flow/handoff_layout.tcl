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
