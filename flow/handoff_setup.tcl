set level $::env(LEVEL)
set kit $::env(KIT)
set handoff $::env(HANDOFF)
set blocks [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : ""}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set source [expr {[info exists ::env(SOURCE)] ? $::env(SOURCE) : "build/$level"}]
set views $handoff/$level
set work $handoff/work/$level
file mkdir $views $work

proc read_list {path} {
  set channel [open $path]
  set words [split [string trim [read $channel]] \n]
  close $channel
  return $words
}

# routed level, hardened blocks from their own hand-off views
# The signed-off database has a newer schema than OpenROAD reads, so the level comes from its DEF.
foreach lef [read_list $kit/lef.list] {
  read_lef $lef
}
foreach block $blocks {
  read_lef $handoff/$block/$block.lef
}
read_def $source/final.def

# cells and blocks at one corner
if {$corner ne ""} {
  foreach lib [read_list $kit/lib_$corner.list] {
    read_liberty $lib
  }
  foreach block $blocks {
    read_liberty $handoff/$block/${block}_$corner.lib
  }
}
