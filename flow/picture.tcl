set level $::env(LEVEL)
set out build/$level

proc read_list {path} {
  set channel [open $path]
  set words [split [string trim [read $channel]] \n]
  close $channel
  return $words
}

foreach lef [read_list $::env(KIT)/lef.list] {
  read_lef $lef
}
foreach lef [glob -nocomplain build/sess_part/views/sess_part.lef] {
  if {$level ne "sess_part"} { read_lef $lef }
}
read_def $out/detail_place.def

# layout picture without routing, supplies dimmed
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 0.25 $out/detail_place.png
