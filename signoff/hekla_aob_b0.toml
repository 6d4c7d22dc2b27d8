include = "signoff/hekla_aob.limits.toml"
design = "$b0/design_b0.json"

# A0's build gives the frozen start, make b0-rtl and make b0-synth give B0's RTL and its synthesis, and the ECO on A0's
# routed database writes B0's layout under $eco
[vars]
build = "build/flow"
b0 = "build/b0"
eco = "build/flow/b0"

[files]
synth = "$b0/flow/1_synth.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# HAND-OFF VIEWS
# B0's abstract, timing models and constraints are kept in handoff/b0/ and must equal what make b0 writes
[[rebuilt]]
committed = "handoff/b0/hekla_aob.lef"
built = "$eco/handoff/hekla_aob.lef"

[[rebuilt]]
committed = "handoff/b0/hekla_aob_*.lib"
built = "$eco/handoff/hekla_aob_*.lib"

[[rebuilt]]
committed = "handoff/b0/hekla_aob_*.sdc"
built = "$eco/handoff/hekla_aob_*.sdc"

# ECO ON A0
# The clock tree, pins and outline stay as routed in A0. The rule's 11 new flops join existing leaves of the tree, so
# they are its only new sinks. The names are those of B0's synthesized flops; an entry that matches no change fails.
[frozen]
start = "$build/6_final.odb"
keep = ["clock_tree", "pins", "pin_order", "outline"]
except = ["starve_active*", "u_drain.starve_count_q*", "u_cfg.status_starve*"]
reason = "the wait count and STATUS.starve of the B0 rule are new flops on existing clock leaves"

# added and moved instances of the ECO, hold buffers included
[[goal]]
figure = "eco_instances"
value = "cells_added + cells_moved"
max = 200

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

# An entry for one mode comes first in that mode, so the shift entry names the synchronizers' first stages, and the
# port-gate flops fall to the entry above in shift as they do in func
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
to = ["u_data_reset.first_stage", "u_cfg_reset.first_stage"]
modes = ["shift"]
reason = "the synchronizer and port-gate flops stay out of the chains, so shift keeps the functional reset structure"

