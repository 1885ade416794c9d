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
and the production revision at 1.0625 GHz (0.941 ns). Both are made from the
same routed database, the netlist-freeze database, by timing ECO rounds.
Everything is implemented at 0.941 ns from the first run. The SRAM has a
typical timing view only, so the constraints scale its arcs and checks at
each corner as the kit's cells on its own paths scale (the SRAM corner model
of the specification). The contested-flag revision, also at 0.941 ns, is a
functional ECO on the routed production database that sets bit 27 of each
combined candidate when another lane claimed the same segment. The speed
grade runs the contested-flag revision at 1.125 GHz (0.889 ns), made from its
routed database by timing ECO rounds, for systems with a shorter Level-1
latency allotment. Every revision ends with the reset mend, a functional ECO
on its routed database: each reset pin is sampled once, by a two-flop
synchronizer on `s_axi_aclk` whose output the `clk` domain takes over timed
paths, so that every flop of a domain takes a reset at one edge and a reset
pulse acts in both domains or in neither (run r24).

| revision | period | made from | by |
|---|---|---|---|
| netlist-freeze database | 0.941 ns (implementation) | the frozen RTL | the flow, synthesis to GDS (runs r03 to r07) |
| base | 0.980 ns | a copy of the netlist-freeze database | two timing ECO rounds under the model (run r20), then the reset mend (`make base`, run r24) |
| production | 0.941 ns | a copy of the netlist-freeze database | two timing ECO rounds, the second under the model (runs r09 and r14), then the reset mend (`make eco`, run r24) |
| contested-flag | 0.941 ns | a copy of the routed production database before the reset mend | the functional ECO of the contested flag (runs r10 and r15), then the reset mend (`make contested`, run r24) |
| speed grade | 0.889 ns | a copy of the routed contested-flag database before the reset mend | three timing ECO rounds under the model (run r15), then the reset mend (`make fast`, run r24) |

The reset mend (`flow/eco_reset.tcl`) runs the same way on each: the
`s_axi_aclk` synchronizers keep their cells and change wires, and the `clk`
synchronizers go with the tie cells, inverters and hold buffers that fed only
them, 31 instances in each revision (25 removed, 6 reconnected). Its RTL and
bench changes are patches in `eco/reset`, which make applies to copies of the
frozen RTL and bench.

<img src="doc/images/routed.png" width="300" alt="Routed layout: window SRAMs in the north band, pT SRAMs in the south band, the match array between">

Routed layout of the netlist-freeze database (run r07), from which every
revision is made: window SRAMs along the north edge, pT SRAMs along the south
edge, the match array between them, segment pins on the west edge and sorter
outputs on the east edge. The base stepping adds 902 cells to it and swaps 6
(run r20); production adds 374 buffers, 38 threshold swaps and 5 re-tapped
SRAM clock buffers (runs r09 and r14), and the contested-flag revision 60
cells more on production. The reset mend removes 25 cells from each revision
(run r24).

<img src="doc/images/base_changes.png" width="300" alt="Cells that the base stepping added (blue) and swapped (red), over the SRAMs">

The 902 cells that the base stepping's two rounds added (blue) and the 6
that they swapped to SLVT (red), over the ten SRAMs (run r20). Most of the
hold buffers sit along the west edge, at the input stage's port registers
behind the segment pins; the others, at scan inputs, AXI and control
registers and SRAM inputs, spread over the die. The swaps are on the two
window-SRAM reads that the clock re-taps left under +10 ps in the flow. The five window
SRAMs' clock buffers that the rounds re-tapped are not marked.

<img src="doc/images/fast_swaps.png" width="300" alt="Cells of the speed grade swapped from LVT to SLVT, over the SRAMs">

The 358 cells that the speed grade's rounds swapped to SLVT (run r15), over
the ten SRAMs. They sit on the match cells' carry chains in the middle of the
die, on the window SRAMs' read paths below the north band, at the window
SRAMs' clock pins, and on the counters' increment logic near the south band.

