# -----------------------------------------------------------------------------
# swe_slice_eco.toml : sign-off of the slice with the low-signal change
# -----------------------------------------------------------------------------

# Run from the patched copy (build/eco/tree), whose RTL, bench and vectors
# are the changed revision's. The change is made on the routed base slice,
# whose database and build lie beside the copy.
include = "signoff/swe_slice.limits.toml"
design  = "designs/swe_slice.json"

[vars]
eco  = ".."
base = "../../flow/swe_slice"

[files]
synth = "$eco/synth/results/1_synth.v"
odb   = "$eco/flow/final.odb"
gds   = "$eco/flow/final.gds"

# Floorplan, macros, pins, placed cells and clock tree stay as in the base
# slice. Fill gives way to the new cells and is not compared.
[frozen]
start = "$base/final.odb"
keep  = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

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
sdc  = ["constraints/swe_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/swe_slice_shift.sdc"]

# Slice port budgets, derived in the specification (section 8.3). The ring
# entry comes first because a later entry may only tighten the one for "*".
[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.02, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.02, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.02, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Scan chains are stitched into the placed slice, so the chain ports are
# rewired after synthesis.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

# Status words cross from core_clk to ring_clk by a toggle handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.status_req", "u_ring.status_ack"]
reason = "request and acknowledge of the status handshake, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.status_hold"]
to     = ["u_ring.status_ensembles", "u_ring.status_restarts"]
reason = "the core holds the status word while its request is outstanding, and the ring loads it on the synchronized request"
