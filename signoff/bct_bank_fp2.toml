include = "signoff/bct_bank_fp2.limits.toml"
design = "designs/bct_bank.json"

# The bank laid out from the tree's sources in the second floorplan, with its spares. Its netlist is compared with
# the synthesis of the same sources.
[files]
synth = "build/bct_bank_fp2/synth.v"
def = "build/bct_bank_fp2_spare/6_final.def"
gds = "build/bct_bank_fp2_spare/6_final.gds"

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

# A lookup that holds a reserved MSHR entry finds no way of its set to take only if nine entries exist. Each way
# is then filling, which holds an entry, or allocated by one of the four lookups ahead, which held a reservation when
# the lookup was admitted, and the lookup holds its own. MSHR_ENTRIES is 8. That holds too when the way freed in the
# cycle before still looks filling, because its entry was busy when the lookup was admitted.
[[coverage.exclude]]
module = "bct_bank_mshr_stage"
text = ["victim = take_freed ? last_way", "victim_none = take_freed ? 1'b0"]
reason = "a freed way is taken over only when no way of the set could be taken (each filling or allocated by one of the four lookups ahead), which needs nine MSHR entries"

# FROZEN START
# The mended RTL is laid out again in the same floorplan, so every cell changes, while the ports, pins, pin order and
# outline stay those of the release 1.6 bank, which the top and the neighbours' pin orders read.
[frozen]
start = "build/start-1.6/tree/build/bct_bank_fp2_spare/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.7 mends three faults of the RTL in a new layout of both levels in the second floorplan; the bank's ports, pins, pin order and outline stay those of release 1.6"