**Status: every revision carries the reset mend, and each passed a whole
sign-off run of its own on commit 950b9de (SIGNOFF PASS, run r24) and the
project's own checks.** These runs wrote their figures to `runs/signoff.csv`
(`--record`), which a run with the release bars cannot do, so the mended
revisions have not had a release run from a clean checkout. The last release
is 1.4, commit 19b1de5 (run r23), whose revisions lack the mend.

The base stepping was made from the netlist-freeze database by two timing
ECO rounds under the model, 913 instances in all (1.39%, run r20; see the
release note below): its worst SRAM read at SS went from -13.9 to +12.9 ps,
and hold at FF from +7.5 to +12.5 ps. The production stepping was made from the same
database by two ECO rounds: 34 hold buffers (round 1), and under the model
five window-SRAM clock buffers re-tapped higher up the tree, 38 LVT-to-SLVT
swaps and 340 hold buffers (round 2, run r14), 417 instances in all (0.64%).
The contested-flag stepping is the same functional patch on production (38
gates, 10 flip-flops and 12 scan buffers added, 5 tie cells removed, 65
instances, 0.10%), with both equivalence proofs. The speed grade runs the
contested-flag stepping at 1.125 GHz, made by three ECO rounds under the
model: the window SRAMs' clock buffers to SLVT and those of lanes 3 and 4
onto the root net, 353 swaps and 341 hold buffers (699 instances, 1.06%, run
r15), and its routed netlist is proved equivalent to the patched RTL. The
netlist-freeze database is frozen (run r07): the RTL since commit 85b7eb4,
the outline (die 145.260 x 203.364 um), floorplan, pins, macros and power
grid since commit 84f6ebc, and the supply feed handed to the chip since
commit 201e3f3; `make` still builds it byte for byte (final DEF fd78b6e1).
The DRC deck runs on a sample of the die's 315 windows, so more draws were
run on the GDS of every revision (19 of the listing's 28 seeds on the base,
its 13 further seeds on contested-flag, and all 28 on production and the
speed grade), and the windows that no draw reached (68 on the base, 102 on
contested-flag, 59 on the other two) were checked by the project's own run
of the kit's deck, with no marker beyond the stock rules (runs r19 and r22).
Open items and weaknesses of the bench are listed in
`tb/pending`, and the release notes are below.

## Targets and results

Each figure names its run and that run's commit. r24 is the whole sign-off
run of each revision with the reset mend, on commit 950b9de in a working tree
whose databases `make` had built, with `--record` and without the release
bars, and the project's own checks of the same databases; r22 and r19 are
the further DRC draws on release 1.4's GDS. Figures marked (est.) rest on
the 4 mW per SRAM that the specification gives for analysis. SRAM-bound
paths rest on the corner model of the SRAM's typical view.

