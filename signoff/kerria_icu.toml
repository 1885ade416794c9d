# Kerria-ICU base revision (1.02 GHz), flat level kerria_icu
include = ["signoff/kerria_icu.limits.toml", "signoff/kerria_icu.power.toml", "signoff/kerria_icu.shared.toml"]
design = "design.json"
patience = 3

# clk and s_axi_aclk come from one source, s_axi_aclk at half rate with rising edges aligned
related_clocks = [["clk", "s_axi_aclk"]]

# A trial layout elsewhere can be judged with -D layout=FOLDER.
[vars]
layout = "build/layout"

[files]
synth = "build/synth/kerria_icu.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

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

[[rebuilt]]
committed = "signoff/kerria_icu.power.toml"
built = "build/layout/bumps.toml"
