set level $::env(LEVEL)
set out build/$level
set stage $::env(STAGE)

proc read_list {path} {
  set channel [open $path]
  set words [split [string trim [read $channel]] \n]
  close $channel
  return $words
}

set corner ss
source flow/$level.settings.tcl

foreach lef [read_list $::env(KIT)/lef.list] {
  read_lef $lef
}
foreach lef $extra_lefs {
  read_lef $lef
}
read_def $out/$stage.def

# layout picture without supplies
save_image -resolution $picture_resolution -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $out/$stage.png
