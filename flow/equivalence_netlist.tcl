source flow/setup.tcl
read_db $out/$::env(STAGE).odb

# scan outputs leave the copy that is compared with the RTL, which ties them low
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  if {[string match scan_out* [$port getName]]} {
    $port disconnect
    odb::dbBTerm_destroy $port
  }
}
write_verilog $out/$::env(STAGE).compare.v
