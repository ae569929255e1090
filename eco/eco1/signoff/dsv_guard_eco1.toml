# Haleakala-DSV guard sign-off, ECO 1

# The ECO's build writes its design description (the patched RTL and testbench). The frozen placement's exceptions
# are the release cells that the patch removes, listed by the cone comparison before any layout step.
include = ["signoff/dsv_guard_eco1.limits.toml", "signoff/bumps.toml", "signoff/dsv_guard_eco1.frozen.toml"]
design = "build/eco1/design.json"
patience = 3

# The layout to judge, which a check of the checks can point elsewhere (-D eco_def=...)
[vars]
eco_def = "build/eco1/final/dsv_guard.def"

[files]
synth = "build/eco1/synth/dsv_guard.synth.v"
def = "$eco_def"
gds = "build/eco1/final/dsv_guard.gds"

# Functional mode
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# Scan shift at 100 MHz
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Launch-on-capture with two core pulses from the clock controller
[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Allow-list banks
[[macro]]
name = "fakeram_256x128"
model = ["build/eco1/tb/models/fakeram_256x128.v"]
# Its view for power carries no internal power or leakage, so that power.macro_mw alone counts.
lib = { typical = "build/dsv_guard/power_lib/fakeram_256x128.lib" }

# Secret table
[[macro]]
name = "fakeram7_64x256"
model = ["build/eco1/tb/models/fakeram7_64x256.v"]
# Its view for power carries no internal power or leakage, so that power.macro_mw alone counts.
lib = { typical = "build/dsv_guard/power_lib/fakeram7_64x256.lib" }

# Stream buffer
[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco1/tb/models/fakeregfile_64x64.v"]
# Its view for power carries no internal power or leakage, so that power.macro_mw alone counts.
lib = { typical = "build/dsv_guard/power_lib/fakeregfile_64x64.lib" }

# Power over the virus alone
# The workload run's set-up before the back-to-back queries and its drain after them are left out of the average.
[power]
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

# Release 1.1's routed layout
# Only the cells that the ECO adds, resizes or sweeps may differ in placement.
[frozen]
start = "build/dsv_guard/final/dsv_guard.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "ECO 1 adds the sweep counters' registers and the changed cones and sweeps the gates that those replace; its timing repair may resize release cells next to the patch where they stand, and no release cell moves"

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow, and the ECO splices its new flops into the chains"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous inputs, synchronised in each domain"

# Reset synchronisers in capture mode, where the ring domain runs on scan_clk
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["capture"]
reason = "both resets reach only the first stage of their synchronisers, as in the functional mode"

# Register ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_ring.ack", "u_reg_ring.core_ready", "u_reg_ring.u_node.req"]
reason = "request, acknowledge and the core's reset status each pass a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_reg_ring.u_node.req_addr", "u_reg_ring.u_node.req_wdata", "u_reg_ring.u_node.req_write"]
reason = "the request's fields are held in ring-domain flops while the request is up, and the core samples them on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_ring.resp_error", "u_reg_ring.resp_rdata"]
to = ["u_reg_ring.u_node.reply_data", "u_reg_ring.u_node.reply_error"]
reason = "the response is held in core flops while the acknowledge is up, and the ring node samples it on the synchronised acknowledge"

# Bounds of the ECO's changes, derived from the patch (ECO 1, *Bounds*)
# The cone comparison gives 1,686 cells, 447 cells removed and 836 release cells that drive a net the patch reads or
# load one that it drives. Each of the 90 new flops joins a clock leaf, a scan enable net and a scan link, and feeds
# the next flop of its chain: 4 release cells at most. The timing repair adds at most one buffer to each net that the
# patch makes (1,610), and the router reroutes the nets that the import and placement touch (2,948), each net that a
# repair changes, and at most as many release nets again that cross the new cells' paths.
[[goal]]
figure = "cells_added"
max = 3296

[[goal]]
figure = "cells_removed"
max = 447

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 1196

[[goal]]
figure = "nets_rerouted"
max = 9116

# Both counters checked against the testbench's own count at the bank macros' pins
# The workload and allow-list runs each print how many of their counter checks failed; the largest must be 0.
[[goal]]
figure = "bench_max_sweep_accesses_errors"
max = 0

[[goal]]
figure = "bench_max_sweep_waits_errors"
max = 0
