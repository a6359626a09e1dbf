rtl/sess_pkg.sv
rtl/clock_gate.sv
rtl/sram_256x64.sv
rtl/sess_toeplitz.sv
rtl/sess_part_way.sv
rtl/sess_part_hit.sv
rtl/sess_part_queue.sv
rtl/sess_part_stash.sv
rtl/sess_part_engine_path.sv
rtl/sess_part_engine.sv
rtl/sess_part.sv
tb/models/fakeram_256x64.sv
tb/models/ICGx1_ASAP7_75t_L.sv
tb/reset_x/reset_x_pkg.sv
tb/reset_x/reset_x_part.sv
