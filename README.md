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
and ten 256x64 SRAM macros. The base revision runs at 1.02 GHz (0.980 ns)
and the production revision at 1.0625 GHz (0.941 ns), made from the routed
base database by timing ECO rounds. Everything is implemented at 0.941 ns
from the first run. The contested-flag revision, also at 0.941 ns, is a
functional ECO on the routed production database that sets bit 27 of each
combined candidate when another lane claimed the same segment. The speed
grade runs the contested-flag revision at 1.125 GHz (0.889 ns), made from its
routed database by timing ECO rounds, for systems with a shorter Level-1
latency allotment.

<img src="doc/images/routed.png" width="300" alt="Routed layout: window SRAMs in the north band, pT SRAMs in the south band, the match array between">

Routed layout of the base revision (runs r07 and r09; production adds 34
buffers to it, and the contested-flag revision 60 cells more): window SRAMs
along the north edge, pT SRAMs along the south edge, the match array between
them, segment pins on the west edge and sorter outputs on the east edge.

<img src="doc/images/fast_swaps.png" width="300" alt="Cells of the speed grade swapped from LVT to SLVT, over the SRAMs">

The 325 cells that the speed grade's rounds swapped to SLVT (run r12), over
the ten SRAMs. They sit on the match cells' carry chains in the middle of the
die, on the window SRAMs' read paths below the north band, and on the
counters' increment logic near the south band.

**Status: all four revisions are signed off (release 1.2).** The base,
production and contested-flag revisions and the speed grade passed the whole
sign-off with the release bars (SIGNOFF PASS) in run r13, from a clean
checkout of commit e0270d1, and the project's own checks passed on each. The
production revision was made from the routed base database by one ECO round
that added 34 hold buffers (0.05% of the instances). The contested-flag
revision was made from the routed production database by one functional ECO
that added 38 gates, 10 flip-flops and 12 scan buffers and removed 5 tie
cells (65 instances, 0.10%), and its routed netlist is proved equivalent to
the patched RTL and, with the flag left out, to the frozen RTL. The speed
grade runs the contested-flag revision at 1.125 GHz. It was made from the
routed contested-flag database by three ECO rounds that swapped 325 cells to
SLVT and added 186 hold buffers (511 instances, 0.78%), and its routed
netlist is proved equivalent to the patched RTL (run r12). The netlist of
base and production is frozen (run r07): the RTL since commit 85b7eb4, the
outline (die 145.260 x 203.364 um), floorplan, pins, macros and power grid
since commit 84f6ebc, and the supply feed handed to the chip since commit
201e3f3. The DRC deck runs on a sample of the die's 315 windows, so more
draws were run on each GDS, and the windows that no draw reaches on the
speed grade were checked by the project's own run of the kit's deck (see the
table). Open items and weaknesses of the bench are listed in `tb/pending`,
and the release notes are below.

## Targets and results

Each figure names its run and that run's commit. r13 is the release run of
all four revisions from a clean checkout, which gave the same figures as r11
for the first three and as r12 for the speed grade. Figures marked (est.) rest on the
4 mW per SRAM that the specification gives for analysis. The SRAM timing model
is typical-only, so SRAM-bound paths are estimates too, but the worst setup
path at SS runs from register to register in all four revisions (r13).
The speed grade's SRAM reads are given beside its setup figure, and what they
would read with an SRAM slowed at SS like its neighbours is in `tb/pending`
(`sram_ss_estimate`).

