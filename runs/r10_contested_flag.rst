=============================================
r10: contested-flag revision, functional ECO
=============================================

The third revision sets bit 27 of each combined candidate when the lane won a
segment that another lane also claimed in the same round. It is a functional
ECO on a copy of the routed production database (round 1 of r09), made by
``make contested``. Base and production were rebuilt first on this machine and
came out as released (final DEFs fd78b6e1 and dea599a7).

Deriving the patch
==================

``flow/contested_patch.py`` simulated the production netlist with 8,192
random vectors, with the SB registers biased to four segment indices and five
scores so that claims meet and scores tie, and compared each net with the
shared-segment rule's terms computed from the same register contents. The
inputs of the ``matched`` and ``second_used`` registers of every lane agreed
with the rule, which confirms the register map. Every term had a net:

============================== ================================================
term                           nets found (lane or pair)
============================== ================================================
``claim(i)``                   5 of 5, as is
not ``lose1(i)``               5 of 5, as is
``fb(i)``                      5 of 5, as is
``win2(i)``                    5 of 5 (the ``second_used`` register inputs)
``same_best(i, j)``            10 of 10, three of them inverted only
``same_second(i, j)``          10 of 10, as is
not ``matched`` of each word   5 of 5, as is
============================== ================================================

The patch is 38 gates, 10 registers and 5 reconnected register inputs, and
the 5 tie cells that held bit 27 at 0 are removed. A lane's flag depends on
the SB registers, which the next frame replaces, so it needs a register in AR
and one in PRD to reach the output with its frame. Each lane's flag needs the
four rivals' claim and index terms in each round, which an AO222 and an AO21
gather per round, and one AO32 joins the rounds with the lane's own win
terms. The scan registers have only an inverted output, so the PRD register
takes the AR output through an inverter, and the output register's input is
one NOR. No gate of the arbiter was copied.

The layout stage
================

``flow/eco_contested.tcl`` took 19 s on 8 threads. The first version chained
each new register behind its nearest chain register, which left the ``clk``
chains 674 to 682 flops long and failed the scan target (review row U3). The
second put each register into the nearest of the shortest chains, which left
six links up to 117 um long and one SI pin at 320.7 ps of slew against the
320 ps limit (row U1). The third, kept, adds a BUFx4 beside the driver of
each link over 20 um (12 buffers), and fails on any electrical violation. The
first two versions also named each gate after its output net, which Verilog
forbids (row U2).

