include = "signoff/nle.limits.toml"
design = "build/eco/design.json"

# Release 2.1 is a metal-only ECO on the routed 2.0 layout, which the flow rebuilds from this tree's 2.0
# sources and holds to the hash in eco/. The netlist of record is the routed 2.0 netlist with the patch.
[files]
synth = "build/eco/patch/nle.patched.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# The ECO routes on M2 and M3 only, but the nets that it reroutes lose the M4 to M7 wires that some
# of them had in 2.0, and its V1 vias bring their M1 enclosures, so only the cells' own V0 and the
# layers from V7 up stay as 2.0 drew them.
[frozen]
start = "build/pnr/final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V0", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a metal-only fix on the spare cells that release 2.0 placed"

# The release's own margins, above the specification's zero.
[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.008

# ECO TARGETS
# No cell is added, removed, moved or resized. The bound on rerouted nets is the count of bound.txt,
# written from the binding and the drop-in before the route; make eco-bound holds this figure to it.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 62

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
# Every fault is planted in the patched sources of release 2.1 (build/eco/src), on which the bench runs.
[[fault]]
patch = "tests/faults/release_2_1/r1_gradient_region_early.patch"
fails = "bench:run/test=adapt"

[[fault]]
patch = "tests/faults/release_2_1/r3_early_core_reset.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/faults/release_2_1/r15_window_read_reset.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/faults/release_2_1/r16_capture_during_sweep.patch"
fails = "bench:run/test=axi"

[[fault]]
patch = "tests/faults/release_2_1/r17_engine_ignores_stop.patch"
fails = "bench:run/test=cfg_reset"

# ERROR MONITOR FAULTS
[[fault]]
patch = "tests/faults/release_2_1/monitor_clear_at_start.patch"
fails = "bench:run/test=cfg_reset"

[[fault]]
patch = "tests/faults/release_2_1/monitor_core_reset_clear.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/faults/release_2_1/monitor_count_early.patch"
fails = "bench:run/test=adapt"

[[fault]]
patch = "tests/faults/release_2_1/monitor_copy_late.patch"
fails = "bench:run/test=adapt"

[[fault]]
patch = "tests/faults/release_2_1/monitor_square_unsigned.patch"
fails = "bench:run/test=adapt"

[[fault]]
patch = "tests/faults/release_2_1/monitor_read_swapped.patch"
fails = "bench:run/test=adapt"

[[fault]]
patch = "tests/faults/release_2_1/monitor_write_slverr.patch"
fails = "bench:run/test=axi"

# RELEASE 2.1 FAULTS
[[fault]]
patch = "tests/faults/release_2_1/sweep_refusal_okay.patch"
fails = "bench:run/test=sweep_refusal"

[[fault]]
patch = "tests/faults/release_2_1/sweep_refusal_pending.patch"
fails = "bench:run/test=sweep_refusal"

[[fault]]
patch = "tests/faults/release_2_1/revision_slverr.patch"
fails = "bench:run/test=revision"

[[fault]]
patch = "tests/faults/release_2_1/revision_wrong_bit.patch"
fails = "bench:run/test=revision"