| target | limit | base, 0.980 ns | production, 0.941 ns | contested-flag, 0.941 ns | speed grade, 0.889 ns |
|---|---|---|---|---|---|
| bench, 12 runs on the RTL and both netlists | all pass | all pass, r24 (950b9de) | all pass, r24 (950b9de) | all pass, r24 (950b9de) | all pass, r24 (950b9de) |
| throughput | at least 1.0 frame per cycle | 1.0, r24 (950b9de) | 1.0, r24 (950b9de) | 1.0, r24 (950b9de) | 1.0, r24 (950b9de) |
| latency, input pins to output pins | at most 10 cycles | 10, r24 (950b9de) | 10, r24 (950b9de) | 10, r24 (950b9de) | 10, r24 (950b9de) |
| line and branch coverage | at least 90% | 100%, 99.2%, r24 (950b9de) | 100%, 99.2%, r24 (950b9de) | 100%, 99.2%, r24 (950b9de) | 100%, 99.2%, r24 (950b9de) |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20, r24 (950b9de) | 29 of 30, 20 of 20, r24 (950b9de) | 29 of 30, 20 of 20, and 7 of 7 planted in the new logic, r24 (950b9de) | 29 of 30, 20 of 20, r24 (950b9de) |
| cell count at first synthesis | nearest 50,000 over LANES 4 to 6 | 54,114 at LANES = 5 (45,211 at 4), r01 (85b7eb4) | the same netlist | the same netlist | the same netlist |
| starting utilization | 56% | 56.2%, r02 (1c70647) | the same floorplan | the same floorplan | the same floorplan |
| outline | height 1.4 x width | 145.260 x 203.364 um, unchanged (frozen check), r24 (950b9de) | unchanged (frozen check), r24 (950b9de) | unchanged (frozen check), r24 (950b9de) | unchanged (frozen check), r24 (950b9de) |
| placed setup slack at 0.941 ns | within 5% of the period | +28.8 ps, r02 (1c70647) | the same placement | the same placement | the same placement |
| setup, sign-off, both modes, SS/TT/FF | no negative slack | +12.9 ps, r24 (950b9de) | +15.2 ps, r24 (950b9de) | +15.2 ps, r24 (950b9de) | +10.8 ps, r24 (950b9de) |
| hold, sign-off, both modes, SS/TT/FF | no negative slack | +12.5 ps, r24 (950b9de) | +10.7 ps, r24 (950b9de) | +9.4 ps, r24 (950b9de) | +10.6 ps, r24 (950b9de) |
| SLVT share of cells | at most 35% | 0.6%, r24 own checks (950b9de) | 0.6%, r24 own checks (950b9de) | 0.6%, r24 own checks (950b9de) | 1.1%, r24 own checks (950b9de) |
| clock tree | port registers within 5% of the period or 30 ps of the mean, slew at most 60 ps at TT | 23.9 ps, 45.8 ps, r24 (950b9de) | 21.7 ps, 45.8 ps, r24 (950b9de) | 21.7 ps, 45.8 ps, r24 (950b9de) | 25.1 ps, 45.8 ps, r24 (950b9de) |
| DRC and LVS | no marker beyond a stock block's, no open or short | pass, r24 (950b9de), the whole run's draw of 63 windows; the further draws and the stand-in ran on release 1.4's GDS, r22 (19b1de5) | pass, r24 (950b9de), the whole run's draw; further draws on release 1.4's GDS, r19 (147dc27) | pass, r24 (950b9de), the whole run's draw; further draws on release 1.4's GDS, r22 (19b1de5) | pass, r24 (950b9de), the whole run's draw; further draws on release 1.4's GDS, r19 (147dc27) |
| static IR drop, on the feed handed to the chip | at most 3% per rail | VDD 2.46%, VSS 2.55% (est.), r24 (950b9de) | VDD 2.59%, VSS 2.59% (est.), r24 (950b9de) | VDD 2.59%, VSS 2.59% (est.), r24 (950b9de) | VDD 2.69%, VSS 2.67% (est.), r24 (950b9de) |
| power on the workload, TT | recorded | 121.7 mW (est.), r24 (950b9de) | 124.8 mW (est.), r24 (950b9de) | 124.8 mW (est.), r24 (950b9de) | 129.9 mW (est.), r24 (950b9de) |
| touched instances | at most 4% of the start's instances (65,490 for base, production and contested-flag, 65,919 for the speed grade), fill and taps aside | 944 (1.44%) against the netlist-freeze database, of which 31 by the reset mend, r24 own checks (950b9de) | 448 (0.68%) against the netlist-freeze database, of which 31 by the reset mend, r24 own checks (950b9de) | 96 (0.15%) against production before the mend, of which 31 by the reset mend, r24 own checks (950b9de) | 730 (1.11%) against contested-flag before the mend, of which 31 by the reset mend, and 1,206 (1.84%) against the netlist-freeze database, r24 own checks (950b9de) |
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS (30 passed, no release bars), r24 (950b9de) | SIGNOFF PASS (30 passed, no release bars), r24 (950b9de) | SIGNOFF PASS (31 passed, no release bars), r24 (950b9de) | SIGNOFF PASS (30 passed, no release bars), r24 (950b9de) |

## What is closed and what is open

Closed:

- specification, interface and review table, and the frozen full-size RTL
- reference model and self-checking bench
- constraints for both modes, and the flow from synthesis to GDS and
  hand-off views for all four revisions
