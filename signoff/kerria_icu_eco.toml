# Kerria-ICU production revision (1.0625 GHz), made from the routed netlist-freeze database by timing
# ECO rounds, with the reset mend's functional ECO
include = ["signoff/kerria_icu.limits.toml", "signoff/kerria_icu.power.toml", "signoff/kerria_icu.shared.toml"]
design = "eco/design.json"
patience = 3

# clk and s_axi_aclk come from one source, s_axi_aclk at half rate with rising edges aligned
related_clocks = [["clk", "s_axi_aclk"]]

# The revision by default; a round's own database can be judged with -D layout=FOLDER.
[vars]
layout = "build/eco/reset"
base = "build/layout"

[files]
synth = "build/reset/synth/kerria_icu.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The netlist-freeze database is the start, and what netlist freeze fixed must not move. The reset
# mend changes the function, so logic is not kept, and equivalence with the patched RTL stands
# for it.
[frozen]
start = "$base/final.def"
keep = [
    "ports",      # the chip wires to the same ports
    "pins",       # pin shapes are frozen with the floorplan
    "pin_order",  # the link layer and the sorter abut in that order
    "outline",    # die and core are fixed at RTL freeze and never grown
]
layers = ["M8", "M9"]  # the supply mesh, frozen with the power grid and the feed plan
reason = "netlist freeze: RTL, floorplan, macros, pins and power grid stay as at netlist freeze; the function changes by the reset mend alone (eco/reset)"

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# Both modes at the production period; port budgets are shares of it in the constraints
# Each mode reads the SRAM corner model on top of the constraints: the SRAM arcs and check values
# scaled as the kit's cells on its paths are at the corner in SIGNOFF_CORNER (specification, SRAM
# corner model).
[[mode]]
name = "func"
sdc = ["constraints/kerria_icu_reset.sdc", "constraints/sram_model.sdc"]
vars = { PERIOD = "941" }

[[mode]]
name = "shift"
sdc = ["constraints/kerria_icu_reset.sdc", "constraints/sram_model.sdc"]
vars = { PERIOD = "941" }

# Power and static drop at the production rate: the workload runs at 0.941 ns
[power]
workload = "test=workload,seed=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# The supply feed points are the base's, since the mesh that they stand on is frozen.
[[rebuilt]]
committed = "signoff/kerria_icu.power.toml"
built = "$layout/bumps.toml"

# Production targets
[[goal]]
figure = "period_ns"
max = 0.941

# Touched instances, as a share of the base's 65,490 instances less fill and taps (65,480 cells
# and 10 SRAMs). A cell that is both resized and moved counts twice here. A clock buffer that
# was only re-tapped is not counted here, and checks/touched.py counts it as reconnected.
[[goal]]
figure = "touched_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / 65490"
max = 4.0
