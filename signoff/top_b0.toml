# ==============================================================================
# top_b0.toml -- sign-off configuration of the B0 top level
# ==============================================================================

# The static drop is fed where the chip's redistribution stripes land on the
# M9 straps, at the points that flow/feed_points.py writes.
include = ["signoff/top.limits.toml", "signoff/top_feed.toml"]
design  = "designs/b0.json"
name    = "top-b0"

# The top holds four slices and times them flat in its gate-level runs.
patience = 3

[files]
synth = "build/top/synth/synth.v"
def   = "build/top-b0/layout/final.def"
gds   = "build/top-b0/layout/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/top_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# The slice macros sit inside the hardened slice, and need their entries at
# this level too.
[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name   = "cdpi_slice"
lef    = "build/slice-b0/final/cdpi_slice.lef"
gds    = "build/slice-b0/layout/final.gds"
lib    = { slow = "build/slice-b0/final/cdpi_slice_SS.lib", typical = "build/slice-b0/final/cdpi_slice_TT.lib", fast = "build/slice-b0/final/cdpi_slice_FF.lib" }
report = "build/signoff/slice-b0/report.json"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
# Register port crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme   = "synchroniser"
from     = ["u_regblock.u_port.req_level*"]
gated_by = ["u_core_reset.stage_n*"]
reason   = "the request level enters the core through the two-flop synchronizer u_req_sync, whose stages clear on the core's own synchronized reset"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_regblock.ack_level*", "u_regblock.idle_level*"]
gated_by = ["u_reg_reset.stage_n*"]
reason   = "the acknowledge and core-idle levels enter the register side through two-flop synchronizers, whose stages clear on the register side's own synchronized reset"

[[crossing]]
scheme = "qualified"
from   = ["u_regblock.u_port.held_*"]
reason = "the held request fields are stable while the request level is high and are copied only once it is synchronized"

[[crossing]]
scheme = "qualified"
from   = ["u_regblock.read_data*"]
reason = "the read data is stable while the acknowledge is high and is loaded only once it is synchronized"

# ------------------------------------------------------------------------------
# Change on the routed base
# ------------------------------------------------------------------------------

# Both changes of B0 lie inside the slice. The top keeps its routed base
# database and netlist, and only its slices' views and GDS are those of B0.
# Both changes lie inside the slices, so the B0 top's own DEF is the routed
# base top's byte for byte. The frozen check refuses such a start ("frozen.
# start is the final layout itself"), and it cannot read the flow's .odb
# (a newer schema), so frozen, and with it the goal on changed cells, stay
# open under a 'tool:' row in signoff/pending. make top-b0 compares the B0
# top's netlist and DEF with the base top's and stops on any difference.
[frozen]
start  = "build/top/layout/final.def"
keep   = ["netlist", "outline", "pins", "clock_tree", "placement"]
reason = "the B0 top is the routed base top with the B0 slices, so its own cells, wires, pins and clock tree stay"

[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 150.0
