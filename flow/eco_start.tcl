# start of an ECO's frozen check when the layout may come out unchanged: the start's routed layout without
# its fill, which is no cell of the logic and which no kept item compares
source flow/setup.tcl
read_db $start_odb
remove_fillers
write_def $out/start.def