- the supply feed plan and its review, and netlist freeze
- the SRAM corner model: its derivation from the cells on the SRAM's paths
  (`make sram-model`), the model in every revision's constraints and
  hand-off views, and review rows W1 to W9 (run r14)
- the base stepping at 0.980 ns under the model: the survey of the
  netlist-freeze database, two timing ECO rounds (clock re-taps, swaps and
  hold buffers), review rows X1 to X10 (run r20), and its sign-off with the
  release bars (run r23)
- production round 2 under the model: clock re-taps, swaps and hold buffers
  planned from the survey, and its sign-off (runs r14, r16, r18, r23)
- the contested flag: interface, RTL and bench patches, the gate-level patch
  and its ECO stage, both equivalence proofs, review rows U1 to U3, and its
  sign-off on the production stepping (runs r10, r15, r16, r18, r23)
- the speed grade at 0.889 ns under the model: three ECO rounds planned from
  the timing survey, and its sign-off (runs r15, r16, r17, r18, r23)
- scan shift through all 16 chains and the four-state reset check on every
  routed netlist
- the release target fails on a revision that is not SIGNOFF PASS, shown on
  the netlist-freeze database under the model (run r21)
- release 1.4: the release run from a clean checkout, with the release bars
  on all four revisions (run r23)
- the reset mend: one plain two-flop synchronizer per reset pin on
  `s_axi_aclk`, the RTL and bench patches, the functional ECO on every
  revision, the bench's falls and pulses at several phases (which fail on
  the frozen RTL), five equivalence proofs, the interface edges and review
  row S1, and a whole sign-off of each revision (run r24)
- the interface specification's open points: the edge at which a frame
  first sees a new LOAD, refused accesses, the spacing of a write and a read
  handshaked together, half writes at a reset, the edges of BUSY and
  LOAD_READY, and the clk edge whose value a register read returns
- the reset rules after the mend: three `s_axi_aclk` edges at least for a
  reset of either pin, the answers that rise before the AXI logic acts on
  `rst_n`, and the edge after which a table access takes LOAD_READY

Open:

- The mended revisions have had whole sign-off runs that recorded their
  figures, but no release run with the release bars from a clean checkout.
- An `s_axi_aresetn` pulse that only one `s_axi_aclk` edge samples is below
  the three edges that the interface asks of each reset pin. The bench's
  cases of such pulses expect the outcome of a long reset and fail: an access
  that a master starts at the first edge after the pulse is taken and dropped
  without a response (`axi_reset_one_edge`). Gating the readies with the
  synchronizer's output would take such a pulse.
- The sign-off DRC deck draws its windows by their content and never reaches
  those over the SRAMs. On each mended GDS only the whole run's draw of 63
  windows ran (run r24). The further draws and the stand-in ran on release
  1.4's GDS, from which the mended ones differ in 10 rewired nets and 25
  removed cells with their nets, whose places took fill (`make
  reset-changes`): there the base's whole run and 19 of the listing's 28
  seeds checked 247 of the 315 windows, contested-flag's whole run and 13
  further seeds 213, and 29 draws 256 on production and the speed grade, and
  the project's own run of the kit's deck passed the other 68, 102 or 59
  with no marker beyond the stock rules (runs r19 and r22). That stand-in is
  not the sign-off command's check, and neither it nor the further draws were
  run again on the mended GDS (`drc_window_coverage`).
- Hold at FF keeps +12.5 ps (base), +10.7 ps (production), +9.4 ps
  (contested-flag) and +10.6 ps (speed grade) in sign-off's timing (run
  r24). The contested-flag revision keeps endpoints under the 10 ps that the
  flow repairs to, since its stage repairs no hold (`hold_margin_ff`). The
  sign-off limit is zero.
- The timing rounds' clock lever leaves out the load that a moved buffer
  adds to the net it joins (`clock_lever_tap_load`, review row X1), and the
  rounds place hold buffers without timing them again
  (`hold_repair_one_pass`, X3): production and contested-flag keep lane 4's
  pT SRAM `wd_in[22]` at +12.2 ps of hold at FF. Neither round script is
  changed, so that the released steppings stay as they are.
