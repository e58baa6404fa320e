include = ["signoff/mlse_cluster.limits.toml", "signoff/mlse_cluster.bumps.toml"]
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
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asserted asynchronously, released through reset_sync in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request", "u_register_file.served", "u_register_port.bist_pulse", "u_bist_control.done", "u_bist_control.fail"]
reason = "handshake levels of the register port and the BIST request and result, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.request_write", "u_register_port.request_address", "u_register_port.request_wdata", "u_register_file.served_rdata"]
reason = "held by the four-phase handshake while the request or acknowledge level crosses"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the ports exist in the RTL tied low"
