=======================================================
r09: production revision round 1, and release 1.0 runs
=======================================================

Round 1
=======

Round 0 (r08) failed only the frozen check, and left 38 endpoints at FF
under the 10 ps hold margin that the flow repairs to. ``flow/eco_round.tcl``
reads the round 0 database, extracts the routed wires with the flow's rules,
and finds the endpoints under the margin at FF. It found 34 (sign-off's
extraction had put 38 there), 19 scan inputs and 15 data inputs, among them
12 AXI read data registers. Each got one BUFx2 in front of its pin. Every
other cell was locked while the buffers were legalized (largest move 0.7 um),
and only the nets whose pins changed were routed again, in 2 s with no
marker. The round took 29 s on 8 threads.

======================================== ============== ==============
figure (flow's own timing, extracted)    before         after
======================================== ============== ==============
setup WNS / TNS, SS                      0 / 0          0 / 0
worst setup slack, SS                    +33.0 ps       +33.0 ps
worst hold slack, SS                     +18.7 ps       +22.1 ps
worst hold slack, FF                     +7.3 ps        +10.1 ps
cells (taps and fill aside)              65,480         65,514
router and DRC markers                   0              0
======================================== ============== ==============

``make check-touched`` counts 34 of 65,490 base instances touched (34 added,
none removed, resized, swapped or moved), 0.05% against the limit of 4%.
Sign-off's frozen check reads the same: 34 cells added, none moved.

Sign-off's extraction does not rank these endpoints as the flow's does. In
sign-off's timing the endpoints at FF under 10 ps went from 38 to 18, and the
worst hold slack from +7.5 to +7.9 ps. The 18 left are mostly port registers
(``u_input.segment_in``, the AXI write and read address registers) and scan
inputs, which the flow's extraction reads above 10 ps. Sign-off's limit is
zero, so they pass. A further round timed on sign-off's parasitics would
reach them, but it would need a sign-off run's output as an input of
``make``, and it was not made.

Release runs
============

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of commit
8ac6cb0, with a build folder of its own. It rebuilt the base from synthesis
(the final DEF again equal to r05's), ran round 0 and round 1 of the ECO,
wrote both revisions' views, ran the whole sign-off of each revision with the
release bars, and then the project's own checks on both.

The base revision passed, with the feed as handed over:

.. code-block:: text

   PASS  ir           2 of 2 items passed
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS kerria_icu: 30 passed; not applicable: frozen, antenna, levels, faults

Setup +81.7 ps and hold +7.5 ps at FF (both as in r07), static drop 2.46% on
VDD (17.2 mV, at an SRAM clock buffer of the north band) and 2.54% on VSS
(17.8 mV, at lane 4's pT SRAM), 121.4 mW on the workload.

The production revision failed only its record check in that run: the
touched-share goal had been added after round 0 recorded its figures, so
``runs/signoff.csv`` had no row for it. The row was written by a
``--only frozen,goals --record`` run on round 1 (commit ff67a21), and the
production revision's whole run with the release bars was made again in the
same checkout at that commit:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS kerria_icu_eco: 31 passed; not applicable: antenna, levels, faults

================================================ ================ ================
figure, production revision at 0.941 ns          round 0 (r08)    round 1 (r09)
================================================ ================ ================
setup slack, SS                                  +42.7 ps         +42.7 ps
TNS                                              0                0
hold slack, FF                                   +7.5 ps          +7.9 ps
hold endpoints at FF under 10 ps                 38               18
static drop, VDD                                 2.53%            2.53%, 17.7 mV
static drop, VSS                                 2.59%            2.59%, 18.1 mV
power on the workload, TT                        124.6 mW         124.6 mW
cells added, removed, resized, moved             0                34, 0, 0, 0
nets routed again                                0                69
touched share (goal at most 4%)                  0                0.052%
frozen                                           error            pass
verdict                                          FAIL (frozen)    PASS
================================================ ================ ================

The project's own checks passed on both revisions: floorplan and scan
targets (on the final layout for the production revision), clock tree, SLVT
share (360 of 65,480 and of 65,514 cells, 0.5%) and utilization, the scan
shift through all 16 chains of each routed netlist, the four-state reset check
on the RTL and on each routed netlist, equivalence of each routed netlist with
the RTL, and the touched count (34, 0.05%). Every self-test failed on its
broken case as it must.

DRC draws
=========

Each whole run draws 63 of the die's 315 windows of 10 um for the DRC deck.
Four more draws ran on each revision's GDS, each in its own folder, by the
commands that ``make drc-seeds`` and ``make drc-seeds-eco`` give (run here
with 3 cores each, beside the release run), and ``checks/drc_windows.py``
counted the distinct windows. No draw found a marker beyond the rules that
stock blocks break.

============ ============================ ================= ================
revision     draws                        windows covered   markers
============ ============================ ================= ================
base         r07, seeds 11, 12, 13, 14    169 of 315 (54%)  0 beyond stock
production   r09, seeds 21, 22, 23, 24    166 of 315 (53%)  0 beyond stock
============ ============================ ================= ================

Every draw of a revision read a GDS streamed from the same final DEF, which
was the same byte for byte in the clean checkout of the release run and in
the build where the seeds ran. The seeds add 38, 33, 18 and 17 new windows on
the base and 41, 30, 19 and 13 on the production revision, so the draws
overlap more with each seed. About half of the die's windows have not been
checked by the deck.
