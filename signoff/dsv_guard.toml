# Haleakala-DSV guard sign-off

include = ["signoff/dsv_guard.limits.toml", "signoff/bumps.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/dsv_guard/synth/dsv_guard.synth.v"
def = "build/dsv_guard/final/dsv_guard.def"
gds = "build/dsv_guard/final/dsv_guard.gds"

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
model = ["tb/models/fakeram_256x128.v"]
# Its view for power carries no internal power or leakage, so that power.macro_mw alone counts.
lib = { typical = "build/dsv_guard/power_lib/fakeram_256x128.lib" }

# Secret table
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]
# Its view for power carries no internal power or leakage, so that power.macro_mw alone counts.
lib = { typical = "build/dsv_guard/power_lib/fakeram7_64x256.lib" }

# Stream buffer
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]
# Its view for power carries no internal power or leakage, so that power.macro_mw alone counts.
lib = { typical = "build/dsv_guard/power_lib/fakeregfile_64x64.lib" }

# Power over the virus alone
# The workload run's set-up before the back-to-back queries and its drain after them are left out of the average.
[power]
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow"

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
from = ["u_reg_ring.ack", "u_reg_ring.refuse", "u_reg_ring.u_node.req"]
reason = "request, acknowledge and refusal each pass a two-flop synchroniser, and the core holds ack or refuse until the request falls"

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

# Release 3.0's power recovery
# The virus power at TT falls by at least 10% from release 2.0's 73.1 mW, with the same workload, window and macro
# figures as release 2.0.
[[goal]]
figure = "power_mw"
max = 65.8

# The recovery spends setup slack above 30 ps at SS in the modes that run the core at speed, never the margin itself.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.030

[[goal]]
figure = "setup_slack_capture_SS_ns"
min = 0.030

# The static drop at the virus power stays at or below release 2.0's worst rail (VSS, 1.1823% of the supply).
[[goal]]
figure = "ir_drop_pct"
max = 1.1823
