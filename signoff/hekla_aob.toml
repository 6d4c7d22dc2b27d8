include = "signoff/hekla_aob.limits.toml"
design = "design.json"

[vars]
build = "build/flow"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/hekla_aob_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hekla_aob_shift.sdc"]

# SRAMS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# The kit ships only an empty stub for these two
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# SCAN PORTS
# 30% of the period in either mode; the tester drives and strobes the chains at the shift clock
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.375]

# SHIFT MODE
# Every port gets 30% of the 10 ns shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# PORT ELECTRICAL
# Every port faces a neighbouring block's BUFx4 across a short abutment wire, about 10 fF with the far pin
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains stitched after placement, so the RTL has scan_in unread and scan_out tied low"

# RESETS
# The port-enable flops take the raw reset at their clear and gate only the valid and ready outputs, so that these drop
# at once. Their D is the synchronizer's second stage, which is still 0 when the clear is released, so the release
# cannot catch a changing input.
[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
to = ["data_port_enable", "cfg_port_enable"]
reason = "raw reset clears the port enable at once; its D is the synchronized reset, still 0 when the clear is released, and it gates only the valid and ready outputs"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous resets from outside, each through a two-flop synchronizer; the raw reset also clears the port-gate flop"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "the synchronizer and port-gate flops stay out of the chains, so shift keeps the functional reset structure"

# POWER LANDING
# Each rail lands on its own M9 straps at a 50 um pitch both ways, VSS offset from VDD by 25 um in x
# and y, so the drop is judged from the chip's bumps rather than from every strap. Points are moved
# onto the nearest strap of their rail (straps at 10.8 um pitch, VDD from x = 9.18 um and VSS from
# 3.78 um). The top VDD row sits at y = 423 um, where the straps end below the core's top edge at 424.2 um.
# The platform gives M8 and M9 no resistance. The drop analysis uses its own values for
# them, and the flow sets the extraction rules' values before its final report.
[power]
sources.VDD = [
  ["M9", 19.98, 25.0], ["M9", 19.98, 75.0], ["M9", 19.98, 125.0], ["M9", 19.98, 175.0],
  ["M9", 19.98, 225.0], ["M9", 19.98, 275.0], ["M9", 19.98, 325.0], ["M9", 19.98, 375.0],
  ["M9", 19.98, 423.0], ["M9", 73.98, 25.0], ["M9", 73.98, 75.0], ["M9", 73.98, 125.0],
  ["M9", 73.98, 175.0], ["M9", 73.98, 225.0], ["M9", 73.98, 275.0], ["M9", 73.98, 325.0],
  ["M9", 73.98, 375.0], ["M9", 73.98, 423.0],
]
sources.VSS = [
  ["M9", 46.98, 50.0], ["M9", 46.98, 100.0], ["M9", 46.98, 150.0], ["M9", 46.98, 200.0],
  ["M9", 46.98, 250.0], ["M9", 46.98, 300.0], ["M9", 46.98, 350.0], ["M9", 46.98, 400.0],
  ["M9", 100.98, 50.0], ["M9", 100.98, 100.0], ["M9", 100.98, 150.0], ["M9", 100.98, 200.0],
  ["M9", 100.98, 250.0], ["M9", 100.98, 300.0], ["M9", 100.98, 350.0], ["M9", 100.98, 400.0],
]

# RESERVED HEADER BITS
[[allow]]
what = "constant_output"
names = ["fab_req_hdr[123]", "fab_req_hdr[124]", "fab_req_hdr[125]", "fab_req_hdr[126]", "fab_req_hdr[127]"]
reason = "the top five bits of fab_req_hdr are reserved and driven 0, as the interface specifies"
