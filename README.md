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

<img src="doc/images/placed.png" width="300" alt="Placed layout: window SRAMs in the north band, pT SRAMs in the south band, the match array between">

Placed layout of run r02 (commit 1c70647): window SRAMs along the north edge,
pT SRAMs along the south edge, the match array between them.

**Status: not signed off.** The design is placed; clock tree, routing and the
first whole sign-off run are in progress.

## Targets and results

| target | limit | measured | run (commit) |
|---|---|---|---|
| bench, 12 runs on the RTL | all pass | all pass | sign-off `bench` (22aedcc) |
| throughput | at least 1.0 frame per cycle | 1.0 | bench workload (22aedcc) |
| latency, input pins to output pins | at most 10 cycles | 10 | bench workload (22aedcc) |
| line and branch coverage | at least 90% | passes | sign-off `coverage` (22aedcc) |
| cell count at first synthesis | nearest 50,000 over LANES 4 to 6 | 54,114 at LANES = 5 (45,211 at 4) | r01 (85b7eb4) |
| starting utilization | 56% | 56.2% | r02 (1c70647) |
| outline aspect | height 1.4 x width | 145.26 x 203.36 um die | r02 (1c70647) |
| placed setup slack at 0.941 ns | within 5% of the period | +28.8 ps | r02 (1c70647) |
| SLVT share of cells | at most 35% | 1.8% placed | r02 (1c70647) |
| base revision at 0.980 ns | SIGNOFF PASS | not run yet | |
| ECO revision at 0.941 ns | SIGNOFF PASS, at most 4% of instances touched | not started | |
| static IR drop | at most 3% per rail | not run yet | |

## What is closed and what is open

Closed: specification, interface and review table; full-size RTL; reference
model and self-checking bench; constraints for both modes; synthesis and
placement at 0.941 ns with equivalence proved on the placed, scan-stitched
netlist.

Open: clock trees, routing, GDS, hand-off views, the first whole sign-off run,
static IR drop, RTL freeze, and the ECO revision. Open items with their figures
are listed in `signoff/pending` and `tb/pending`.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: function checks of the sign-off command, the flow through placement, equivalence of the placed netlist, early sign-off of the placed design, and the floorplan check |
| `make bench` | every bench run in the open-source simulator, as sign-off runs it |
| `make synth`, `make floorplan`, `make pdn`, `make place` | the flow stage by stage; each reruns only when its inputs' content changes |
| `make equiv NETLIST=FILE` | proves a netlist equal to the RTL |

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
