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
3. Further rounds only if sign-off's timing shows another cause. The
   high-fanout bounds nets could be split, and the clock of a late launch
   register moved, but the swaps left both unneeded.

Rounds
======

Round 1 swapped 173 cells in its first pass and 27 in its second, 200 in
all, and left no endpoint under +10 ps in the flow's timing. No endpoint came
under the hold margin at any corner, so no buffer was added and nothing was
routed again. The swaps were 47 FAx1 of the carry chains, 90 AND-OR and
OR-AND cells of the selects, 48 buffers and inverters, most of them in the
fanout trees of the window bounds, and 15 small gates. Sign-off then put the SRAM reads of the window bounds first, at
+11.2 ps. Round 2 swapped 25 more cells on 11 SRAM paths, in two passes, and
the worst setup path at SS is again from register to register (match cell
``partial[8]`` of lane 4, behind its window bounds).

================================== ========== ========== ==========
figure                             start      round 1    round 2
================================== ========== ========== ==========
setup WNS, SS, sign-off            -9.5 ps    +11.2 ps   +17.6 ps
setup TNS, SS, sign-off            -48.5 ps   0          0
setup worst slack, TT, sign-off    +172.6 ps  +183.9 ps  +190.2 ps
hold, FF / TT / SS, sign-off       +8.4 / +13.6 / +18.2 ps, unchanged
setup WNS, SS, flow                -19.1 ps   +10.3 ps   +10.3 ps
setup TNS, SS, flow                -231.3 ps  0          0
hold, FF, flow                     +10.1 ps   +10.1 ps   +10.1 ps
hold, SS, flow                     +22.2 ps   +22.2 ps   +22.2 ps
failing endpoints, SS, flow        31         0          0
SRAM paths under +34 ps, flow      n/a        11         0
slew, capacitance, fanout          none       none       none
cells swapped LVT to SLVT          0          200        25
cells added, removed, moved        0          0          0
router and DRC markers             0          0          0
================================== ========== ========== ==========

Sign-off figures come from ``--only slack,electrical`` runs on each round's
database (folders ``build/signoff/fast_start``, ``fast_r1`` and ``fast_r2``),
and shift mode read the same hold figures as ``func``. The flow's come from
each round's summary and survey. The touched check counted 200 swaps in
round 1 and 25 in round 2 against the database before each (``checks/touched.py``,
against the start's 65,579 instances, fill and taps aside). Each round took
under 30 s on 8 threads.
