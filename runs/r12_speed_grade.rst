==========================================
r12: speed grade at 0.889 ns, ECO rounds
==========================================

The speed grade runs ``clk`` at 0.889 ns (1.125 GHz) and ``s_axi_aclk`` at
1.778 ns, with the port budgets as the same shares of the new period. It is
made from a copy of the routed contested-flag database by timing ECO rounds,
each a make stage (``flow/eco_fast.tcl``, rules in ``mk/fast.mk``), with the
patched RTL, floorplan, pins, macros and supply mesh frozen.

Start
=====

The contested-flag database was timed at 0.889 ns twice: by sign-off
(``signoff run signoff/kerria_icu_fast.toml --only slack,electrical -D
layout=build/contested/layout``) and by the flow's own extraction of the
routed wires (``make fast-survey``, which writes
``build/fast/survey_round0/reports``).

.. code-block:: text

   FAIL  slack        47 of 48 items passed, 587 s
           fail setup/func/SS: -0.009469 ns (at least 0), g_lane[3].u_window.bounds[26]$_DFF_P_/QN to
           g_lane[3].g_cell[18].u_cell.partial[8]$_DFF_P_/D; 19 of 21175 endpoints miss, by 0.04849 ns in all
   PASS  electrical   13 of 13 items passed, 586 s
   figures: period_ns=0.889 setup_slack_ns=-0.009469 hold_slack_ns=0.008427

Sign-off missed setup at SS on 19 endpoints, by 9.5 ps at worst and 48.5 ps
in all. Its report lists the worst five: four match-cell partial sums behind
the window bounds of lanes 1, 3 and 4, and the AXI-readable conflict counter.
The flow's timing read the same worst path, and more pessimistically
(-19.1 ps, 31 endpoints, TNS -231.3 ps). Hold met at every corner in both.

