set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set kit $env(KIT)
set threads $env(THREADS)

proc read_list {path} {
  set channel [open $path]
  set words [split [string trim [read $channel]] \n]
  close $channel
  return $words
}

# libraries
set_thread_count $threads
read_liberty [read_list $kit/lib_ss.list]
read_lef [read_list $kit/lef.list]

# hardened blocks by their views
set blocks [expr {[info exists env(SYNTH_BLOCKS)] ? $env(SYNTH_BLOCKS) : {}}]
set views [expr {[info exists env(SYNTH_VIEWS)] ? $env(SYNTH_VIEWS) : {}}]
foreach block $blocks {
  if {$views eq {}} {
    continue
  }
  read_liberty $views/${block}_ss.lib
  read_lef $views/$block.lef
}

# cells kept out of the netlist
# DFFHQx4 has no scan twin and the level-sensitive and falling-edge cells would not scan. LVT is held
# back for the clock gates that the RTL instantiates, and SLVT is freed only by SYNTH_VT.
set barred {DFFHQx4_* DFFLQ* DHLx* DLLx* *_ASAP7_75t_L}
if {[lsearch $env(SYNTH_VT) SLVT] < 0} {
  lappend barred *_ASAP7_75t_SL
}
set_dont_use $barred

# sources
set boxes [concat {*}[lmap block $blocks { list -blackbox $block }]]
read_rtl -top $top -ignore_assertions {*}$boxes [read_list $env(SYNTH_FILES)]
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# constraints
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# build
synthesize -stages $out/stages
report_results
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 -digits 1 > $out/timing.rpt
report_wns > $out/wns.rpt
report_tns >> $out/wns.rpt

# results
write_netlist $out/netlist.v
write_hints $out/hints
write_register_record $out/registers.tsv
