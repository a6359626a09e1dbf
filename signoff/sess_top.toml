include = ["signoff/sess_top.limits.toml", "signoff/sess_top.bumps.toml"]
design = "designs/sess_top.json"

[files]
synth = "build/sess_top/synth/netlist.v"
def = "build/sess_top/final.def"
gds = "build/sess_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sess_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sess_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "sess_part"
lef = "build/sess_part/views/sess_part.lef"
gds = "build/sess_part/final.gds"
lib = { slow = "build/sess_part/views/sess_part_ss.lib", typical = "build/sess_part/views/sess_part_tt.lib", fast = "build/sess_part/views/sess_part_ff.lib" }

# functional budgets of the ports that the specification times only in shift, and the reverse
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 0.425]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
