# Kerria-ICU

Kerria-ICU is the inner/outer station coincidence unit of an endcap muon
trigger ASIC. Every clock cycle it takes one sector frame of 24 inner-station
segments and six outer-station candidates, looks up a search window for each
candidate, matches every segment against every window on position and bend
angle, keeps the best two segments per candidate, settles segments that two
candidates want, and reads each candidate's pT code and quality from a table.
Six combined candidates leave for the muon sorter 10 cycles after the frame
arrived. Tables and counters are reached over an AXI4-Lite slave.

The block is one flat level, `kerria_icu`, in ASAP7 with five candidate lanes
and ten 256x64 SRAM macros. The base revision is to be signed off at 1.02 GHz
(0.980 ns) and the production revision at 1.0625 GHz (0.941 ns), made from the
routed base database by timing ECO rounds. Everything is implemented at
0.941 ns from the first run.

<img src="doc/images/routed.png" width="300" alt="Routed layout: window SRAMs in the north band, pT SRAMs in the south band, the match array between">

Routed layout of run r05 (commit 871d87d): window SRAMs along the north edge,
pT SRAMs along the south edge, the match array between them, segment pins on
the west edge and sorter outputs on the east edge.

**Status: the base revision (1.02 GHz, 0.980 ns) is signed off; the ECO
revision (1.0625 GHz, 0.941 ns) is not started.** The whole sign-off run r05
on commit 871d87d ended in SIGNOFF PASS, and the project's own checks passed on
the same layout. The RTL and the outline are frozen (RTL at commit 85b7eb4;
die 145.260 x 203.364 um). The DRC deck ran on a sample of 63 of the die's 315
windows, as the sign-off command does at this size. Weaknesses of the bench are
listed in `tb/pending`.

## Targets and results

| target | limit | measured | run (commit) |
|---|---|---|---|
| bench, 12 runs on the RTL and both netlists | all pass | all pass | r05 `bench`, `gatesim` (871d87d) |
| throughput | at least 1.0 frame per cycle | 1.0 | r05 bench workload (871d87d) |
| latency, input pins to output pins | at most 10 cycles | 10 | r05 bench workload (871d87d) |
| line and branch coverage | at least 90% | 100% lines, 99.2% branches | r05 `coverage` (871d87d) |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | r05 `mutants` (871d87d) |
| cell count at first synthesis | nearest 50,000 over LANES 4 to 6 | 54,114 at LANES = 5 (45,211 at 4) | r01 (85b7eb4) |
| starting utilization | 56% | 56.2% | r02 (1c70647) |
| outline | height 1.4 x width | 145.260 x 203.364 um, 1.4000 | r05 (871d87d) |
| placed setup slack at 0.941 ns | within 5% of the period | +28.8 ps | r02 (1c70647) |
| routed setup and hold at 0.941 ns, flow timing | no negative slack | +33.0 ps, hold +7.3 ps at FF | r05 flow (871d87d) |
| setup and hold at 0.980 ns, sign-off, both modes, SS/TT/FF | no negative slack | +81.7 ps, hold +7.5 ps | r05 (871d87d) |
| SLVT share of cells | at most 35% | 0.5% | r05 flow (871d87d) |
| clock tree | port registers within 30 ps of the mean, slew at most 60 ps at TT | 15.7 ps, 45.8 ps | r05 `clocks` (871d87d) |
| DRC and LVS | no marker beyond a stock block's, no open or short | pass | r05 (871d87d) |
| static IR drop | at most 3% per rail | VDD 1.94%, VSS 2.95% | r05 `ir` (871d87d) |
| power on the workload, TT | recorded | 121.4 mW | r05 `power` (871d87d) |
| base revision at 0.980 ns | SIGNOFF PASS | SIGNOFF PASS | r05 (871d87d) |
| ECO revision at 0.941 ns | SIGNOFF PASS, at most 4% of instances touched | not started | |

## What is closed and what is open

Closed: specification, interface and review table; full-size RTL, frozen;
reference model and self-checking bench; constraints for both modes; the flow
from synthesis to GDS and hand-off views; the base revision's sign-off;
scan shift through all 16 chains of the routed netlist; the four-state reset
check.

Open: the ECO revision at 0.941 ns (rounds on the routed base database, its
own sign-off configuration with a frozen table, and the touched-instance
count). The VSS drop is 0.05 points under its limit, so the grid has no
margin left for the ECO.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: function checks of the sign-off command, the flow through placement, equivalence of the placed netlist, early sign-off of the placed design, and the floorplan check |
| `make bench` | every bench run in the open-source simulator, as sign-off runs it |
| `make synth`, `make floorplan`, `make pdn`, `make place` | the flow stage by stage; each reruns only when its inputs' content changes |
| `make equiv NETLIST=FILE` | proves a netlist equal to the RTL |
| `make cts`, `make route`, `make finish`, `make views` | clock trees, routing, fill, GDS, picture and bump list, hand-off views (LEF, Liberty and SPEF per corner, netlist, SDC per mode) |
| `make signoff` | rebuilds everything, runs the sign-off command and the project's own checks (floorplan and scan targets, clock tree, SLVT share, scan shift, four-state reset check, equivalence) |

Results go to `build/`, which may be a link to a cache folder. The repository
needs the installed sign-off command `signoff`, OpenROAD, Yosys, Verilator,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, plus
the synthesis, layout, simulation and equivalence tools described in
`tools/README.rst`.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and the derived sizes
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: notes for chip integration
- `runs/README.rst`: the table of runs and a record of each
