include = ["signoff/mlse_cluster.limits.toml", "signoff/mlse_cluster.bumps.toml"]
design = "design.json"

[files]
synth = "build/mlse_cluster/eco_synth/synth.v"
odb = "build/mlse_cluster/6_final.odb"
gds = "build/mlse_cluster/6_final.gds"

# the routed repair starts from the functional ECO of eco/mlse_cluster.rtl.patch
# and eco/mlse_cluster.port_reset.patch
[frozen]
start = "build/mlse_cluster/5_route.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the functional ECO and the routed repair add and resize cells and route every signal net again, and keep the cluster's ports, pin shapes and outline"

# power and drop at full load, on the workload's steady traffic
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "mlse_slice"
lef = "build/mlse_slice/views/mlse_slice.lef"
gds = "build/mlse_slice/6_final.gds"
lib = { slow = "build/mlse_slice/views/mlse_slice_slow.lib", fast = "build/mlse_slice/views/mlse_slice_fast.lib", typical = "build/mlse_slice/views/mlse_slice_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/mlse_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlse_cluster.shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asserted asynchronously, released through reset_sync in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["request", "served", "bist_pulse", "bist_done_level", "bist_fail_level"]
reason = "handshake levels of the register port and the BIST request and result, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["request_write", "request_address", "request_wdata", "served_rdata"]
reason = "held by the four-phase handshake while the request or acknowledge level crosses"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable field lies in bits 31:16 of any register (Interface description, Registers); the register port keeps bits 15:0 of the write data"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the ports exist in the RTL tied low"
