# Head partition das_head
include = "signoff/das_head.limits.toml"
design = "designs/das_head.json"

[files]
synth = "build/das_head/1_synth.v"
odb = "build/das_head/6_final.odb"
gds = "build/das_head/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/das_head.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/das_head.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# Port budgets: 60% of the period outside the partition, from the mean clock arrival.
# The spine drives every input through a BUFx4, and each output sees about 50 um of
# spine wire and a register input.

# points
[[timing.port]]
name = "smp_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.545]
output_ns = [0.0, 0.545]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# misses
[[timing.port]]
name = "miss_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.545]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# fills
[[timing.port]]
name = "fill_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.545]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# results
[[timing.port]]
name = "res_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.545]
output_ns = [0.0, 0.545]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# reset and control
[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.545]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ctl_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.545]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "stat_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.545]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# test, in func with the functional ports' budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.545]
output_ns = [0.0, 0.545]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# test in shift: the top's 4 ns outside and 2 ns of wire to the partition
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# clock, driven from the top's spine tree
[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
