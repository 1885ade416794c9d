===========================================================
r15: contested-flag and speed grade made again on round 2
===========================================================

Production round 2 (run r14) changed the production database, so the two
revisions built on it were made again by their committed stages: the
contested-flag revision by its gate-level patch and ECO stage, and the speed
grade by new ECO rounds under the SRAM corner model, planned from the survey
of each round.

Production, with the budgets read on extracted wires
====================================================

Sign-off of the first build of the speed grade's round 2 read hold at FF on
port registers 4 ps below the flow. The cause was in ``flow/eco_timing.tcl``:
after the clock lever, the constraints were read again before the moved nets
were extracted, so the root's net had no parasitics and the mean clock
arrival, from which the port budgets count, came out early. The port
registers' hold repair then aimed at the wrong budget. With the constraints
read on the extracted wires, production's round 2 was built again:

=============================== ========================= =========================
figure                          round 2, first build      round 2
=============================== ========================= =========================
clock buffers re-tapped         5                         5
cells swapped LVT to SLVT       38                        38
hold buffers                    252                       340
setup, SS, sign-off             +15.2 ps                  +15.2 ps
hold, FF, sign-off              +8.0 ps                   +10.7 ps
touched against the base        329 (0.50%)               417 (0.64%)
=============================== ========================= =========================

The touched count is 374 added (round 1's 34 and round 2's 340), 38 swapped
and 5 reconnected, of the base's 65,490 instances (``make check-touched``).
Production's DEF is b3187e8e.

Contested-flag
==============

``make contested`` applied the committed patch to the new production netlist:
38 gates, 10 registers, 5 pins reconnected and 5 tie cells removed, as in
release 1.2, with the same nets found for every term. The ECO stage placed and
routed them with no router or DRC marker and no slew, capacitance or fanout
violation. In the flow's timing (without the model, which the stage does not
read) setup at SS went from +33.0 to +32.9 ps and hold at FF stayed above
+10.9 ps. ``make contested-own`` passed:

.. code-block:: text

   PASS touched_share: 65 of 65864 base instances touched (60 added, 5 removed, 0 resized,
   0 swapped, 0 moved, 0 reconnected), 0.10 %, limit 4.0 %
   scan-shift: PASS, 16 of 16 chains pass, 10242 scan flops
   equiv-contested: EQUIVALENT (patched RTL), equiv-confined: EQUIVALENT (frozen RTL, flag tied low)

Its DEF is 60d9def4.

Speed grade at 0.889 ns
=======================

The survey of the new contested-flag database at 0.889 ns under the model
(``make fast-survey``, ``build/fast/survey_round0``):

.. code-block:: text

   setup endpoints under 0 ps at SS, by class: 51
     SRAM launch            15
     match array            26
     AXI and control        10
   worst setup slack at SS by class, of the endpoints under 100 ps:
     SRAM launch          -37.8 ps
     match array          -19.1 ps
     AXI and control      -13.5 ps

Production's lever had already put the five window SRAM buffers on
``clknet_3_2_0_clk``, one level below the root, so the lever had no level left
with the root barred. The plan:

1. Round 1, causes: the SRAM's access, and logic on LVT cells. The window
   SRAM clock buffers take their SLVT twin, since none could move, and LVT
   cells on the paths under +10 ps are swapped as in production. Hold as in
   production, to 12 ps in the flow.
2. Round 2, cause: lane 4's reads, with every cell on them in SLVT. Sign-off
   of round 1's first build read -2.0 ps there (two endpoints), 3 ps below
   the flow's +0.9 ps. The lever may then tap the root's net, for the SRAMs
   still under +10 ps in the flow (lanes 3 and 4). A tap there loads the
   whole tree, which the round's swaps and hold search then see.
3. Round 3, cause: eight input-port registers under the flow's 10 ps hold
   margin at FF after round 2, each with one delay buffer that gave about
   9 ps of a 12 ps shortfall. A second buffer where hold is under 12 ps, and
   nothing else.

Round 1 gave the five window SRAM buffers their SLVT twin and swapped 301
cells in nine passes (69 FAx1, 38 AO32x1, 22 AO332x1, 22 AO222x2 and 15
OA33x2 among them, on the match cells' carry chains, the window SRAMs' read
paths and the counters). Three endpoints stayed under +10 ps in the flow with
no LVT cell left on them, the reads of lanes 3 and 4. Round 2 moved the
buffers of lanes 3 and 4 onto the root's net (about 55 ps earlier each). That
load made every register about 6 ps later and left the flow's worst setup
at -1.6 ps and its hold at FF at 0, so the round's swap pass took 52 more
cells and its hold search 286 endpoints. Round 3 gave the 43
endpoints still under 12 ps a second buffer. No round left a router or DRC
marker, or a slew, capacitance or fanout violation.

======================================== ========== ========== ========== ==========
figure (flow's timing)                   start      round 1    round 2    round 3
======================================== ========== ========== ========== ==========
setup WNS, SS                            -37.8 ps   +0.9 ps    +10.3 ps   +10.3 ps
setup TNS, SS                            -629.7 ps  0          0          0
failing endpoints, SS                    51         0          0          0
worst SRAM read, SS                      -37.8 ps   +0.9 ps    +11.1 ps   +11.1 ps
hold, FF                                 +10.9 ps   +11.5 ps   +9.5 ps    +12.0 ps
hold, SS                                 +19.1 ps   +22.3 ps   +23.4 ps   +23.4 ps
setup, TT                                n/a        +133.7 ps  +135.8 ps  +136.9 ps
SRAM clock buffers re-tapped or swapped  0          5          2          0
cells swapped LVT to SLVT                0          301        52         0
cells added (delay buffers)              0          12         286        43
======================================== ========== ========== ========== ==========

The start and round figures are from each round's survey (``make
fast-survey``, ``build/fast/survey_roundN``), and the TT figures from each
round's summary. Sign-off of round 1's first build, before the budgets were
read on extracted wires (the same swaps, with 97 hold buffers), read setup at
SS of -2.0 ps on two reads of lane 4 (``build/signoff/model_fast_r1``), and is
the evidence for round 2.

The SRAM clock pins after round 2 (flow, SS), against the mean arrival of the
registers that capture their reads:

================== ======= ========= ========= ===========
window SRAM        arrival registers after     read slack
                   (ps)    (ps)      (ps)      flow
================== ======= ========= ========= ===========
lane 0             184.6   218.0     -33.4     +21.7 ps
lane 1             183.5   216.2     -32.7     +11.3 ps
lane 2             185.3   215.9     -30.6     +11.1 ps
lane 3             148.4   218.9     -70.4     +44.0 ps
lane 4             150.7   216.8     -66.2     +34.8 ps
================== ======= ========= ========= ===========

The root tap moved the registers' mean arrival 6 ps later (211 to 217 ps),
which the swaps of round 2 and the hold buffers of rounds 2 and 3 absorbed.
The writes of lanes 3 and 4 kept +88 ps.

The whole sign-off of the speed grade (run r16) passed: setup at SS +10.8 ps
(lane 1's read into ``bounds[8]``), hold at FF +10.6 ps, with 341 cells added
and 358 swapped against the contested-flag database (1.06%, sign-off's
frozen check and ``checks/touched.py`` agree), and 1,175 instances (1.79%)
against the base. 0.889 ns closed under the model, in three rounds.
