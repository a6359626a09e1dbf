source flow/setup.tcl
read_db $out/global_place.odb
read_sdc $sdc_func

# flops by clock domain
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    error "scan flop [$inst getName] has [llength $clocks] clocks"
  }
  dict lappend flops [get_name [lindex $clocks 0]] $inst
}

# chain order by location
# Each chain of a domain takes one vertical band of the die, walked in a serpentine of horizontal strips,
# so neighbouring flops follow each other and no chain crosses a domain.
proc serpentine {insts strip} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / $strip}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

set strip [expr {round($scan_strip * $dbu)}]
set chain_count 0
foreach clock [dict keys $flops] {
  set chains [lmap chain $scan_chains { if {[lindex $chain 0] ne $clock} continue; set chain }]
  if {![llength $chains]} {
    error "no scan chain is planned for clock $clock"
  }
  set by_x [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} [dict get $flops $clock]]
  set per_chain [expr {([llength $by_x] + [llength $chains] - 1) / [llength $chains]}]
  set index 0
  foreach chain $chains {
    lassign $chain clock scan_in scan_out
    set members [serpentine [lrange $by_x [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]] $strip]
    incr index

    # scan input drives the first flop
    set previous [[$block findBTerm $scan_in] getNet]
    foreach inst $members {
      set input [$inst findITerm SI]
      if {[$input getNet] ne "NULL"} { $input disconnect }
      $input connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_[$inst getName]"]
        [$inst findITerm QN] connect $previous
      }
    }

    # last flop drives the scan output, and the constant that drove it goes
    set port [$block findBTerm $scan_out]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
      set next "NULL"
      foreach term [$old getITerms] {
        set driver [$term getInst]
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set next [$input getNet] }
        }
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $old
      set old $next
    }
    puts "chain $scan_in to $scan_out: [llength $members] flops on $clock"
    incr chain_count
  }
}
if {$chain_count != [llength $scan_chains]} {
  error "stitched $chain_count of [llength $scan_chains] chains"
}

write_db $out/scan_stitch.odb
write_def $out/scan_stitch.def
