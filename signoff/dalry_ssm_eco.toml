include = "signoff/dalry_ssm.limits.toml"
design = "designs/dalry_ssm.json"

[files]
synth = "build/dalry_ssm/synth.v"
def = "build/dalry_ssm_eco/final.def"
gds = "build/dalry_ssm_eco/final.gds"

# The ECO resizes, buffers and splits gates on the frozen routed top. Signoff has no item for the
# macros alone, so the ECO script checks the slices' places itself.
[frozen]
start = "build/dalry_ssm/final.def"
keep = ["logic", "ports", "clock_tree", "outline", "pins", "pin_order"]

[[mode]]
name = "func"
sdc = ["constraints/dalry_ssm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dalry_ssm_shift.sdc"]

[[macro]]
name = "ssm_slice"
lef = "build/ssm_slice_eco/views/ssm_slice.lef"
gds = "build/ssm_slice_eco/final.gds"
lib = { slow = "build/ssm_slice_eco/views/ssm_slice_slow.lib", fast = "build/ssm_slice_eco/views/ssm_slice_fast.lib", typical = "build/ssm_slice_eco/views/ssm_slice_typical.lib" }
report = "build/signoff/ssm_slice_eco/report.json"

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
# The bump points are printed by flow/dalry_ssm/bumps.py from the routed top: every second M9 strap of
# each supply, 45 um apart, with a point every 45 um along it.
[power]
workload = "test=workload +apb_period_ns=10 +max_cycles=1000000"
from_ns = "measure_start_ns"
to_ns = "measure_end_ns"
sources.VDD = [
  ["M9", 16.466, 22.5], ["M9", 16.466, 67.5], ["M9", 16.466, 112.5], ["M9", 16.466, 157.5],
  ["M9", 16.466, 202.5], ["M9", 16.466, 247.5], ["M9", 61.466, 22.5], ["M9", 61.466, 67.5],
  ["M9", 61.466, 112.5], ["M9", 61.466, 157.5], ["M9", 61.466, 202.5], ["M9", 61.466, 247.5],
  ["M9", 106.466, 22.5], ["M9", 106.466, 67.5], ["M9", 106.466, 112.5], ["M9", 106.466, 157.5],
  ["M9", 106.466, 202.5], ["M9", 106.466, 247.5], ["M9", 151.466, 22.5], ["M9", 151.466, 67.5],
  ["M9", 151.466, 112.5], ["M9", 151.466, 157.5], ["M9", 151.466, 202.5], ["M9", 151.466, 247.5],
  ["M9", 196.466, 22.5], ["M9", 196.466, 67.5], ["M9", 196.466, 112.5], ["M9", 196.466, 157.5],
  ["M9", 196.466, 202.5], ["M9", 196.466, 247.5], ["M9", 241.466, 22.5], ["M9", 241.466, 67.5],
  ["M9", 241.466, 112.5], ["M9", 241.466, 157.5], ["M9", 241.466, 202.5], ["M9", 241.466, 247.5],
  ["M9", 286.466, 22.5], ["M9", 286.466, 67.5], ["M9", 286.466, 112.5], ["M9", 286.466, 157.5],
  ["M9", 286.466, 202.5], ["M9", 286.466, 247.5], ["M9", 331.466, 22.5], ["M9", 331.466, 67.5],
  ["M9", 331.466, 112.5], ["M9", 331.466, 157.5], ["M9", 331.466, 202.5], ["M9", 331.466, 247.5],
  ["M9", 376.466, 22.5], ["M9", 376.466, 67.5], ["M9", 376.466, 112.5], ["M9", 376.466, 157.5],
  ["M9", 376.466, 202.5], ["M9", 376.466, 247.5], ["M9", 421.466, 22.5], ["M9", 421.466, 67.5],
  ["M9", 421.466, 112.5], ["M9", 421.466, 157.5], ["M9", 421.466, 202.5], ["M9", 421.466, 247.5],
  ["M9", 466.466, 22.5], ["M9", 466.466, 67.5], ["M9", 466.466, 112.5], ["M9", 466.466, 157.5],
  ["M9", 466.466, 202.5], ["M9", 466.466, 247.5], ["M9", 511.466, 22.5], ["M9", 511.466, 67.5],
  ["M9", 511.466, 112.5], ["M9", 511.466, 157.5], ["M9", 511.466, 202.5], ["M9", 511.466, 247.5],
  ["M9", 556.466, 22.5], ["M9", 556.466, 67.5], ["M9", 556.466, 112.5], ["M9", 556.466, 157.5],
  ["M9", 556.466, 202.5], ["M9", 556.466, 247.5],
]
sources.VSS = [
  ["M9", 5.216, 45.0], ["M9", 5.216, 90.0], ["M9", 5.216, 135.0], ["M9", 5.216, 180.0],
  ["M9", 5.216, 225.0], ["M9", 5.216, 270.0], ["M9", 50.216, 45.0], ["M9", 50.216, 90.0],
  ["M9", 50.216, 135.0], ["M9", 50.216, 180.0], ["M9", 50.216, 225.0], ["M9", 50.216, 270.0],
  ["M9", 95.216, 45.0], ["M9", 95.216, 90.0], ["M9", 95.216, 135.0], ["M9", 95.216, 180.0],
  ["M9", 95.216, 225.0], ["M9", 95.216, 270.0], ["M9", 140.216, 45.0], ["M9", 140.216, 90.0],
  ["M9", 140.216, 135.0], ["M9", 140.216, 180.0], ["M9", 140.216, 225.0], ["M9", 140.216, 270.0],
  ["M9", 185.216, 45.0], ["M9", 185.216, 90.0], ["M9", 185.216, 135.0], ["M9", 185.216, 180.0],
  ["M9", 185.216, 225.0], ["M9", 185.216, 270.0], ["M9", 230.216, 45.0], ["M9", 230.216, 90.0],
  ["M9", 230.216, 135.0], ["M9", 230.216, 180.0], ["M9", 230.216, 225.0], ["M9", 230.216, 270.0],
  ["M9", 275.216, 45.0], ["M9", 275.216, 90.0], ["M9", 275.216, 135.0], ["M9", 275.216, 180.0],
  ["M9", 275.216, 225.0], ["M9", 275.216, 270.0], ["M9", 320.216, 45.0], ["M9", 320.216, 90.0],
  ["M9", 320.216, 135.0], ["M9", 320.216, 180.0], ["M9", 320.216, 225.0], ["M9", 320.216, 270.0],
  ["M9", 365.216, 45.0], ["M9", 365.216, 90.0], ["M9", 365.216, 135.0], ["M9", 365.216, 180.0],
  ["M9", 365.216, 225.0], ["M9", 365.216, 270.0], ["M9", 410.216, 45.0], ["M9", 410.216, 90.0],
  ["M9", 410.216, 135.0], ["M9", 410.216, 180.0], ["M9", 410.216, 225.0], ["M9", 410.216, 270.0],
  ["M9", 455.216, 45.0], ["M9", 455.216, 90.0], ["M9", 455.216, 135.0], ["M9", 455.216, 180.0],
  ["M9", 455.216, 225.0], ["M9", 455.216, 270.0], ["M9", 500.216, 45.0], ["M9", 500.216, 90.0],
  ["M9", 500.216, 135.0], ["M9", 500.216, 180.0], ["M9", 500.216, 225.0], ["M9", 500.216, 270.0],
  ["M9", 545.216, 45.0], ["M9", 545.216, 90.0], ["M9", 545.216, 135.0], ["M9", 545.216, 180.0],
  ["M9", 545.216, 225.0], ["M9", 545.216, 270.0],
]

# corners of the late kit update
# The updated Liberty marks the banned cells dont_use, and the updated extraction rules carry 8% more
# wire capacitance on M1 to M7. Both are written by make eco-kit.

[[corner]]
name = "SS"
lib = ["build/kit/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_211120.lib.gz",
       "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_SS_nldm_220122.lib.gz",
       "build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib"]
rcx = "build/kit/asap7/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = ["build/kit/asap7/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_211120.lib.gz",
       "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_TT_nldm_220122.lib.gz",
       "build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_TT_nldm_220123.lib"]
rcx = "build/kit/asap7/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = ["build/kit/asap7/lib/NLDM/asap7sc7p5t_*VT_FF_nldm_211120.lib.gz",
       "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_FF_nldm_220122.lib.gz",
       "build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_FF_nldm_220123.lib"]
rcx = "build/kit/asap7/rcx_patterns.rules"
