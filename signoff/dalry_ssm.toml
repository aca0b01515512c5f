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

[[allow]]
what = "latch"
names = ["scan_lockup_apb"]
reason = "lockup latch of chain 15, between the APB registers and the core registers, added with the chains"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the APB byte address bits 1:0 are ignored, as the interface states"

# Power is taken over the workload's measuring rounds, while the buses carry full load; the bench
# prints the window's ends. The run keeps the configuration clock at its own 10 ns throughout,
# which makes it longer than the watchdog's default.
# The bump points are printed by flow/dalry_ssm/bumps.py from the routed top: where an M9 strap crosses an
# M8 strap of the same supply, on every fourth strap of each, 45 um apart.
[power]
workload = "test=workload +apb_period_ns=10 +max_cycles=1000000"
from_ns = "measure_start_ns"
to_ns = "measure_end_ns"
sources.VDD = [
  ["M9", 10.841, 10.895], ["M9", 10.841, 55.895], ["M9", 10.841, 100.895], ["M9", 10.841, 145.895],
  ["M9", 10.841, 190.895], ["M9", 10.841, 235.895], ["M9", 10.841, 280.895], ["M9", 55.841, 10.895],
  ["M9", 55.841, 55.895], ["M9", 55.841, 100.895], ["M9", 55.841, 145.895], ["M9", 55.841, 190.895],
  ["M9", 55.841, 235.895], ["M9", 55.841, 280.895], ["M9", 100.841, 10.895], ["M9", 100.841, 55.895],
  ["M9", 100.841, 100.895], ["M9", 100.841, 145.895], ["M9", 100.841, 190.895], ["M9", 100.841, 235.895],
  ["M9", 100.841, 280.895], ["M9", 145.841, 10.895], ["M9", 145.841, 55.895], ["M9", 145.841, 100.895],
  ["M9", 145.841, 145.895], ["M9", 145.841, 190.895], ["M9", 145.841, 235.895], ["M9", 145.841, 280.895],
  ["M9", 190.841, 10.895], ["M9", 190.841, 55.895], ["M9", 190.841, 100.895], ["M9", 190.841, 145.895],
  ["M9", 190.841, 190.895], ["M9", 190.841, 235.895], ["M9", 190.841, 280.895], ["M9", 235.841, 10.895],
  ["M9", 235.841, 55.895], ["M9", 235.841, 100.895], ["M9", 235.841, 145.895], ["M9", 235.841, 190.895],
  ["M9", 235.841, 235.895], ["M9", 235.841, 280.895], ["M9", 280.841, 10.895], ["M9", 280.841, 55.895],
  ["M9", 280.841, 100.895], ["M9", 280.841, 145.895], ["M9", 280.841, 190.895], ["M9", 280.841, 235.895],
  ["M9", 280.841, 280.895], ["M9", 325.841, 10.895], ["M9", 325.841, 55.895], ["M9", 325.841, 100.895],
  ["M9", 325.841, 145.895], ["M9", 325.841, 190.895], ["M9", 325.841, 235.895], ["M9", 325.841, 280.895],
  ["M9", 370.841, 10.895], ["M9", 370.841, 55.895], ["M9", 370.841, 100.895], ["M9", 370.841, 145.895],
  ["M9", 370.841, 190.895], ["M9", 370.841, 235.895], ["M9", 370.841, 280.895], ["M9", 415.841, 10.895],
  ["M9", 415.841, 55.895], ["M9", 415.841, 100.895], ["M9", 415.841, 145.895], ["M9", 415.841, 190.895],
  ["M9", 415.841, 235.895], ["M9", 415.841, 280.895], ["M9", 460.841, 10.895], ["M9", 460.841, 55.895],
  ["M9", 460.841, 100.895], ["M9", 460.841, 145.895], ["M9", 460.841, 190.895], ["M9", 460.841, 235.895],
  ["M9", 460.841, 280.895], ["M9", 505.841, 10.895], ["M9", 505.841, 55.895], ["M9", 505.841, 100.895],
  ["M9", 505.841, 145.895], ["M9", 505.841, 190.895], ["M9", 505.841, 235.895], ["M9", 505.841, 280.895],
  ["M9", 550.841, 10.895], ["M9", 550.841, 55.895], ["M9", 550.841, 100.895], ["M9", 550.841, 145.895],
  ["M9", 550.841, 190.895], ["M9", 550.841, 235.895], ["M9", 550.841, 280.895],
]
sources.VSS = [
  ["M9", 27.716, 27.770], ["M9", 27.716, 72.770], ["M9", 27.716, 117.770], ["M9", 27.716, 162.770],
  ["M9", 27.716, 207.770], ["M9", 27.716, 252.770], ["M9", 72.716, 27.770], ["M9", 72.716, 72.770],
  ["M9", 72.716, 117.770], ["M9", 72.716, 162.770], ["M9", 72.716, 207.770], ["M9", 72.716, 252.770],
  ["M9", 117.716, 27.770], ["M9", 117.716, 72.770], ["M9", 117.716, 117.770], ["M9", 117.716, 162.770],
  ["M9", 117.716, 207.770], ["M9", 117.716, 252.770], ["M9", 162.716, 27.770], ["M9", 162.716, 72.770],
  ["M9", 162.716, 117.770], ["M9", 162.716, 162.770], ["M9", 162.716, 207.770], ["M9", 162.716, 252.770],
  ["M9", 207.716, 27.770], ["M9", 207.716, 72.770], ["M9", 207.716, 117.770], ["M9", 207.716, 162.770],
  ["M9", 207.716, 207.770], ["M9", 207.716, 252.770], ["M9", 252.716, 27.770], ["M9", 252.716, 72.770],
  ["M9", 252.716, 117.770], ["M9", 252.716, 162.770], ["M9", 252.716, 207.770], ["M9", 252.716, 252.770],
  ["M9", 297.716, 27.770], ["M9", 297.716, 72.770], ["M9", 297.716, 117.770], ["M9", 297.716, 162.770],
  ["M9", 297.716, 207.770], ["M9", 297.716, 252.770], ["M9", 342.716, 27.770], ["M9", 342.716, 72.770],
  ["M9", 342.716, 117.770], ["M9", 342.716, 162.770], ["M9", 342.716, 207.770], ["M9", 342.716, 252.770],
  ["M9", 387.716, 27.770], ["M9", 387.716, 72.770], ["M9", 387.716, 117.770], ["M9", 387.716, 162.770],
  ["M9", 387.716, 207.770], ["M9", 387.716, 252.770], ["M9", 432.716, 27.770], ["M9", 432.716, 72.770],
  ["M9", 432.716, 117.770], ["M9", 432.716, 162.770], ["M9", 432.716, 207.770], ["M9", 432.716, 252.770],
  ["M9", 477.716, 27.770], ["M9", 477.716, 72.770], ["M9", 477.716, 117.770], ["M9", 477.716, 162.770],
  ["M9", 477.716, 207.770], ["M9", 477.716, 252.770], ["M9", 522.716, 27.770], ["M9", 522.716, 72.770],
  ["M9", 522.716, 117.770], ["M9", 522.716, 162.770], ["M9", 522.716, 207.770], ["M9", 522.716, 252.770],
  ["M9", 567.716, 27.770], ["M9", 567.716, 72.770], ["M9", 567.716, 117.770], ["M9", 567.716, 162.770],
  ["M9", 567.716, 207.770], ["M9", 567.716, 252.770],
]
