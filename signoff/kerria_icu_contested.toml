# Kerria-ICU contested-flag revision (1.0625 GHz): the flag's functional ECO on the routed production
# database before the reset mend, then the reset mend's
include = ["signoff/kerria_icu.limits.toml", "signoff/kerria_icu.power.toml", "signoff/kerria_icu.shared.toml"]
design = "eco/contested/design.json"
patience = 3

# clk and s_axi_aclk come from one source, s_axi_aclk at half rate with rising edges aligned
related_clocks = [["clk", "s_axi_aclk"]]

[vars]
layout = "build/contested/reset"
production = "build/eco/final"

# The patched RTL synthesized is the reference of the equivalence check.
[files]
synth = "build/contested/synth/kerria_icu.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The production database before the reset mend is the start. The function changes by design,
# so logic is not kept.
[frozen]
start = "$production/final.def"
keep = [
    "ports",      # the chip wires to the same ports
    "pins",       # pin shapes are frozen with the floorplan
    "pin_order",  # the link layer and the sorter abut in that order
    "outline",    # die and core are fixed at RTL freeze and never grown
]
layers = ["M8", "M9"]  # the supply mesh, frozen with the power grid and the feed plan
reason = "netlist freeze holds but for the contested flag and the reset mend: ports, pins, outline and power grid stay as in production"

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
vars = { PERIOD = "941" }

[[mode]]
name = "shift"
sdc = ["constraints/kerria_icu_reset.sdc", "constraints/sram_model.sdc"]
vars = { PERIOD = "941" }

# Power and static drop at 0.941 ns, on the patched bench's workload
[power]
workload = "test=workload,seed=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# The supply feed points are the base's, since the mesh that they stand on is frozen.
[[rebuilt]]
committed = "signoff/kerria_icu.power.toml"
built = "$layout/bumps.toml"

[[goal]]
figure = "period_ns"
max = 0.941

# Touched instances of both ECOs, against the production database before the reset mend, over the
# netlist-freeze database's 65,490 instances less fill and taps. A cell both resized and moved counts twice here.
[[goal]]
figure = "touched_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / 65490"
max = 4.0

# Mutants of the new logic, planted in the patched RTL copy; the patched bench must catch each.
[[fault]]
name = "contested_second_round_dropped"
build = "perl -0pi -e 's/\\(first_win\\[i\\] & best_shared\\[i\\]\\) \\| \\(second_win\\[i\\] & second_shared\\[i\\]\\)/first_win[i] \\& best_shared[i]/ or die' build/contested/source/rtl/icu_arbiter.sv"
fails = "bench"

[[fault]]
name = "contested_first_round_dropped"
build = "perl -0pi -e 's/\\(first_win\\[i\\] & best_shared\\[i\\]\\) \\| \\(second_win\\[i\\] & second_shared\\[i\\]\\)/second_win[i] \\& second_shared[i]/ or die' build/contested/source/rtl/icu_arbiter.sv"
fails = "bench"

[[fault]]
name = "contested_rival_claim_unqualified"
build = "perl -0pi -e 's/best_shared\\[i\\] \\| \\(claim\\[j\\] & same_best\\[i\\]\\[j\\]\\)/best_shared[i] | same_best[i][j]/ or die' build/contested/source/rtl/icu_arbiter.sv"
fails = "bench"

[[fault]]
name = "contested_rival_fallback_as_loss"
build = "perl -0pi -e 's/second_shared\\[i\\] \\| \\(fallback\\[j\\]/second_shared[i] | (first_lose[j]/ or die' build/contested/source/rtl/icu_arbiter.sv"
fails = "bench"

[[fault]]
name = "contested_winner_as_claim"
build = "perl -0pi -e 's/\\(first_win\\[i\\] & best_shared\\[i\\]\\)/(claim[i] \\& best_shared[i])/ or die' build/contested/source/rtl/icu_arbiter.sv"
fails = "bench"

[[fault]]
name = "contested_one_cycle_early"
build = "perl -0pi -e 's/\\.contested   \\(contested_prd\\)/.contested   (contested_ar)/ or die' build/contested/source/rtl/kerria_icu.sv"
fails = "bench"

[[fault]]
name = "contested_stuck_low"
build = "perl -0pi -e 's/combined\\[j\\]\\.contested = contested\\[j\\];/combined[j].contested = 1\\x27b0;/ or die' build/contested/source/rtl/icu_output_stage.sv"
fails = "bench"