- The SRAM corner model is a proxy for a characterized view: its hold check
  at FF keeps the 10% floor, its output slew is not scaled, and its write
  factor counts the launch registers' arcs, without which it would be 1.5188
  in place of 1.4976, about 5 ps more on the access at SS by arithmetic
  (`sram_model_proxy`, run r17).
- The drop analysis holds for bumps at the listed sites only (integration
  notes, Power).

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: function checks of the sign-off command (with the patched bench of the contested-flag revision and the speed grade), the flow through placement, equivalence of the placed netlist, early sign-off of the placed design, and the floorplan check |
| `make bench` | every bench run in the open-source simulator, as sign-off runs it |
| `make synth`, `make floorplan`, `make pdn`, `make place` | the flow stage by stage; each reruns only when its inputs' content changes |
| `make equiv NETLIST=FILE` | proves a netlist equal to the RTL |
| `make cts`, `make route`, `make finish` | clock trees, routing, fill, GDS, picture and bump list of the netlist-freeze database, which every revision is made from |
| `make base`, `make base-survey`, `make base-own` | the base revision: ECO rounds (`flow/eco_timing.tcl`) under the model on a copy of the netlist-freeze database and the reset mend, the timing survey of its start and rounds at 0.980 ns, and its own checks with the touched count (`make check-touched-base`) and the equivalence proof against the RTL with the reset patch (`make equiv-base`) |
| `make views` | the base revision's hand-off views in `build/views`: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode |
| `make eco`, `make eco-views` | the production revision: ECO rounds on a copy of the netlist-freeze database (round 2 by `flow/eco_timing.tcl` under the model) and the reset mend, and its hand-off views in `build/eco/views` |
| `make check-touched`, `make equiv-eco` | counts the instances that production's ECO rounds and the reset mend touched, against the netlist-freeze database, and those of the mend alone; proves production equal to the RTL with the reset patch |
| `make reset-source` | the frozen RTL and bench with the reset mend's patches, in `build/reset/source` |
| `make contested`, `make contested-views` | the contested-flag revision: the RTL and bench with the flag's and the reset mend's patches in `build/contested/source`, the gate-level patch and the ECO stage on a copy of the routed production database, the reset mend, and its hand-off views in `build/contested/views` |
| `make contested-own` | the own checks of the contested-flag revision, with both equivalence proofs (`make equiv-contested`, `make equiv-confined`) and its touched count against production (`make check-touched-contested`) |
| `make fast`, `make fast-views`, `make fast-survey` | the speed grade: ECO rounds (`flow/eco_timing.tcl`) on a copy of the routed contested-flag database and the reset mend, its hand-off views in `build/fast/views`, and the timing survey of each round at 0.889 ns under the model (failing endpoints by class, histogram, worst paths, SRAM clock arrivals) |
| `make fast-own` | the own checks of the speed grade, with its touched count against the contested-flag database and the base (`make check-touched-fast`, `make check-touched-fast-base`) and the equivalence proof (`make equiv-fast`) |
| `make drc-seeds`, `make drc-seeds-eco`, `make drc-seeds-contested`, `make drc-seeds-fast` | 28 more draws of the sign-off DRC windows on a revision's GDS, side by side with `DRC_PARALLEL` and `DRC_JOBS`, or those named in `DRC_DRAW`, and the windows covered |
| `make drc-undrawn`, `make drc-undrawn-eco`, `make drc-undrawn-contested`, `make drc-undrawn-fast`, `make drc-undrawn-selftest` | the kit's DRC deck on a revision's windows that no sign-off draw of the same layout reached, judged against the rules of the drawn windows, and its broken and stale cases |
| `make sram-model`, `make sram-model-selftest` | the SRAM corner model from the production database of release 1.2, held to the committed `constraints/sram_model.sdc` and `doc/sram_model.rst`, and its broken cases |
| `make eco-survey` | the timing survey under the model of production rounds 1 and 2 |
| `make signoff` | rebuilds all four revisions from a clean checkout, runs the sign-off command on each (`SIGNOFF_FLAGS=--release` for the release bars, on every revision, so the target fails unless all four pass; `SIGNOFF_REVISIONS` picks some) and the project's own checks (floorplan and scan targets, clock tree, SLVT share, scan shift, four-state reset check on the RTL and the routed netlist, equivalence, touched instances) |

