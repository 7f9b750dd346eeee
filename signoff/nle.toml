include = "signoff/nle.limits.toml"
design = "build/eco/design.json"

# Release 1.1 is an ECO on the routed release 1.0 layout, which the flow rebuilds from the 1.0 sources.
[files]
synth = "build/eco/synth/nle.synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_lms_engine.monitor_error[*",
    "u_lms_engine.monitor_update$*",
    "u_lms_engine.monitor_square[*",
    "u_lms_engine.monitor_square_valid$*",
    "u_lms_engine.sweep_error[*",
    "u_lms_engine.sweep_updates[*",
]
reason = "the error monitor's 78 new registers join existing leaf nets of the clock tree as new sinks"

# The ECO's own targets: no start cell moves, and the patch stays under 2% of the block's cells.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1000

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/nle_clocks.sdc", "constraints/nle_func.sdc", "constraints/nle_ports.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nle_shift.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "cfg_rst_n"]
reason = "asynchronous reset pins, each sampled by a two-stage synchronizer in its own domain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement; the RTL ties scan_out low"

[power]
workload = "test=workload"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "AXI4-Lite protection bits are accepted and ignored, as the interface notes state"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (0) and SLVERR (2), so the low bit of each response is always 0"

# DESIGN REVIEW FAULTS
# Planted in the patched 1.1 sources, which the bench reads.
[[fault]]
patch = "tests/faults/release_1_1/r1_gradient_region_early.patch"
fails = "bench:run/test=adapt"

[[fault]]
patch = "tests/faults/release_1_1/r3_early_core_reset.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/faults/release_1_1/r15_window_read_reset.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/faults/release_1_1/r16_capture_during_sweep.patch"
fails = "bench:run/test=axi"

[[fault]]
patch = "tests/faults/release_1_1/r17_engine_ignores_stop.patch"
fails = "bench:run/test=cfg_reset"
