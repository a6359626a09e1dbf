set level $::env(LEVEL)
set corner $::env(CORNER)
set kit $::env(KIT)
set handoff $::env(HANDOFF)
set work $handoff/work/$level
source scripts/handoff_figures.tcl

proc read_list {path} {
  set channel [open $path]
  set words [split [string trim [read $channel]] \n]
  close $channel
  return $words
}

# the whole block from the simulation netlist, which holds every level and no physical cells
foreach lib [read_list $kit/lib_$corner.list] {
  read_liberty $lib
}
read_verilog $handoff/$level/$level.sim.v
if {![link_design -no_black_boxes $level]} { error "$level does not link" }

# constraints of the views, then the extraction of each level
read_constraints $work/$level.liberty.$corner.sdc
if {![read_spef $handoff/$level/$level.spef]} { error "$level.spef was not read" }
foreach block $::env(BLOCKS) {
  set insts [get_cells -filter "ref_name == $block" *]
  if {![llength $insts]} { error "$level holds no $block" }
  foreach inst $insts {
    if {![read_spef -path [get_full_name $inst] $handoff/$block/$block.spef]} { error "$block.spef was not read for [get_full_name $inst]" }
  }
}

# Tie cells drive nets without wires, so a few drivers may go without parasitics, as in flat timing.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] || $unannotated > 10} {
  error "parasitics missing: $annotation"
}
puts [string trim $annotation]

write_figures $work/$level.flat.$corner.txt $work/$level.liberty.$corner.sdc $::env(PORTS)