| target | limit | base, 0.980 ns | production, 0.941 ns | contested-flag, 0.941 ns | speed grade, 0.889 ns |
|---|---|---|---|---|---|
| bench, 12 runs on the RTL and both netlists | all pass | all pass, r13 (e0270d1) | all pass, r13 (e0270d1) | all pass with the patched bench, r13 (e0270d1) | all pass with the patched bench, r13 (e0270d1) |
| throughput | at least 1.0 frame per cycle | 1.0, r13 (e0270d1) | 1.0, r13 (e0270d1) | 1.0, r13 (e0270d1) | 1.0, r13 (e0270d1) |
| latency, input pins to output pins | at most 10 cycles | 10, r13 (e0270d1) | 10, r13 (e0270d1) | 10, r13 (e0270d1) | 10, r13 (e0270d1) |
| line and branch coverage | at least 90% | 100%, 99.2%, r13 (e0270d1) | 100%, 99.2%, r13 (e0270d1) | 100%, 99.2%, r13 (e0270d1) | 100%, 99.2%, r13 (e0270d1) |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20, r13 (e0270d1) | 29 of 30, 20 of 20, r13 (e0270d1) | 29 of 30, 20 of 20, and 7 of 7 planted in the new logic, r13 (e0270d1) | 29 of 30, 20 of 20, r13 (e0270d1) |
| cell count at first synthesis | nearest 50,000 over LANES 4 to 6 | 54,114 at LANES = 5 (45,211 at 4), r01 (85b7eb4) | the base's netlist | the base's netlist | the base's netlist |
| starting utilization | 56% | 56.2%, r02 (1c70647) | the base's floorplan | the base's floorplan | the base's floorplan |
| outline | height 1.4 x width | 145.260 x 203.364 um, r13 (e0270d1) | unchanged (frozen check), r13 (e0270d1) | unchanged (frozen check), r13 (e0270d1) | unchanged (frozen check), r13 (e0270d1) |
| placed setup slack at 0.941 ns | within 5% of the period | +28.8 ps, r02 (1c70647) | the base's placement | the base's placement | the base's placement |
| setup, sign-off, both modes, SS/TT/FF | no negative slack | +81.7 ps, r13 (e0270d1) | +42.7 ps, r13 (e0270d1) | +42.5 ps, r13 (e0270d1) | +17.6 ps, register to register; SRAM reads +56.3 ps (est.), r13 (e0270d1) |
| hold, sign-off, both modes, SS/TT/FF | no negative slack | +7.5 ps at FF, r13 (e0270d1) | +7.9 ps at FF, r13 (e0270d1) | +8.4 ps at FF, r13 (e0270d1) | +9.6 ps at FF, r13 (e0270d1) |
| SLVT share of cells | at most 35% | 0.5%, r13 own checks (e0270d1) | 0.5%, r13 own checks (e0270d1) | 0.5%, r13 own checks (e0270d1) | 1.0%, r13 own checks (e0270d1) |
| clock tree | port registers within 5% of the period or 30 ps of the mean, slew at most 60 ps at TT | 15.7 ps, 45.8 ps, r13 (e0270d1) | 15.7 ps, 45.8 ps, r13 (e0270d1) | 15.7 ps, 45.8 ps, r13 (e0270d1) | 15.7 ps, 45.8 ps, r13 (e0270d1) |
| DRC and LVS | no marker beyond a stock block's, no open or short | pass; 169 of 315 windows in 5 draws, r07 (6581542) and seeds 11 to 14 (1a375af) | pass; 166 of 315 windows in 5 draws, r09 (ff67a21) and seeds 21 to 24 (8ac6cb0) | pass; 160 of 315 windows in 5 draws, r10 (384f07b) and seeds 31 to 34 (384f07b) | pass; 241 of 315 windows in 16 draws, r12 (fd68da0) and 15 seeds from 41 to 118 (e0270d1), the other 74 by the kit's deck with no marker beyond those rules, r12 |
| static IR drop, on the feed handed to the chip | at most 3% per rail | VDD 2.46%, VSS 2.54% (est.), r13 (e0270d1) | VDD 2.53%, VSS 2.59% (est.), r13 (e0270d1) | VDD 2.53%, VSS 2.59% (est.), r13 (e0270d1) | VDD 2.64%, VSS 2.66% (est.), r13 (e0270d1) |
| power on the workload, TT | recorded | 121.4 mW (est.), r13 (e0270d1) | 124.6 mW (est.), r13 (e0270d1) | 124.7 mW (est.), r13 (e0270d1) | 129.7 mW (est.), r13 (e0270d1) |
| touched instances | at most 4% of the start's instances (65,490 for production and contested-flag, 65,579 for the speed grade), fill and taps aside | | 34 (0.05%) against the base, r13 (e0270d1) | 65 (0.10%) against production, r13 (e0270d1) | 511 (0.78%) against contested-flag, 609 (0.93%) against the base, r13 (e0270d1) |
| whole sign-off with the release bars | SIGNOFF PASS | SIGNOFF PASS, r13 (e0270d1) | SIGNOFF PASS, r13 (e0270d1) | SIGNOFF PASS, r13 (e0270d1) | SIGNOFF PASS, r13 (e0270d1) |

