rtl/sess_pkg.sv
rtl/sess_top_pkg.sv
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
rtl/sync_bit.sv
rtl/reset_sync.sv
rtl/async_fifo.sv
rtl/sess_top_queue.sv
rtl/sess_top_request.sv
rtl/sess_top_bank.sv
rtl/sess_top_merge.sv
rtl/sess_top_update.sv
rtl/sess_top_slow.sv
rtl/sess_top.sv
tb/models/fakeram_256x64.sv
tb/models/ICGx1_ASAP7_75t_L.sv
tb/reset_x/reset_x_pkg.sv
tb/reset_x/reset_x_top.sv
