include = "signoff/bct_top.limits.toml"
design = "design.json"

# The top laid out from the tree's sources in the second floorplan, with its spares, holding the fp2 bank.
[files]
synth = "build/bct_top_fp2/synth.v"
def = "build/bct_top_fp2_spare/6_final.def"
gds = "build/bct_top_fp2_spare/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bct_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bct_top.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan and stitched by location after placement"

[[macro]]
name = "bct_bank"
lef = "build/bct_bank_fp2_spare/views/bct_bank.lef"
gds = "build/bct_bank_fp2_spare/6_final.gds"
lib = { slow = "build/bct_bank_fp2_spare/views/bct_bank_SS.lib", typical = "build/bct_bank_fp2_spare/views/bct_bank_TT.lib", fast = "build/bct_bank_fp2_spare/views/bct_bank_FF.lib" }
report = "build/signoff/bct_bank_fp2/report.json"

# The specification gives no budget for the scan ports, which carry data only in shift; in the functional mode they
# get 40% of the period outside, the share the bank's own ports leave inside.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

# The resets' release is timed at the synchronizers like a port of its own clock (specification, section Resets).
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.560]

[[timing.port]]
name = "ring_rst_n"
modes = ["func"]
input_ns = [0.0, 4.0]

# In shift every port is timed at 10 ns with the ring's own budget.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# A lookup that holds a reserved MSHR entry finds no way of its set to take only if nine entries exist. Each way
# is then filling, which holds an entry, or allocated by one of the four lookups ahead, which held a reservation when
# the lookup was admitted, and the lookup holds its own. MSHR_ENTRIES is 8. That holds too when the way freed in the
# cycle before still looks filling, because its entry was busy when the lookup was admitted.
[[coverage.exclude]]
module = "bct_bank_mshr_stage"
text = ["victim = take_freed ? last_way", "victim_none = take_freed ? 1'b0"]
reason = "a freed way is taken over only when no way of the set could be taken (each filling or allocated by one of the four lookups ahead), which needs nine MSHR entries"

# The ring side answers station 0 and stations above 6 itself, so every frame sent on the chain names a
# station that takes it and sets done.
[[coverage.exclude]]
module = "bct_ring_if_core"
text = ["acknowledge_data <= cfg_in_data[48] ?"]
reason = "no frame comes back from the configuration chain without done"

# The top's scan chains pass from one clock tree to the other through a lockup latch, which the scan stitching adds
# after placement.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the clk tree to the ring_clk tree, open while the launching clock is low"

# CLOCK CROSSINGS
# The ring interface crosses between ring_clk and clk by a request and acknowledge handshake. Each side holds its
# data stable until the other side's answer has come back through a two-flop synchronizer, and loads the other
# side's data on the synchronized strobe.
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.core_ready", "u_ring_if.u_core_side.acknowledge", "u_ring_if.u_ring_side.request"]
reason = "the core-ready flag and the two handshake strobes, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.meta", "u_ring_reset_sync.stable"]
reason = "the ring reset asserts at the pin and is released through its own two-flop synchronizer"

# The flush tag is cleared only when both resets are asserted together, so the ring reset has a second synchronizer,
# on clk.
[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_tag_reset_sync.meta", "u_tag_reset_sync.stable"]
reason = "the ring reset asserts at the pin and is released through a two-flop synchronizer on clk, which clears the flush tag together with the core reset"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.meta", "u_core_reset_sync.stable"]
reason = "the core reset asserts at the pin and is released through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_if.u_core_side.acknowledge_data", "u_ring_if.u_core_side.acknowledge_error"]
reason = "the response is held by the core side until the next request and loaded by the ring side on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_if.u_ring_side.request_write", "u_ring_if.u_ring_side.request_data", "u_ring_if.u_ring_side.request_register", "u_ring_if.u_ring_side.request_station"]
reason = "the request is held by the ring side until the acknowledge returns and taken by the core side on the synchronized request"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["scan_lockup_*"]
to = ["scan_out"]
reason = "scan chain 16 ends on the ring_clk flops and a lockup latch, and its scan output carries data only in shift, where both clocks come from the tester"

# FROZEN START
# The die, the top's ports and every top pin stay where the release 1.6 top has them. The banks, the strips and every
# cell inside them are laid out again.
[frozen]
start = "build/start-1.6/tree/build/bct_top_fp2_spare/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.7 mends three faults of the RTL in a new layout of both levels in the second floorplan, with the die and the top's pins of release 1.6"