## What is closed and what is open

Closed:

- specification, interface and review table, and the frozen full-size RTL
- reference model and self-checking bench
- constraints for both modes, and the flow from synthesis to GDS and
  hand-off views for all three revisions
- the supply feed plan and its review, and netlist freeze
- sign-off of all three revisions, with the production revision's ECO round
  and its touched-instance count
- the contested flag: interface, RTL and bench patches, the gate-level patch
  and its ECO stage, both equivalence proofs, review rows U1 to U3, and its
  sign-off (r10, r11)
- the speed grade at 0.889 ns: three ECO rounds of threshold swaps and hold
  buffers planned from the timing survey, review rows V1 to V7, its sign-off
  (r12) and release 1.2 (r13)
- scan shift through all 16 chains and the four-state reset check on every
  routed netlist

Open:

- Hold at FF keeps +7.5 ps (base), +7.9 ps (production), +8.4 ps
  (contested-flag) and +9.6 ps (speed grade) in sign-off's timing, under the
  10 ps that the flow repairs to. Sign-off's extraction puts 18 endpoints of
  the production revision there, mostly port registers and scan inputs (run
  r09), and one of the speed grade, whose round 3 aimed hold at 12 ps in the
  flow (run r12). The sign-off limit is zero, so all four pass.
- The speed grade's SRAM reads would miss by about 22 ps if the SRAM slowed
  at SS like the cells on its paths. The SRAM has a typical view only, and
  the estimate is in `tb/pending` (`sram_ss_estimate`).
- The sign-off DRC deck draws its windows by their content and never reaches
  those over the SRAMs. On the speed grade, 16 draws checked 241 of the 315
  windows, and the project's own run of the kit's deck stands in for the
  other 74 (no marker beyond the rules of the drawn windows, run r12). Base, production and contested-flag have
  169, 166 and 160 windows checked, and markers in their other windows are not
  known.
