include = "signoff/mlse_cluster.limits.toml"
design = "design.json"

[files]
synth = "build/mlse_cluster/synth.v"
odb = "build/mlse_cluster/6_final.odb"
gds = "build/mlse_cluster/6_final.gds"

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
scheme = "synchroniser"
from = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "bist_start"]
reason = "register port and BIST request arrive on clk_reg and cross to clk_core through the request synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the ports exist in the RTL tied low"