======================================== ============== ==============
figure (flow's own timing, extracted)    before         after
======================================== ============== ==============
setup WNS / TNS, SS                      0 / 0          0 / 0
worst setup slack, SS                    +33.0 ps       +32.9 ps
worst hold slack, SS                     +22.1 ps       +22.2 ps
worst hold slack, FF                     +10.1 ps       +10.1 ps
cells (taps and fill aside)              65,514         65,569
slew, capacitance, fanout violations     0              0
router and DRC markers                   0              0
======================================== ============== ==============

Touched instances
=================

``make check-touched-contested`` compares the revision with the production
database: 65 touched, 0.099% of its 65,524 instances less fill and taps
(0.099% of the base's 65,490 as well), against the limit of 4%.

============================== ======= =========================================
kind                           count   cells
============================== ======= =========================================
added, flag logic              28      10 AO222x2, 10 AO21x1, 5 AO32x1, 3 INVx1
added, registers               10      SDFHx1, 5 in AR and 5 in PRD
added, register links          10      5 INVx1 (AR to PRD), 5 NOR2x1 (output)
added, scan link buffers       12      BUFx4
removed                        5       TIELOx1 of bit 27
resized, swapped, moved        0
existing pins reconnected      15      5 D pins of bit 27, 10 scan links
============================== ======= =========================================

Proofs
======

The routed netlist was proved EQUIVALENT to the patched RTL (135 s), with
``scan_en`` held at 0 and ``scan_out`` off both sides, as for the other
revisions. For confinement it was proved EQUIVALENT (17 s) to the frozen RTL
with the D inputs of the five bit 27 registers tied low in a copy of the
netlist, as the frozen RTL ties them. Everything else was compared: every
other output bit and every register of the frozen RTL. The ten new registers
then feed nothing that is compared. Left out were bit 27 of words 0 to 4 and
the new registers, nothing more. The same proof with nothing tied, the bad
input of this check, was run once by hand on a build with the release run's
final DEF: it ended NOT-EQUIVALENT (exit 1) after 204 s, as it must.

Own checks
==========

All passed on the routed revision (``make contested-own``): touched share,
floorplan and scan targets (16 chains, 10,242 scan flops, ``clk`` chains 675
or 676), clock tree, SLVT share (0.5%), scan shift through all 16 chains, the
four-state reset check with the patched bench on the patched RTL and on the
routed netlist, and both proofs.

Shared configuration
====================

Before the third configuration was written, the entries that production
repeated from base (the SRAM model, the scan entry, the unread inputs and the
reset crossings) moved into ``signoff/kerria_icu.shared.toml``, which all
three configurations include. ``--only lock,design`` gave the same verdicts
before and after the move: lock passes, and design passes 14 of 14 items, on
base and on production. The new configuration passes both as well.

Sign-off
========

The whole run of ``signoff/kerria_icu_contested.toml`` with ``--record`` on
commit 384f07b gave SIGNOFF PASS, 31 checks passed, in 23 minutes on 8 jobs:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 261 s
   PASS  slack        48 of 48 items passed, 307 s
   PASS  equiv        6 of 6 items passed, 418 s
   PASS  rtl          6 of 6 items passed, 657 s
   PASS  gatesim      24 of 24 items passed, 1248 s
   PASS  ir           2 of 2 items passed, 1289 s
   PASS  mutants      2 of 2 items passed, 1352 s
   PASS  faults       7 of 7 items passed, 203 s
   SIGNOFF PASS kerria_icu_contested: 31 passed; not applicable: antenna, levels, record

============================================ ================ ================
figure at 0.941 ns                           production (r09) contested (r10)
============================================ ================ ================
setup slack, SS                              +42.7 ps         +42.5 ps
TNS                                          0                0
hold slack, FF                               +7.9 ps          +8.4 ps
static drop, VDD (estimate)                  2.53%            2.53%, 17.7 mV
static drop, VSS (estimate)                  2.59%            2.59%, 18.1 mV
power on the workload, TT (estimate)         124.6 mW         124.7 mW
cells added, removed, resized, moved         34, 0, 0, 0      60, 5, 0, 0
nets routed again                            69               152
touched share (goal at most 4%)              0.052%           0.099%
============================================ ================ ================

The worst setup path at SS runs from ``g_lane[3].u_window.bounds[26]`` to a
match cell of the same lane, register to register, as in production. The
drop and power rest on the 4 mW that the specification gives each SRAM for
analysis, so they are estimates. The drop peaks at an SRAM clock buffer of the
north band (VDD) and at lane 4's pT SRAM (VSS), as before the change.

The seven faults planted in the new logic were each caught by the bench: the
second round or the first round left out, the rivals' claims not qualified,
lose1 taken for fb, claim taken for win1, the flag one cycle early, and the
flag stuck at 0. Of the 30 mutants drawn over the whole RTL, 29 were caught,
and the survivor is the production revision's ``read_older`` (tb/pending).
Of the 20 in control logic, all were caught. Coverage stayed at 100% of lines
and 99.2% of branches.

DRC draws
=========

Four more draws of the DRC windows ran on the revision's GDS by ``make
drc-seeds-contested`` (seeds 31 to 34, 3 cores each), and
``checks/drc_windows.py`` counted the windows that they and the whole run
covered. Seed 33's first run found no GDS, because the layout folder was being
rebuilt at that moment (the rebuild gave the same DEF), so seed 33 was run
again alone and the count repeated. No draw found a marker beyond the rules
that stock blocks break.

=============== ============================ ================= ================
revision        draws                        windows covered   markers
=============== ============================ ================= ================
contested-flag  r10, seeds 31, 32, 33, 34    160 of 315 (51%)  0 beyond stock
=============== ============================ ================= ================

The seeds added 44, 21, 18 and 14 new windows to the whole run's 63.
