set level $::env(LEVEL)
set kit $::env(KIT)
set platform $::env(PLATFORM)
set out build/$level
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
source flow/$level.settings.tcl

proc read_list {path} {
  set channel [open $path]
  set words [split [string trim [read $channel]] \n]
  close $channel
  return $words
}

# technology and cells
foreach lef [read_list $kit/lef.list] {
  read_lef $lef
}
foreach lef $extra_lefs {
  read_lef $lef
}
foreach lib [read_list $kit/lib_$corner.list] {
  read_liberty $lib
}
foreach lib $extra_libs {
  read_liberty $lib
}
