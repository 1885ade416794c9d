# Kerria-ICU base revision (1.02 GHz), flat level kerria_icu
include = "signoff/kerria_icu.limits.toml"
design = "design.json"
patience = 3

# clk and s_axi_aclk come from one source, s_axi_aclk at half rate with rising edges aligned
related_clocks = [["clk", "s_axi_aclk"]]

[files]
synth = "build/synth/kerria_icu.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kerria_icu.sdc"]
vars = { PERIOD = "980" }

[[mode]]
name = "shift"
sdc = ["constraints/kerria_icu.sdc"]
vars = { PERIOD = "980" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement; the RTL ties scan_out low and leaves scan_in unread"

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

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
