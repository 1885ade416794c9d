# Kerria-ICU base revision (1.02 GHz), flat level kerria_icu: the base stepping, made from the
# routed netlist-freeze database by timing ECO rounds under the SRAM corner model, with the reset
# mend's functional ECO
include = ["signoff/kerria_icu.limits.toml", "signoff/kerria_icu.power.toml", "signoff/kerria_icu.shared.toml"]
design = "eco/reset/design.json"
patience = 3

# clk and s_axi_aclk come from one source, s_axi_aclk at half rate with rising edges aligned
related_clocks = [["clk", "s_axi_aclk"]]

# The revision by default; a round's own database, or the netlist-freeze database, can be judged
# with -D layout=FOLDER.
[vars]
layout = "build/base/reset"
netlist_freeze = "build/layout"

[files]
synth = "build/reset/synth/kerria_icu.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The netlist-freeze database is the start, and what netlist freeze fixed must not move. The reset
# mend changes the function, so logic is not kept, and equivalence with the patched RTL stands
# for it.
[frozen]
start = "$netlist_freeze/final.def"
keep = [
    "ports",      # the chip wires to the same ports
    "pins",       # pin shapes are frozen with the floorplan
    "pin_order",  # the link layer and the sorter abut in that order
    "outline",    # die and core are fixed at RTL freeze and never grown
    "placement",  # no cell of the start moves or goes, so the SRAMs stay where they were frozen
]
layers = ["M8", "M9"]  # the supply mesh, frozen with the power grid and the feed plan
# the reset mend: the clk synchronizers go, with the inverters, tie cells and hold buffers that
# fed only them
except = [
    "u_core_reset_sync.*", "u_core_axi_reset_sync.*", "_071022_", "_071760_",
    "hold8509", "hold8510", "hold8511", "hold8512", "hold8513", "hold8736",
    "hold8737", "hold8738", "hold8739", "hold8740", "hold8853", "hold8854",
    "hold8855", "hold8856", "hold8857", "hold10636", "hold12712",
]
reason = "netlist freeze: RTL, floorplan, macros, pins and power grid stay as at netlist freeze; the function changes by the reset mend alone (eco/reset)"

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
sdc = ["constraints/kerria_icu_reset.sdc", "constraints/sram_model.sdc"]
vars = { PERIOD = "980" }

[[mode]]
name = "shift"
sdc = ["constraints/kerria_icu_reset.sdc", "constraints/sram_model.sdc"]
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
