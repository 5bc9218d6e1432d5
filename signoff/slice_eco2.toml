# ==============================================================================
# slice_eco2.toml -- ECO 2 alone, against the ECO 1 slice
# ==============================================================================

include = "signoff/slice.limits.toml"
design = "designs/slice_b0.json"
name   = "slice-eco2"

[files]
synth = "build/slice-b0/synth/synth.v"
def   = "build/slice-b0/layout/final.def"
gds   = "build/slice-b0/layout/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/slice_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Every slice port but rst_n is registered on both sides, and the corridor
# register with its wire takes 40% of the period (0.36 ns of 0.909). rst_n
# reaches the resettable registers straight from the top's reset tree, which
# delivers it to the latest slice about 0.51 of a period after the mean
# arrival, and is given 0.52 (0.472 ns).
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.0, 0.472]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# The slice is tested inside the top's bench, which also holds the context store.
[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[allow]]
what   = "unread_input"
names  = ["in_ctx[77]"]
reason = "bit 77 of the context is the spare bit, always zero and read by nothing"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
# Change on the routed ECO 1 slice
# ------------------------------------------------------------------------------

# ECO 2 is made on the routed ECO 1 slice. This configuration is run for
# its frozen, placement and goals checks only (placement measures the die
# area that the locked goals read), so that ECO 2 alone is held to the
# budget of one change. slice_b0.toml signs off the same layout whole.
[frozen]
start  = "build/slice-eco1/layout/final.def"
keep   = ["outline", "pins", "clock_tree", "placement"]
except = ["lost_held*", "u_prefilter.u_candq.dropped*", "u_verifier.u_ctrl.head_lost*", "u_verifier.u_records.uninspected*"]
reason = "ECO 2 is a change of the routed ECO 1 slice, whose outline, pins, clock tree and placement stay; the six flops that ECO 2 adds join existing clock leaves as the specification asks, so they are the clock tree's only new sinks"

[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 250.0