Results go to `build/`, which may be a link to a cache folder. The repository
needs the installed sign-off command `signoff`, OpenROAD, Yosys, Verilator,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, plus
the synthesis, layout, simulation and equivalence tools described in
`tools/README.rst`.

## Since release 1.4: the reset mend

The frozen reset synchronizers cleared on the fall of their pin, so the
reset reached synchronous logic unsynchronized, and flops of one domain could
take an assertion at different edges: an accepted AXI access answered twice
or never, or a frame with some fields cleared. The mend, in every revision:

- Each reset pin is sampled once, by two flops without asynchronous clear on
  `s_axi_aclk`, and the `clk` domain takes the synchronizer's output over
  timed paths. The `clk` logic acts one `clk` edge before the AXI logic, with
  no `s_axi_aclk` edge between, so a pulse acts in both domains or in
  neither. One synchronizer per pin and domain, and one per pin on `clk`,
  were tried first and let the AXI slave answer a cut access OKAY with stale
  data (run r24).
- `eco/reset/rtl.patch` and `eco/reset/tb.patch` change copies of the frozen
  RTL and bench. The bench gains falls of either pin at six phases with
  accesses in flight, half writes and pulses, which fail on the frozen RTL.
- `flow/eco_reset.tcl` is the last stage of every revision on a copy of its
  routed database: 31 instances touched (25 removed, 6 reconnected), no cell
  added or moved. The stage's starting databases are release 1.4's, byte for
  byte.
- Every routed netlist is proved equivalent to the patched RTL, and the
  mended revisions are signed off with `constraints/kerria_icu_reset.sdc`,
  which drops the two exceptions of `s_axi_aresetn` towards `clk` that the
  removed synchronizer needed.
- The interface specification gives the new edges: `out_*` 0 from the `clk`
  edge after the second `s_axi_aclk` edge after `rst_n` falls, the readies'
  fall and the SLVERR answers at the third, and frames accepted again from
  the `clk` edge after the second `s_axi_aclk` edge after the rise.
  Each reset pin must be sampled low at three `s_axi_aclk` edges at least.

Views and netlists of release 1.4 and earlier lack the mend and must not be
mixed with the mended ones.

## Release 1.4

Release 1.4 is commit 19b1de5. What changed since release 1.3:

- The base revision is a stepping of its own. `make base` copies the
  netlist-freeze database (final DEF fd78b6e1, the base of releases 1.2 and
  1.3) to `build/base` and runs two timing ECO rounds of
  `flow/eco_timing.tcl` at 0.980 ns under the SRAM corner model: the first
  re-taps the five window SRAMs' clock buffers one or two levels up the tree,
  swaps 6 cells to SLVT and adds 852 hold buffers, and the second repairs
  hold again with 50 buffers (run r20). 913 instances are touched (902
  added, 6 swapped, 5 reconnected), 1.39% of 65,490. The worst SRAM read at
  SS went from -13.9 to +12.9 ps in sign-off's timing, and hold at FF from
  +7.5 to +12.5 ps, with no endpoint under the flow's 10 ps. The stepping's
  routed netlist is proved equivalent to the frozen RTL, shifts through all
  16 chains and passes the four-state reset check (`make base-own`). The
  base's configuration holds it to the netlist-freeze database with
  production's frozen items and placement, and `make views` writes its
  hand-off views. Its final DEF is 972de7c1.
- Production, contested-flag and the speed grade are release 1.3's, byte for
  byte (final DEFs b3187e8e, 60d9def4 and 53663de6). Production is made from
  the netlist-freeze database, not from the base stepping, and `make`
  still builds that database as before.
