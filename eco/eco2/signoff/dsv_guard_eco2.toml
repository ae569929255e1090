# Haleakala-DSV guard sign-off, ECO 2

# The ECO's build writes its design description (the patched RTL and testbench).

include = ["signoff/dsv_guard_eco2.limits.toml", "signoff/bumps.toml"]
design = "build/eco2/design.json"
patience = 3

[files]
synth = "build/eco2/synth/dsv_guard.synth.v"
def = "build/eco2/final/dsv_guard.def"
gds = "build/eco2/final/dsv_guard.gds"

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
model = ["build/eco2/tb/models/fakeram_256x128.v"]
# Its view for power carries no internal power or leakage, so that power.macro_mw alone counts.
lib = { typical = "build/dsv_guard/power_lib/fakeram_256x128.lib" }

# Secret table
[[macro]]
name = "fakeram7_64x256"
model = ["build/eco2/tb/models/fakeram7_64x256.v"]
# Its view for power carries no internal power or leakage, so that power.macro_mw alone counts.
lib = { typical = "build/dsv_guard/power_lib/fakeram7_64x256.lib" }

# Stream buffer
[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco2/tb/models/fakeregfile_64x64.v"]
# Its view for power carries no internal power or leakage, so that power.macro_mw alone counts.
lib = { typical = "build/dsv_guard/power_lib/fakeregfile_64x64.lib" }

# Power over the virus alone
# The workload run's set-up before the back-to-back queries and its drain after them are left out of the average.
[power]
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

# Release 2.0's final layout
# The ECO rewires spare cells of the base layers and routes only the nets whose pins it changes, on M2 to M4, so V4
# and every layer above it are held.
[frozen]
start = "build/dsv_guard/final/dsv_guard.def"
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "ECO 2 is a metal-only change on release 2.0: it rewires six of that release's spare cells into a buffer of ring_rst_n, the ring reset view and the gate on the ready flop's next state, and routes the nets whose pins change on M2 to M4, joining new branches to the ring reset and a clock leaf whose wires stay as they were"

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow; the ECO's spare flops stay off the chains, with their scan enable and scan input tied low"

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

# Sweep counters against the testbench's own count at the bank macros' pins
# The workload and allow-list runs each print how many of their counter checks failed; the largest must be 0.
[[goal]]
figure = "bench_max_sweep_accesses_errors"
max = 0

[[goal]]
figure = "bench_max_sweep_waits_errors"
max = 0

# A metal-only change
# Every cell of release 2.0 stays as it is, and the ECO's cells are spares that the base layers already hold.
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
