# Kerria-ICU production revision (1.0625 GHz), made from the routed base database by timing ECO rounds
include = ["signoff/kerria_icu.limits.toml", "signoff/kerria_icu.power.toml"]
design = "eco/design.json"
patience = 3

# clk and s_axi_aclk come from one source, s_axi_aclk at half rate with rising edges aligned
related_clocks = [["clk", "s_axi_aclk"]]

# The last ECO round by default; a round's own database can be judged with -D layout=FOLDER.
[vars]
layout = "build/eco/final"
base = "build/layout"

[files]
synth = "build/synth/kerria_icu.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The base database is the start, and what netlist freeze fixed must not move.
[frozen]
start = "$base/final.def"
keep = [
    "ports",      # the chip wires to the same ports
    "pins",       # pin shapes are frozen with the floorplan
    "pin_order",  # the link layer and the sorter abut in that order
    "outline",    # die and core are fixed at RTL freeze and never grown
    "logic",      # rounds may resize, buffer and swap, never change the function
]
layers = ["M8", "M9"]  # the supply mesh, frozen with the power grid and the feed plan
reason = "netlist freeze: RTL, function, floorplan, macros, pins and power grid stay as signed off in the base revision"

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
[[mode]]
name = "func"
sdc = ["constraints/kerria_icu.sdc"]
vars = { PERIOD = "941" }

[[mode]]
name = "shift"
sdc = ["constraints/kerria_icu.sdc"]
vars = { PERIOD = "941" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement; the RTL ties scan_out low and leaves scan_in unread"

[[allow]]
what = "unread_input"
names = [
    "cand_data[11]", "cand_data[12]", "cand_data[13]", "cand_data[14]", "cand_data[15]", "cand_data[16]", "cand_data[17]", "cand_data[18]",
    "cand_data[19]", "cand_data[20]", "cand_data[21]", "cand_data[22]", "cand_data[23]", "cand_data[24]", "cand_data[25]", "cand_data[26]",
    "cand_data[27]", "cand_data[28]", "cand_data[29]", "cand_data[30]", "cand_data[43]", "cand_data[44]", "cand_data[45]", "cand_data[46]",
    "cand_data[47]", "cand_data[48]", "cand_data[49]", "cand_data[50]", "cand_data[51]", "cand_data[52]", "cand_data[53]", "cand_data[54]",
    "cand_data[55]", "cand_data[56]", "cand_data[57]", "cand_data[58]", "cand_data[59]", "cand_data[60]", "cand_data[61]", "cand_data[62]",
    "cand_data[75]", "cand_data[76]", "cand_data[77]", "cand_data[78]", "cand_data[79]", "cand_data[80]", "cand_data[81]", "cand_data[82]",
    "cand_data[83]", "cand_data[84]", "cand_data[85]", "cand_data[86]", "cand_data[87]", "cand_data[88]", "cand_data[89]", "cand_data[90]",
    "cand_data[91]", "cand_data[92]", "cand_data[93]", "cand_data[94]", "cand_data[107]", "cand_data[108]", "cand_data[109]", "cand_data[110]",
    "cand_data[111]", "cand_data[112]", "cand_data[113]", "cand_data[114]", "cand_data[115]", "cand_data[116]", "cand_data[117]", "cand_data[118]",
    "cand_data[119]", "cand_data[120]", "cand_data[121]", "cand_data[122]", "cand_data[123]", "cand_data[124]", "cand_data[125]", "cand_data[126]",
    "cand_data[139]", "cand_data[140]", "cand_data[141]", "cand_data[142]", "cand_data[143]", "cand_data[144]", "cand_data[145]", "cand_data[146]",
    "cand_data[147]", "cand_data[148]", "cand_data[149]", "cand_data[150]", "cand_data[151]", "cand_data[152]", "cand_data[153]", "cand_data[154]",
    "cand_data[155]", "cand_data[156]", "cand_data[157]", "cand_data[158]", "cand_data[171]", "cand_data[172]", "cand_data[173]", "cand_data[174]",
    "cand_data[175]", "cand_data[176]", "cand_data[177]", "cand_data[178]", "cand_data[179]", "cand_data[180]", "cand_data[181]", "cand_data[182]",
    "cand_data[183]", "cand_data[184]", "cand_data[185]", "cand_data[186]", "cand_data[187]", "cand_data[188]", "cand_data[189]", "cand_data[190]",
]
reason = "bits 30 to 11 of each outer candidate word are ignored by the candidate format"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register and table half is a 32-bit word, so the byte offset in the address is ignored"

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through a two-flop synchronizer in every domain that uses them"

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axi_aresetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in scan shift, so the tester drives the resets directly"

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
# and 10 SRAMs). A cell that is both resized and moved counts twice here, so this share is an
# upper bound on the one that checks/touched.py gives.
[[goal]]
figure = "touched_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / 65490"
max = 4.0
