set level $::env(LEVEL)
set kit $::env(KIT)
set platform $::env(PLATFORM)
set out build/$level
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
source flow/$level.settings.tcl

# options that the layout tool adds to its commands
set clock_tree_options {}
set hold_repair_options {}
set shift_setup_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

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
# A stage that repairs hold loads the fast corner beside the slow one.
if {[info exists corners]} {
  define_corners {*}$corners
  set first_corner $corner
  foreach corner $corners {
    source flow/$level.settings.tcl
    foreach lib [concat [read_list $kit/lib_$corner.list] $extra_libs] {
      read_liberty -corner $corner $lib
    }
  }
  set corner $first_corner
} else {
  foreach lib [read_list $kit/lib_$corner.list] {
    read_liberty $lib
  }
  foreach lib $extra_libs {
    read_liberty $lib
  }
}