# POWER LANDING
# The chip's bumps for each rail sit 50 um apart both ways, VSS 25 um from VDD in x and y: VDD at
# x = 5, 55 and 105 um and y = 25 um + 50k, VSS at x = 30 and 80 um and y = 50k. Each 16 um pad feeds
# every M9 strap of its rail that runs under it, here at points 4 um apart over the pad's height.
# The same grid as A0, whose landing points scripts/landing_points.tcl generated (make landing-points); do not edit by hand.
# The platform gives M8 and M9 no resistance. The drop analysis uses its own values for
# them, and the flow sets the extraction rules' values before its final report.
[power]
sources.VDD = [
  ["M9", 10.170, 17.0], ["M9", 10.170, 21.0], ["M9", 10.170, 25.0], ["M9", 10.170, 29.0],
  ["M9", 10.170, 33.0], ["M9", 4.770, 17.0], ["M9", 4.770, 21.0], ["M9", 4.770, 25.0],
  ["M9", 4.770, 29.0], ["M9", 4.770, 33.0], ["M9", 10.170, 67.0], ["M9", 10.170, 71.0],
  ["M9", 10.170, 75.0], ["M9", 10.170, 79.0], ["M9", 10.170, 83.0], ["M9", 4.770, 67.0],
  ["M9", 4.770, 71.0], ["M9", 4.770, 75.0], ["M9", 4.770, 79.0], ["M9", 4.770, 83.0],
  ["M9", 10.170, 117.0], ["M9", 10.170, 121.0], ["M9", 10.170, 125.0], ["M9", 10.170, 129.0],
  ["M9", 10.170, 133.0], ["M9", 4.770, 117.0], ["M9", 4.770, 121.0], ["M9", 4.770, 125.0],
  ["M9", 4.770, 129.0], ["M9", 4.770, 133.0], ["M9", 10.170, 167.0], ["M9", 10.170, 171.0],
  ["M9", 10.170, 175.0], ["M9", 10.170, 179.0], ["M9", 10.170, 183.0], ["M9", 4.770, 167.0],
  ["M9", 4.770, 171.0], ["M9", 4.770, 175.0], ["M9", 4.770, 179.0], ["M9", 4.770, 183.0],
  ["M9", 10.170, 217.0], ["M9", 10.170, 221.0], ["M9", 10.170, 225.0], ["M9", 10.170, 229.0],
  ["M9", 10.170, 233.0], ["M9", 4.770, 217.0], ["M9", 4.770, 221.0], ["M9", 4.770, 225.0],
  ["M9", 4.770, 229.0], ["M9", 4.770, 233.0], ["M9", 10.170, 267.0], ["M9", 10.170, 271.0],
  ["M9", 10.170, 275.0], ["M9", 10.170, 279.0], ["M9", 10.170, 283.0], ["M9", 4.770, 267.0],
  ["M9", 4.770, 271.0], ["M9", 4.770, 275.0], ["M9", 4.770, 279.0], ["M9", 4.770, 283.0],
  ["M9", 10.170, 317.0], ["M9", 10.170, 321.0], ["M9", 10.170, 325.0], ["M9", 10.170, 329.0],
  ["M9", 10.170, 333.0], ["M9", 4.770, 317.0], ["M9", 4.770, 321.0], ["M9", 4.770, 325.0],
  ["M9", 4.770, 329.0], ["M9", 4.770, 333.0], ["M9", 10.170, 367.0], ["M9", 10.170, 371.0],
  ["M9", 10.170, 375.0], ["M9", 10.170, 379.0], ["M9", 10.170, 383.0], ["M9", 4.770, 367.0],
  ["M9", 4.770, 371.0], ["M9", 4.770, 375.0], ["M9", 4.770, 379.0], ["M9", 4.770, 383.0],
  ["M9", 10.170, 417.0], ["M9", 10.170, 421.0], ["M9", 10.170, 425.0], ["M9", 4.770, 417.0],
  ["M9", 4.770, 421.0], ["M9", 4.770, 425.0], ["M9", 58.770, 17.0], ["M9", 58.770, 21.0],
  ["M9", 58.770, 25.0], ["M9", 58.770, 29.0], ["M9", 58.770, 33.0], ["M9", 53.370, 17.0],
  ["M9", 53.370, 21.0], ["M9", 53.370, 25.0], ["M9", 53.370, 29.0], ["M9", 53.370, 33.0],
  ["M9", 47.970, 17.0], ["M9", 47.970, 21.0], ["M9", 47.970, 25.0], ["M9", 47.970, 29.0],
  ["M9", 47.970, 33.0], ["M9", 58.770, 67.0], ["M9", 58.770, 71.0], ["M9", 58.770, 75.0],
  ["M9", 58.770, 79.0], ["M9", 58.770, 83.0], ["M9", 53.370, 67.0], ["M9", 53.370, 71.0],
  ["M9", 53.370, 75.0], ["M9", 53.370, 79.0], ["M9", 53.370, 83.0], ["M9", 47.970, 67.0],
  ["M9", 47.970, 71.0], ["M9", 47.970, 75.0], ["M9", 47.970, 79.0], ["M9", 47.970, 83.0],
  ["M9", 58.770, 117.0], ["M9", 58.770, 121.0], ["M9", 58.770, 125.0], ["M9", 58.770, 129.0],
  ["M9", 58.770, 133.0], ["M9", 53.370, 117.0], ["M9", 53.370, 121.0], ["M9", 53.370, 125.0],
  ["M9", 53.370, 129.0], ["M9", 53.370, 133.0], ["M9", 47.970, 117.0], ["M9", 47.970, 121.0],
  ["M9", 47.970, 125.0], ["M9", 47.970, 129.0], ["M9", 47.970, 133.0], ["M9", 58.770, 167.0],
  ["M9", 58.770, 171.0], ["M9", 58.770, 175.0], ["M9", 58.770, 179.0], ["M9", 58.770, 183.0],
  ["M9", 53.370, 167.0], ["M9", 53.370, 171.0], ["M9", 53.370, 175.0], ["M9", 53.370, 179.0],
  ["M9", 53.370, 183.0], ["M9", 47.970, 167.0], ["M9", 47.970, 171.0], ["M9", 47.970, 175.0],
  ["M9", 47.970, 179.0], ["M9", 47.970, 183.0], ["M9", 58.770, 217.0], ["M9", 58.770, 221.0],
  ["M9", 58.770, 225.0], ["M9", 58.770, 229.0], ["M9", 58.770, 233.0], ["M9", 53.370, 217.0],
  ["M9", 53.370, 221.0], ["M9", 53.370, 225.0], ["M9", 53.370, 229.0], ["M9", 53.370, 233.0],
  ["M9", 47.970, 217.0], ["M9", 47.970, 221.0], ["M9", 47.970, 225.0], ["M9", 47.970, 229.0],
  ["M9", 47.970, 233.0], ["M9", 58.770, 267.0], ["M9", 58.770, 271.0], ["M9", 58.770, 275.0],
  ["M9", 58.770, 279.0], ["M9", 58.770, 283.0], ["M9", 53.370, 267.0], ["M9", 53.370, 271.0],
  ["M9", 53.370, 275.0], ["M9", 53.370, 279.0], ["M9", 53.370, 283.0], ["M9", 47.970, 267.0],
  ["M9", 47.970, 271.0], ["M9", 47.970, 275.0], ["M9", 47.970, 279.0], ["M9", 47.970, 283.0],
  ["M9", 58.770, 317.0], ["M9", 58.770, 321.0], ["M9", 58.770, 325.0], ["M9", 58.770, 329.0],
  ["M9", 58.770, 333.0], ["M9", 53.370, 317.0], ["M9", 53.370, 321.0], ["M9", 53.370, 325.0],
  ["M9", 53.370, 329.0], ["M9", 53.370, 333.0], ["M9", 47.970, 317.0], ["M9", 47.970, 321.0],
  ["M9", 47.970, 325.0], ["M9", 47.970, 329.0], ["M9", 47.970, 333.0], ["M9", 58.770, 367.0],
  ["M9", 58.770, 371.0], ["M9", 58.770, 375.0], ["M9", 58.770, 379.0], ["M9", 58.770, 383.0],
  ["M9", 53.370, 367.0], ["M9", 53.370, 371.0], ["M9", 53.370, 375.0], ["M9", 53.370, 379.0],
  ["M9", 53.370, 383.0], ["M9", 47.970, 367.0], ["M9", 47.970, 371.0], ["M9", 47.970, 375.0],
  ["M9", 47.970, 379.0], ["M9", 47.970, 383.0], ["M9", 58.770, 417.0], ["M9", 58.770, 421.0],
  ["M9", 58.770, 425.0], ["M9", 53.370, 417.0], ["M9", 53.370, 421.0], ["M9", 53.370, 425.0],
  ["M9", 47.970, 417.0], ["M9", 47.970, 421.0], ["M9", 47.970, 425.0], ["M9", 101.970, 17.0],
  ["M9", 101.970, 21.0], ["M9", 101.970, 25.0], ["M9", 101.970, 29.0], ["M9", 101.970, 33.0],
  ["M9", 101.970, 67.0], ["M9", 101.970, 71.0], ["M9", 101.970, 75.0], ["M9", 101.970, 79.0],
  ["M9", 101.970, 83.0], ["M9", 101.970, 117.0], ["M9", 101.970, 121.0], ["M9", 101.970, 125.0],
  ["M9", 101.970, 129.0], ["M9", 101.970, 133.0], ["M9", 101.970, 167.0], ["M9", 101.970, 171.0],
  ["M9", 101.970, 175.0], ["M9", 101.970, 179.0], ["M9", 101.970, 183.0], ["M9", 101.970, 217.0],
  ["M9", 101.970, 221.0], ["M9", 101.970, 225.0], ["M9", 101.970, 229.0], ["M9", 101.970, 233.0],
  ["M9", 101.970, 267.0], ["M9", 101.970, 271.0], ["M9", 101.970, 275.0], ["M9", 101.970, 279.0],
  ["M9", 101.970, 283.0], ["M9", 101.970, 317.0], ["M9", 101.970, 321.0], ["M9", 101.970, 325.0],
  ["M9", 101.970, 329.0], ["M9", 101.970, 333.0], ["M9", 101.970, 367.0], ["M9", 101.970, 371.0],
  ["M9", 101.970, 375.0], ["M9", 101.970, 379.0], ["M9", 101.970, 383.0], ["M9", 101.970, 417.0],
  ["M9", 101.970, 421.0], ["M9", 101.970, 425.0],
]
sources.VSS = [
  ["M9", 34.470, 4.0], ["M9", 34.470, 8.0], ["M9", 29.070, 4.0], ["M9", 29.070, 8.0],
  ["M9", 23.670, 4.0], ["M9", 23.670, 8.0], ["M9", 34.470, 42.0], ["M9", 34.470, 46.0],
  ["M9", 34.470, 50.0], ["M9", 34.470, 54.0], ["M9", 34.470, 58.0], ["M9", 29.070, 42.0],
  ["M9", 29.070, 46.0], ["M9", 29.070, 50.0], ["M9", 29.070, 54.0], ["M9", 29.070, 58.0],
  ["M9", 23.670, 42.0], ["M9", 23.670, 46.0], ["M9", 23.670, 50.0], ["M9", 23.670, 54.0],
  ["M9", 23.670, 58.0], ["M9", 34.470, 92.0], ["M9", 34.470, 96.0], ["M9", 34.470, 100.0],
  ["M9", 34.470, 104.0], ["M9", 34.470, 108.0], ["M9", 29.070, 92.0], ["M9", 29.070, 96.0],
  ["M9", 29.070, 100.0], ["M9", 29.070, 104.0], ["M9", 29.070, 108.0], ["M9", 23.670, 92.0],
  ["M9", 23.670, 96.0], ["M9", 23.670, 100.0], ["M9", 23.670, 104.0], ["M9", 23.670, 108.0],
  ["M9", 34.470, 142.0], ["M9", 34.470, 146.0], ["M9", 34.470, 150.0], ["M9", 34.470, 154.0],
  ["M9", 34.470, 158.0], ["M9", 29.070, 142.0], ["M9", 29.070, 146.0], ["M9", 29.070, 150.0],
  ["M9", 29.070, 154.0], ["M9", 29.070, 158.0], ["M9", 23.670, 142.0], ["M9", 23.670, 146.0],
  ["M9", 23.670, 150.0], ["M9", 23.670, 154.0], ["M9", 23.670, 158.0], ["M9", 34.470, 192.0],
  ["M9", 34.470, 196.0], ["M9", 34.470, 200.0], ["M9", 34.470, 204.0], ["M9", 34.470, 208.0],
  ["M9", 29.070, 192.0], ["M9", 29.070, 196.0], ["M9", 29.070, 200.0], ["M9", 29.070, 204.0],
  ["M9", 29.070, 208.0], ["M9", 23.670, 192.0], ["M9", 23.670, 196.0], ["M9", 23.670, 200.0],
  ["M9", 23.670, 204.0], ["M9", 23.670, 208.0], ["M9", 34.470, 242.0], ["M9", 34.470, 246.0],
  ["M9", 34.470, 250.0], ["M9", 34.470, 254.0], ["M9", 34.470, 258.0], ["M9", 29.070, 242.0],
  ["M9", 29.070, 246.0], ["M9", 29.070, 250.0], ["M9", 29.070, 254.0], ["M9", 29.070, 258.0],
  ["M9", 23.670, 242.0], ["M9", 23.670, 246.0], ["M9", 23.670, 250.0], ["M9", 23.670, 254.0],
  ["M9", 23.670, 258.0], ["M9", 34.470, 292.0], ["M9", 34.470, 296.0], ["M9", 34.470, 300.0],
  ["M9", 34.470, 304.0], ["M9", 34.470, 308.0], ["M9", 29.070, 292.0], ["M9", 29.070, 296.0],
  ["M9", 29.070, 300.0], ["M9", 29.070, 304.0], ["M9", 29.070, 308.0], ["M9", 23.670, 292.0],
  ["M9", 23.670, 296.0], ["M9", 23.670, 300.0], ["M9", 23.670, 304.0], ["M9", 23.670, 308.0],
  ["M9", 34.470, 342.0], ["M9", 34.470, 346.0], ["M9", 34.470, 350.0], ["M9", 34.470, 354.0],
  ["M9", 34.470, 358.0], ["M9", 29.070, 342.0], ["M9", 29.070, 346.0], ["M9", 29.070, 350.0],
  ["M9", 29.070, 354.0], ["M9", 29.070, 358.0], ["M9", 23.670, 342.0], ["M9", 23.670, 346.0],
  ["M9", 23.670, 350.0], ["M9", 23.670, 354.0], ["M9", 23.670, 358.0], ["M9", 34.470, 392.0],
  ["M9", 34.470, 396.0], ["M9", 34.470, 400.0], ["M9", 34.470, 404.0], ["M9", 34.470, 408.0],
  ["M9", 29.070, 392.0], ["M9", 29.070, 396.0], ["M9", 29.070, 400.0], ["M9", 29.070, 404.0],
  ["M9", 29.070, 408.0], ["M9", 23.670, 392.0], ["M9", 23.670, 396.0], ["M9", 23.670, 400.0],
  ["M9", 23.670, 404.0], ["M9", 23.670, 408.0], ["M9", 83.070, 4.0], ["M9", 83.070, 8.0],
  ["M9", 77.670, 4.0], ["M9", 77.670, 8.0], ["M9", 83.070, 42.0], ["M9", 83.070, 46.0],
  ["M9", 83.070, 50.0], ["M9", 83.070, 54.0], ["M9", 83.070, 58.0], ["M9", 77.670, 42.0],
  ["M9", 77.670, 46.0], ["M9", 77.670, 50.0], ["M9", 77.670, 54.0], ["M9", 77.670, 58.0],
  ["M9", 83.070, 92.0], ["M9", 83.070, 96.0], ["M9", 83.070, 100.0], ["M9", 83.070, 104.0],
  ["M9", 83.070, 108.0], ["M9", 77.670, 92.0], ["M9", 77.670, 96.0], ["M9", 77.670, 100.0],
  ["M9", 77.670, 104.0], ["M9", 77.670, 108.0], ["M9", 83.070, 142.0], ["M9", 83.070, 146.0],
  ["M9", 83.070, 150.0], ["M9", 83.070, 154.0], ["M9", 83.070, 158.0], ["M9", 77.670, 142.0],
  ["M9", 77.670, 146.0], ["M9", 77.670, 150.0], ["M9", 77.670, 154.0], ["M9", 77.670, 158.0],
  ["M9", 83.070, 192.0], ["M9", 83.070, 196.0], ["M9", 83.070, 200.0], ["M9", 83.070, 204.0],
  ["M9", 83.070, 208.0], ["M9", 77.670, 192.0], ["M9", 77.670, 196.0], ["M9", 77.670, 200.0],
  ["M9", 77.670, 204.0], ["M9", 77.670, 208.0], ["M9", 83.070, 242.0], ["M9", 83.070, 246.0],
  ["M9", 83.070, 250.0], ["M9", 83.070, 254.0], ["M9", 83.070, 258.0], ["M9", 77.670, 242.0],
  ["M9", 77.670, 246.0], ["M9", 77.670, 250.0], ["M9", 77.670, 254.0], ["M9", 77.670, 258.0],
  ["M9", 83.070, 292.0], ["M9", 83.070, 296.0], ["M9", 83.070, 300.0], ["M9", 83.070, 304.0],
  ["M9", 83.070, 308.0], ["M9", 77.670, 292.0], ["M9", 77.670, 296.0], ["M9", 77.670, 300.0],
  ["M9", 77.670, 304.0], ["M9", 77.670, 308.0], ["M9", 83.070, 342.0], ["M9", 83.070, 346.0],
  ["M9", 83.070, 350.0], ["M9", 83.070, 354.0], ["M9", 83.070, 358.0], ["M9", 77.670, 342.0],
  ["M9", 77.670, 346.0], ["M9", 77.670, 350.0], ["M9", 77.670, 354.0], ["M9", 77.670, 358.0],
  ["M9", 83.070, 392.0], ["M9", 83.070, 396.0], ["M9", 83.070, 400.0], ["M9", 83.070, 404.0],
  ["M9", 83.070, 408.0], ["M9", 77.670, 392.0], ["M9", 77.670, 396.0], ["M9", 77.670, 400.0],
  ["M9", 77.670, 404.0], ["M9", 77.670, 408.0],
]

# RESERVED HEADER BITS
[[allow]]
what = "constant_output"
names = ["fab_req_hdr[123]", "fab_req_hdr[124]", "fab_req_hdr[125]", "fab_req_hdr[126]", "fab_req_hdr[127]"]
reason = "the top five bits of fab_req_hdr are reserved and driven 0, as the interface specifies"
