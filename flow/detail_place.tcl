source flow/setup.tcl
read_db $out/scan_stitch.odb
read_sdc $sdc_func
source $platform/setRC.tcl
set_dont_use $dont_use

# repair on placement wires
estimate_parasitics -placement
buffer_ports

# Port buffers are held through the repairs, which would otherwise fold some of them into the logic
# behind and leave a port with no cell of its own.
foreach port [[ord::get_db_block] getBTerms] {
  set terms [[$port getNet] getITerms]
  if {[llength $terms] != 1} continue
  set buffer [[lindex $terms 0] getInst]
  if {[regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
    set_dont_touch [get_cells [$buffer getName]]
  }
}
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
global_connect
check_placement

write_db $out/detail_place.odb
write_def $out/detail_place.def
write_verilog $out/detail_place.v
