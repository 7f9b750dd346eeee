include = "signoff/nle.limits.toml"
design = "design.json"

[files]
synth = "build/synth/nle.synth.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# The release's own margins, above the specification's zero.
[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.008

# The release's power goal at TT on the sign-off's workload (specification, section Release 3.0).
[[goal]]
figure = "power_mw"
max = 44.5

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
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_port_reset_sync.*"]
reason = "cfg_rst_n clears both stages of the AXI port's own synchronizer at once, which closes the port; the first stage takes a constant one and the second releases the port two cfg_clk edges after the pin rises"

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
[[fault]]
patch = "tests/faults/r1_gradient_region_early.patch"
fails = "bench:run/test=adapt"

[[fault]]
patch = "tests/faults/r3_early_core_reset.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/faults/r15_window_read_reset.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/faults/r16_capture_during_sweep.patch"
fails = "bench:run/test=axi"

[[fault]]
patch = "tests/faults/r17_engine_ignores_stop.patch"
fails = "bench:run/test=cfg_reset"

# ERROR MONITOR FAULTS
[[fault]]
patch = "tests/faults/monitor_clear_at_start.patch"
fails = "bench:run/test=cfg_reset"

[[fault]]
patch = "tests/faults/monitor_core_reset_clear.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/faults/monitor_count_early.patch"
fails = "bench:run/test=adapt"

[[fault]]
patch = "tests/faults/monitor_copy_late.patch"
fails = "bench:run/test=adapt"

[[fault]]
patch = "tests/faults/monitor_square_unsigned.patch"
fails = "bench:run/test=adapt"

[[fault]]
patch = "tests/faults/monitor_read_swapped.patch"
fails = "bench:run/test=adapt"

[[fault]]
patch = "tests/faults/monitor_write_slverr.patch"
fails = "bench:run/test=axi"

# SWEEP REFUSAL AND REVISION FAULTS
[[fault]]
patch = "tests/faults/sweep_refusal_okay.patch"
fails = "bench:run/test=sweep_refusal"

[[fault]]
patch = "tests/faults/sweep_refusal_pending.patch"
fails = "bench:run/test=sweep_refusal"

[[fault]]
patch = "tests/faults/revision_slverr.patch"
fails = "bench:run/test=revision"

[[fault]]
patch = "tests/faults/revision_wrong_bit.patch"
fails = "bench:run/test=revision"

[[fault]]
patch = "tests/faults/revision_wrong_tie.patch"
fails = "bench:run/test=revision"

# CONFIGURATION RESET AT THE PORT FAULT
[[fault]]
patch = "tests/faults/cfg_port_enable_high.patch"
fails = "bench:run/test=cfg_reset_response"
