include = "signoff/dalry_ssm.limits.toml"
design = "designs/dalry_ssm.json"

[files]
synth = "build/dalry_ssm/synth.v"
def = "build/dalry_ssm/final.def"
gds = "build/dalry_ssm/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dalry_ssm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dalry_ssm_shift.sdc"]

[[macro]]
name = "ssm_slice"
lef = "build/ssm_slice/views/ssm_slice.lef"
gds = "build/ssm_slice/final.gds"
lib = { slow = "build/ssm_slice/views/ssm_slice_slow.lib", fast = "build/ssm_slice/views/ssm_slice_fast.lib", typical = "build/ssm_slice/views/ssm_slice_typical.lib" }

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained by location after global placement"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_presetn"]
to = ["u_client_port.tx_ready", "u_mtn_port.rx_ready", "u_apb_regfile.pready"]
modes = ["func"]
reason = "each ready register clears with its reset pin, so that no port accepts a transfer while the logic behind it is in reset; its release is safe because the synchronized reset holds its D input low for two more edges (bench run reset)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_presetn"]
modes = ["func"]
reason = "both reset pins are asynchronous and each is released through a synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_bridge.request", "u_config_bridge.ack", "u_reset_control.core_ready", "u_reset_control.init_done"]
reason = "level request and acknowledge of the configuration handshake, and core status bits read over APB, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_bridge.request_addr", "u_config_bridge.request_wdata", "u_config_bridge.request_write"]
reason = "request payload, loaded before the request rises and held until the acknowledge returns; the core side reads it only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_config_bridge.response"]
reason = "read data, loaded before the acknowledge rises and held until the request falls; the APB side takes it only once the synchronized acknowledge is seen"