========================== ======== ================================================
class                      failing  endpoints (flow's timing, SS)
========================== ======== ================================================
match array                18       ``partial[8]`` and ``partial[9]`` of 13 cells
AXI and control            10       ``conflict_count`` and ``beyond_count``
SRAM launch                3        window bounds of lanes 0 and 2, from ``rd_out``
SRAM capture               0
selection tree             0
arbitration                0
input and output ports     0
AXI ports                  0
========================== ======== ================================================

.. code-block:: text

   setup slack at SS, endpoints per 10 ps bin (flow's timing)
     -20 to -10 ps     12
     -10 to   0 ps     19
       0 to  10 ps     70
      10 to  20 ps    135
      20 to  30 ps    110

The worst path runs from a window-bounds register (already SDFHx4 in SLVT)
through its fanout tree to 44 and 43 loads, three AND-OR selects and a
ripple-carry chain of nine FAx1 cells into ``partial[8]``. Of its 828 ps
of data delay, 55 ps are the register, 127 ps the fanout buffers, 155 ps
the selects and 491 ps the carry chain with its inverters. Its launch clock arrives 37 ps after
its capture clock (28 ps net of reconvergence). The counter paths are alike.
A 104.7 ps clock-to-output of an SDFHx2 in LVT, an OR chain that finds the
carry (already in SLVT) and an OA21 with a fanout of 22 feed the select of
each counter bit. Every failing path is logic on LVT cells, with short wires.

Round plan
==========

1. Round 1, cause: logic delay on LVT cells. Swap LVT cells to their SLVT
   twins on every path under +10 ps in the flow's timing, the three stages
   of longest delay per path and pass, until none is left. A twin has the
   same outline and pins, so no cell moves and no wire is routed again. The
   10 ps margin is what the flow read below sign-off at the start. Hold is
   then searched at FF, TT and SS for endpoints under the flow's 10 ps margin,
   with the SRAM inputs' 18 ps of hold uncertainty in place of 8 as in
   repair, and each gets a delay buffer in the same round.
2. Round 2, cause: the SRAM's typical-only model. Once round 1 closed,
   sign-off's worst paths were SRAM reads into the window bounds (+11.2 ps),
   whose access arc comes from the typical view (240 ps at SS with its 10%
   derate). These paths get a target of +34 ps, another 10% of that arc on
   top of the 10 ps.
3. Round 3, two causes that the review of rounds 1 and 2 found (rows V1 and
   V4 of the design review). First, the cells on the SRAM read paths are
   1.39 times slower at SS than at TT, 1.46 times with OCV, while the
   SRAM's typical view gives its access 218 ps at every corner and sign-off
   adds only 10%. An access that slowed like the cells around it would take
   318 ps, 78 ps more than sign-off times, so these paths aim at +80 ps. The
   flow and sign-off read SRAM paths within 1 ps of each other, so the
   target needs no offset. Second, sign-off read hold at FF 1.7 ps below the
   flow (+8.4 against +10.1 ps) and put 18 endpoints under the 10 ps margin
   that the flow saw as met, so hold aims at 12 ps in the flow.

Rounds
======

Round 1 swapped 173 cells in its first pass and 27 in its second, 200 in
all, and left no endpoint under +10 ps in the flow's timing. No endpoint came
under the hold margin at any corner, so no buffer was added and nothing was
routed again. The swaps were 47 FAx1 of the carry chains, 90 AND-OR and
OR-AND cells of the selects, 48 buffers and inverters, most of them in the
fanout trees of the window bounds, and 15 small gates. Sign-off then put the
SRAM reads of the window bounds first, at +11.2 ps. Round 2 swapped 25 more
cells on 11 SRAM paths, and the worst setup path at SS was again from
register to register (match cell ``partial[8]`` of lane 4, behind its window
bounds).

Round 3 swapped 100 cells on SRAM paths in seven passes. Two endpoints,
``bounds[8]`` and ``bounds[9]`` of lane 3, stopped short of +80 ps with every
cell on their paths in SLVT. What is left there is the SRAM's clock, which
arrives 37 ps after the capture registers' (net of reconvergence). The
round then put a BUFx2 in front of 186 register inputs under 12 ps of hold
at FF, 157 scan inputs and 29 data inputs, with every other cell
locked, and routed only the 372 nets whose pins changed, with no marker.

================================== ========== ========== ========== ==========
figure                             start      round 1    round 2    round 3
================================== ========== ========== ========== ==========
setup WNS, SS, sign-off            -9.5 ps    +11.2 ps   +17.6 ps   +17.6 ps
setup TNS, SS, sign-off            -48.5 ps   0          0          0
worst SRAM read, SS, sign-off      -1.8 ps    +11.2 ps   +33.1 ps   +56.3 ps
setup worst slack, TT, sign-off    +172.6 ps  +183.9 ps  +190.2 ps  +201.9 ps
hold, FF, sign-off                 +8.4 ps    +8.4 ps    +8.4 ps    +9.6 ps
hold endpoints under 10 ps, FF     18         18         18         1
setup WNS, SS, flow                -19.1 ps   +10.3 ps   +10.3 ps   +10.3 ps
setup TNS, SS, flow                -231.3 ps  0          0          0
worst SRAM read, SS, flow          -3.7 ps    +11.3 ps   +34.7 ps   +54.4 ps
hold, FF, flow                     +10.1 ps   +10.1 ps   +10.1 ps   +12.0 ps
hold, SS, flow                     +22.2 ps   +22.2 ps   +22.2 ps   +23.9 ps
hold, TT, flow                     n/a        +15.2 ps   +15.2 ps   +17.0 ps
failing endpoints, SS, flow        31         0          0          0
slew, capacitance, fanout          none       none       none       none
cells swapped LVT to SLVT          0          200        25         100
cells added (delay buffers)        0          0          0          186
nets routed again                  0          0          0          372
router and DRC markers             0          0          0          0
================================== ========== ========== ========== ==========

Sign-off figures come from ``--only slack,electrical`` runs on the start and
on rounds 1 and 2 (folders ``build/signoff/fast_start``, ``fast_r1`` and
``fast_r2``) and from the whole run on round 3. Shift mode read the same hold
figures as ``func``. Every figure of an SRAM read is an estimate, since it
rests on the typical view. The flow's figures come from each round's summary
and survey. The touched check counted 200, 25 and 286 instances in the three
rounds against the database before each. Each round took under 30 s on
8 threads.

Sign-off of the speed grade
===========================

The whole sign-off of ``signoff/kerria_icu_fast.toml`` ran on round 3's
database (``build/fast/final``) with ``--record``, at the tree of commit
fd68da0, and took 27 minutes on 8 jobs:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 327 s
   PASS  frozen       7 of 7 items passed, 331 s
   PASS  equiv        6 of 6 items passed, 342 s
   PASS  drc          3 of 3 items passed, 1396 s
   PASS  ir           2 of 2 items passed, 1607 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... power_mw=129.66 period_ns=0.889 setup_slack_ns=0.017646 hold_slack_ns=0.009576 ... touched_pct=0.77921
   SIGNOFF PASS kerria_icu_fast: 30 passed; not applicable: antenna, levels, faults, record

========================================== ===========================================
figure                                     speed grade at 0.889 ns
========================================== ===========================================
setup, SS                                  +17.6 ps, register to register
hold, FF                                   +9.6 ps
static drop, VDD and VSS (est.)            2.64% and 2.66% (18.6 mV, lane 4's pT SRAM)
power on the workload, TT (est.)           129.7 mW
port registers from the mean, clk, SS      15.7 ps (limit 44.5 ps)
clock slew, TT                             45.8 ps
SLVT share                                 685 of 65,755 cells, 1.0%
touched, against the start                 511 of 65,579 (186 added, 325 swapped), 0.78%
touched, against the base                  609 of 65,490 (280 added, 5 removed, 324 swapped), 0.93%
mutants, coverage                          29 of 30 and 20 of 20, 100% lines, 99.2% branches
========================================== ===========================================

Sign-off's frozen check agrees with the touched count: 186 cells added, 325
resized (its term for the swaps), none moved, 372 nets routed again. The
project's own checks passed on the final database (``make fast-own``):
touched share against the start and the base, floorplan and scan targets,
clock tree, SLVT share, the shift through all 16 chains, the four-state reset
check on the routed netlist, and equivalence of the routed netlist with the
patched RTL.

DRC draws
=========

The sign-off deck checks 63 of the die's 315 windows per run. A draw's
windows are cut from the GDS in its first two minutes, before the deck runs,
so 79 seeds (41 to 98 and 108 to 128) were started on the speed grade's GDS,
their windows listed with ``checks/drc_windows.py``'s placing, and stopped.
The draws are not uniform. With the whole run's draw, 80 draws reached 256
windows, and 59 were never drawn, 51 of them half or more over the SRAMs and
the rest in the SRAM channels or along the east edge. So seeds alone cannot
reach every window. The 15 seeds that covered the most windows together were
then run in full, two at a time with 3 cores each (``DRC_SEEDS_FAST``, which
``make drc-seeds-fast`` runs one after another). Seed 41 on round 2's GDS was
stopped when round 3 replaced the GDS, and drawn again on round 3's, and
seed 41 drew the same windows on both.

Every draw passed, with 12 to 15 stock rules firing and no marker beyond
them. With the whole run's draw they cover 241 of 315 windows (77%):

.. code-block:: text

   build/signoff/drc_fast_75: 63 windows drawn, 63 distinct, 3 not drawn before
   build/signoff/drc_fast_116: 63 windows drawn, 63 distinct, 3 not drawn before
   build/signoff/drc_fast_55: 63 windows drawn, 63 distinct, 2 not drawn before
   windows covered: 241 of 315 (77 %)

Of the 74 windows left, 56 lie half or more over an SRAM, 11 partly, and 7
over none (six along the east edge and one in the channel between lane 3's
and lane 4's window SRAMs). ``checks/drc_undrawn.py`` (``make
drc-undrawn-fast``) stands in for the sign-off deck there. It clips the GDS
to those windows with 1 um around each, runs the kit's KLayout deck on the
clip, and keeps the markers that lie inside the windows and in their own
wiring (markers inside a cell's layout are those of kit cells or of cells cut
by the clip). A rule fails unless it also fires in the drawn windows that
sign-off passed. Its broken case (``make drc-undrawn-selftest``) plants two
M3 bars 10 nm apart over lane 0's window SRAM, and fails on M3.S.1.

On the 74 windows the check found markers in 4 rules, all of which also fire
in windows that sign-off passed, and none beyond them. The broken case failed
as it must.

.. code-block:: text

   INFO windows: 241 drawn by sign-off, 74 of 315 never drawn
   INFO 3856 markers lie inside the layouts of cells, kit cells or cells cut by the clip
   INFO M5.S.5: 32 markers in 7 windows, first at window (3, 17), a rule that also fires in windows that sign-off passed
   PASS undrawn: 74 windows checked, 16898 markers in 4 rules, 0 of them beyond the 16 rules of the drawn windows
   drc-undrawn-selftest: tests/cases/drc_undrawn_bad failed on rule/M3.S.1,undrawn

The stand-in check does not judge markers inside cell layouts, and it takes
the drawn windows' rules as those that sign-off counts as stock. Whether
sign-off would pass these windows is not known, since it never draws them.
