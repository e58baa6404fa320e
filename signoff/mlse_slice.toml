include = "signoff/mlse_slice.limits.toml"
design = "designs/mlse_slice.json"
patience = 4

[files]
synth = "build/mlse_slice/synth.v"
odb = "build/mlse_slice/6_final.odb"
gds = "build/mlse_slice/6_final.gds"

# power and drop at full load, on the workload's steady traffic
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/mlse_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlse_slice.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the ports exist in the RTL tied low"

# port budgets of the partition: every port meets a top flop in a stripe,
# so each side of the boundary takes about a third of the cycle
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.37]
output_ns = [0.0, 0.37]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# the marker travels with the broadcast bus, but the slice takes its block
# timing from the sequencer's strobes, so the port is left unread
[[allow]]
what = "unread_input"
names = ["sym_marker"]
reason = "the slice is timed by the sequencer's seq_ strobes; sym_marker stays in the bus port group and is not read"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain leaves the slice through a lockup latch, open while clk_core is low, because the next register of the chain is on another branch of the top's tree; the latch is on the scan path only"