- The drop analysis holds for bumps at the listed sites only (integration
  notes, Power).

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: function checks of the sign-off command (with the patched bench of the contested-flag revision and the speed grade), the flow through placement, equivalence of the placed netlist, early sign-off of the placed design, and the floorplan check |
| `make bench` | every bench run in the open-source simulator, as sign-off runs it |
| `make synth`, `make floorplan`, `make pdn`, `make place` | the flow stage by stage; each reruns only when its inputs' content changes |
| `make equiv NETLIST=FILE` | proves a netlist equal to the RTL |
| `make cts`, `make route`, `make finish` | clock trees, routing, fill, GDS, picture and bump list of the base revision |
| `make views` | the base revision's hand-off views in `build/views`: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode |
| `make eco`, `make eco-views` | the production revision: ECO rounds on a copy of the routed base database, and its hand-off views in `build/eco/views` |
| `make check-touched` | counts the instances that the ECO rounds touched, against the base |
| `make contested`, `make contested-views` | the contested-flag revision: the patched RTL and bench in `build/contested/source`, the gate-level patch and the ECO stage on a copy of the routed production database, and its hand-off views in `build/contested/views` |
| `make contested-own` | the own checks of the contested-flag revision, with both equivalence proofs (`make equiv-contested`, `make equiv-confined`) and its touched count against production (`make check-touched-contested`) |
| `make fast`, `make fast-views`, `make fast-survey` | the speed grade: ECO rounds on a copy of the routed contested-flag database, its hand-off views in `build/fast/views`, and the timing survey of each round at 0.889 ns (failing endpoints by class, histogram, worst paths) |
| `make fast-own` | the own checks of the speed grade, with its touched count against the contested-flag database and the base (`make check-touched-fast`, `make check-touched-fast-base`) and the equivalence proof (`make equiv-fast`) |
| `make drc-seeds`, `make drc-seeds-eco`, `make drc-seeds-contested`, `make drc-seeds-fast` | more draws of the sign-off DRC windows on a revision's GDS, and the windows covered |
| `make drc-undrawn-fast`, `make drc-undrawn-selftest` | the kit's DRC deck on the speed grade's windows that no sign-off draw reached, judged against the rules of the drawn windows, and its broken case |
| `make signoff` | rebuilds all four revisions from a clean checkout, runs the sign-off command on each (`SIGNOFF_FLAGS=--release` for the release bars) and the project's own checks (floorplan and scan targets, clock tree, SLVT share, scan shift, four-state reset check on the RTL and the routed netlist, equivalence, touched instances) |

Results go to `build/`, which may be a link to a cache folder. The repository
needs the installed sign-off command `signoff`, OpenROAD, Yosys, Verilator,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, plus
the synthesis, layout, simulation and equivalence tools described in
`tools/README.rst`.

## Release 1.2

Release 1.2 is commit e0270d1. It adds the speed grade at 1.125 GHz (0.889 ns)
to release 1.1, which it contains unchanged: `make` still rebuilds the base,
production and contested-flag databases byte for byte. The speed grade is
made by the ECO rounds of `flow/eco_fast.tcl` on a copy of the routed
contested-flag database, planned from the timing survey of
`flow/timing_survey.tcl`, and is judged by `signoff/kerria_icu_fast.toml`.
`make fast-views` builds its hand-off views into `build/fast/views`; no built
file is committed. The integration notes give what changes for the chip at
this grade: port budgets, the AXI clock, power and drop.

Its release run (r13): `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of commit e0270d1 gave SIGNOFF PASS on all four revisions and passed
the project's own checks on each, in 114 minutes on 8 jobs. Commits after
e0270d1 add DRC draws on the speed grade's GDS and the check of the windows
that no draw reaches, and record these results. They change no design file,
configuration or flow step.

## Release 1.1

Release 1.1 is commit f330af8. It adds the contested-flag revision to release
1.0, which it contains unchanged: `make` still rebuilds the base and
production databases byte for byte. The new revision is made by the RTL and
bench patches in `eco/contested/`, applied to a copy, the gate-level patch
script `flow/contested_patch.py` and the ECO stage `flow/eco_contested.tcl`,
and is judged by `signoff/kerria_icu_contested.toml`. The entries that all
configurations share now stand in `signoff/kerria_icu.shared.toml`.
`make contested-views` builds its hand-off views into `build/contested/views`;
no built file is committed. In base and production bit 27 of each combined
candidate stays 0, and in the contested-flag revision it carries the flag
(integration notes).

Its release run (r11): `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of commit f330af8 gave SIGNOFF PASS on all three revisions and
passed the project's own checks on each, in 92 minutes on 8 jobs. Commits
after f330af8 only record these results.

## Release 1.0

Release 1.0 is commit ff67a21, with the base and production revisions. Its
release runs (r09): `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of commit 8ac6cb0 gave SIGNOFF PASS on the base and passed the
project's own checks on both revisions, and failed the production revision
only on its record check, for want of the touched-share row. With that row
written, the production revision's whole run with the release bars passed at
ff67a21 in the same checkout.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and the derived sizes
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: notes for chip integration
- `runs/README.rst`: the table of runs and a record of each
