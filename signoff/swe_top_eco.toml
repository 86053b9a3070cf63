# -----------------------------------------------------------------------------
# swe_top_eco.toml : sign-off of the top with the changed slice
# -----------------------------------------------------------------------------

# Run from the patched copy (build/eco/tree), whose RTL, bench and vectors
# are the changed revision's. The top's own layout is the base revision's,
# and its GDS is merged again with the changed slice's.
include  = ["signoff/swe_top.limits.toml", "signoff/swe_top_power.toml"]
design   = "designs/swe_top.json"
patience = 4

[vars]
eco  = ".."
base = "../../flow/swe_top"

[files]
synth = "$base/results/1_synth.v"
odb   = "$eco/top/final.odb"
gds   = "$eco/top/final.gds"

# The change lies inside the slices, so the top's netlist, placement and
# wiring stay exactly as in the base top.
[frozen]
start  = "$base/results/6_final.def"
keep   = ["ports", "netlist", "logic", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# Macros with the project's own models
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/swe_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/swe_top_shift.sdc"]

# Changed slice, by the views and the GDS of its ECO database
[[macro]]
name = "swe_slice"
lef  = "$eco/flow/views/swe_slice.lef"
gds  = "$eco/flow/final.gds"
lib  = { slow = "$eco/flow/views/swe_slice_slow.lib", typical = "$eco/flow/views/swe_slice_typical.lib", fast = "$eco/flow/views/swe_slice_fast.lib" }

# Scan ports in the functional mode, by the clock of their chain. Chain 9 is
# the ring-domain chain.
[[timing.port]]
name      = ["scan_in[9]", "scan_out[9]"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

# The top's own chain and its part of the ring chain are stitched into the
# placed top, so the chain ports are rewired after synthesis.
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

# In scan mode the reset pins drive the resets directly, under the tester's
# control.
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives the resets"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, asserted at once and released through two stages of their own clock"

# Scale set from ring_clk to core_clk and status from core_clk to ring_clk,
# each by a toggle handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_top.scale_request", "u_ring_top.scale_seen", "u_ring_top.status_request", "u_ring_top.status_seen"]
reason = "requests and acknowledges of the two handshakes, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_top.scale_hold"]
to     = ["u_ring_top.k_speed", "u_ring_top.k_mod", "u_ring_top.slope_floor"]
reason = "the ring side, which no reset touches, reloads the scale set only when no request is outstanding, and the core loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_top.status_hold"]
to     = ["u_ring_top.results_ring", "u_ring_top.ensembles_ring"]
reason = "the core side, which no reset touches, reloads the status word only when no request is outstanding, and the ring loads it on the synchronized request"
