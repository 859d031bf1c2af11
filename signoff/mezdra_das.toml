# Top level mezdra_das
include = "signoff/mezdra_das.limits.toml"
design = "designs/mezdra_das.json"
patience = 4

[files]
synth = "build/mezdra_das/1_synth.v"
odb = "build/mezdra_das/6_final.odb"
gds = "build/mezdra_das/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/mezdra_das.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/mezdra_das.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.v"]

[[macro]]
name = "das_head"
lef = "build/das_head/views/das_head.lef"
gds = "build/das_head/6_final.gds"
lib = { slow = "build/das_head/views/das_head_slow.lib", typical = "build/das_head/views/das_head_typical.lib", fast = "build/das_head/views/das_head_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "head_scan_in*", "head_scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# test ports, north edge
[[timing.port]]
name = "*scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.545]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# clocks and resets, north edge
[[timing.port]]
name = "*_clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*_rst_n"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# functional ports in shift, with their func budgets

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
