# Kerria-ICU base revision (1.02 GHz), flat level kerria_icu: the base stepping, made from the
# routed netlist-freeze database by a timing ECO round under the SRAM corner model
include = ["signoff/kerria_icu.limits.toml", "signoff/kerria_icu.power.toml", "signoff/kerria_icu.shared.toml"]
design = "design.json"
patience = 3

# clk and s_axi_aclk come from one source, s_axi_aclk at half rate with rising edges aligned
related_clocks = [["clk", "s_axi_aclk"]]

# The stepping by default; a round's own database, or the netlist-freeze database, can be judged
# with -D layout=FOLDER.
[vars]
layout = "build/base/final"
netlist_freeze = "build/layout"

[files]
synth = "build/synth/kerria_icu.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The netlist-freeze database is the start, and what netlist freeze fixed must not move.
[frozen]
start = "$netlist_freeze/final.def"
keep = [
    "ports",      # the chip wires to the same ports
    "pins",       # pin shapes are frozen with the floorplan
    "pin_order",  # the link layer and the sorter abut in that order
    "outline",    # die and core are fixed at RTL freeze and never grown
    "logic",      # rounds may resize, buffer and swap, never change the function
    "placement",  # no cell of the start moves or goes, so the SRAMs stay where they were frozen
]
layers = ["M8", "M9"]  # the supply mesh, frozen with the power grid and the feed plan
reason = "netlist freeze: RTL, function, floorplan, macros, pins and power grid stay as at netlist freeze"

# The kit's usual corners
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# Each mode reads the SRAM corner model on top of the constraints: the SRAM arcs and check values
# scaled as the kit's cells on its paths are at the corner in SIGNOFF_CORNER (specification, SRAM
# corner model).
[[mode]]
name = "func"
sdc = ["constraints/kerria_icu.sdc", "constraints/sram_model.sdc"]
vars = { PERIOD = "980" }

[[mode]]
name = "shift"
sdc = ["constraints/kerria_icu.sdc", "constraints/sram_model.sdc"]
vars = { PERIOD = "980" }

[power]
workload = "test=workload,seed=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# The supply feed points are the netlist-freeze database's, since the mesh that they stand on is
# frozen.
[[rebuilt]]
committed = "signoff/kerria_icu.power.toml"
built = "$layout/bumps.toml"

# Touched instances, as a share of the netlist-freeze database's 65,490 instances less fill and
# taps (65,480 cells and 10 SRAMs), counted as for production. A clock buffer that was only
# re-tapped is not counted here, and checks/touched.py counts it as reconnected.
[[goal]]
figure = "touched_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / 65490"
max = 4.0