- `make signoff` gives every revision the same flags, so under `--release`
  it fails unless all four are SIGNOFF PASS. Run r21 shows it failing on the
  netlist-freeze database under the model (exit 2, SIGNOFF FAIL, setup at SS
  -13.9 ps).
- Every revision's further DRC draws take the same 28 seeds (`DRC_SEEDS`),
  side by side with `DRC_PARALLEL`, and the stand-in of the undrawn windows
  counts a draw only if it passed and drew the same layout, by the DEF's
  content (`tests/cases/drc_undrawn_stale`).
- Review rows X1 to X10 of the base round, and the specification's SRAM hold
  margin corrected to the flow's 10 ps.

Its release run (r23): `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of commit 19b1de5 gave SIGNOFF PASS with the release bars on all
four revisions and passed the project's own checks on each, with six
EQUIVALENT proofs, in 3 h 44 min on 8 jobs beside DRC draws, with exit 0.
The five final DEFs (netlist-freeze database, base, production,
contested-flag and speed grade) were those that runs r18 and r20 judged,
byte for byte. Commits after 19b1de5 record these results and the DRC
windows of the base and contested-flag GDS (run r22), and reword the
pending row of DRC window coverage; they change no design file,
configuration, check or flow step. Views of one release must not be mixed
with those of another: the base's views of release 1.4 are the stepping's.

## Release 1.3

Release 1.3 is commit e4f7042. It times the SRAM with the corner model of the
specification in every revision. The model's factors (SS 1.4976, FF 0.7259
against TT) come from the timer's cell delays on the SRAM's own read and
write paths at each corner, and with 5% OCV and the 10% floor the SRAM's
access at SS is 343 ps, where release 1.2 timed 240 ps. `make sram-model`
derives it again and holds it to the committed `constraints/sram_model.sdc`.
Production, contested-flag and the speed grade of release 1.3 are new
steppings:

- Production: ECO round 2 on the routed database of release 1.2, with five
  window-SRAM clock buffers re-tapped one or two levels up the clock tree, 38
  cells swapped to SLVT and 340 hold buffers (run r14). Its worst SRAM read at
  SS went from -52.9 to +15.2 ps under the model.
- Contested-flag: the same patch and ECO stage on the new production
  database (run r15).
- Speed grade: three new ECO rounds on the new contested-flag database (run
  r15), in place of release 1.2's, with the window SRAMs' clock buffers in
  SLVT and those of lanes 3 and 4 on the root net of the tree. Its worst SRAM
  read at SS went from -37.8 ps in the flow's timing to +10.8 ps in
  sign-off.

Each revision's views now include `kerria_icu_sram_model.sdc`, which a
chip's timing must read with the block's constraints (integration notes).

The base is release 1.2's, unchanged, and `make` rebuilds it byte for byte
(its layout stages do not read the model). Under the model it misses setup at
SS by 13.9 ps, so release 1.3 does not sign it off: `make signoff` judges it
without the release bars, and its verdict is SIGNOFF OPEN. Under the model,
the production stepping at 1.0625 GHz is the signed-off database with the
requirements' function. Release 1.2's databases stay buildable from its commit.
Views of one release must not be mixed with those of the other.

Its release run (r18): `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of commit e4f7042 gave SIGNOFF PASS with the release bars on
production, contested-flag and the speed grade, SIGNOFF OPEN on the base
(its pending row only), and passed the project's own checks on all four, in
128 minutes on 8 jobs, with exit 0. The four final DEFs were those that runs
r15 and r16 judged, byte for byte. Commits after e4f7042 record these
results, add the DRC windows of the steppings (runs r17 and r19) with 13
more seeds for production and the speed grade in `mk/signoff.mk`,
and make the SRAM model's generator print the share of the write paths'
launch registers, which leaves the model and every design file unchanged.

## Release 1.2

Release 1.2 is commit e0270d1. It adds the speed grade at 1.125 GHz (0.889 ns)
to release 1.1, which it contains unchanged: its commit rebuilds the base,
production and contested-flag databases byte for byte. The speed grade is
made by the ECO rounds of `flow/eco_fast.tcl` (in that commit) on a copy of the routed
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
