include = "signoff/bct_bank.limits.toml"
design = "designs/bct_bank.json"

# Release 1.4: the routed 1.2 bank with spare cells. Its netlist is still compared with the 1.2 synthesis of the
# same RTL.
[files]
synth = "build/bct_bank/synth.v"
def = "build/bct_bank_spare/6_final.def"
gds = "build/bct_bank_spare/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bct_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bct_bank.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

# The top's own memories, for the top's testbench that tests the bank where it stands.
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan and stitched by location after placement"

# PORT BUDGETS
# The specification's split by port group (section Bank port budgets): 647 ps outside and a minimum of 0 ps, except
# where the top needs more outside time or the bank must hold its output longer.
[[timing.port]]
name = "lk_*"
input_ns = [0.0, 0.705]
output_ns = [-0.080, 0.647]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "fill_*"
input_ns = [0.0, 0.695]
output_ns = [-0.080, 0.647]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.647]
output_ns = [-0.095, 0.647]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "scan_*"
input_ns = [-0.030, 0.647]
output_ns = [-0.040, 0.647]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "hit_*"
input_ns = [0.0, 0.647]
output_ns = [-0.095, 0.665]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "miss_*"
input_ns = [0.0, 0.647]
output_ns = [-0.095, 0.647]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "*"
input_ns = [0.0, 0.647]
output_ns = [0.0, 0.647]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# A lookup that holds a reserved MSHR entry can find all eight ways of its set filling only if nine entries
# exist, one for each filling way and its own, and MSHR_ENTRIES is 8. That holds too when the way freed in the
# cycle before still looks filling, because its entry was busy when the lookup was admitted.
[[coverage.exclude]]
module = "bct_bank_mshr_stage"
text = ["victim = take_freed ? last_way", "victim_none = take_freed ? 1'b0"]
reason = "a freed way is taken over only when every way of the set looked filling, which needs nine MSHR entries"

# SPARE CELLS
# The spare stage works on the routed 1.2 bank. Its ports, pins, outline, placed cells and clock tree stay, and the
# logic differs only by the spare groups, whose inputs are tied and whose outputs are open.
[frozen]
start = "build/bct_bank/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "the spare groups of the specification's section Spare cells: cells, tie cells and tie nets, none of them on a path of the design"

# 15 groups of 16 cells. Repair may add hold or slew buffers on the extracted wires, and the router may touch the
# wires of neighbouring nets where it reaches the new pins.
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400
