===============================================================
r16: sign-off of the release 1.3 steppings under the SRAM model
===============================================================

Each revision's whole sign-off (``signoff run signoff/NAME.toml -j 8
--record``) ran under the SRAM corner model, one at a time, from the working
tree of the commit named. These are not release runs: the release bars and a
clean checkout come with the release run of release 1.3.

Whole runs
==========

====================================== ============== ============== ============== ==============
figure                                 base           production     contested-flag speed grade
====================================== ============== ============== ============== ==============
commit                                 fa0b720        9f3ed2f        fa0b720        fa0b720
verdict                                SIGNOFF OPEN   SIGNOFF PASS   SIGNOFF PASS   SIGNOFF PASS
checks passed                          28             30             31             30
period                                 0.980 ns       0.941 ns       0.941 ns       0.889 ns
setup, SS                              -13.9 ps       +15.2 ps       +15.2 ps       +10.8 ps
worst setup path at SS                 lane 2 read    lane 0 read    lane 0 read    lane 1 read
hold, FF                               +7.5 ps        +10.7 ps       +9.1 ps        +10.6 ps
port registers from the mean, clk, SS  15.7 ps        21.3 ps        21.3 ps        24.8 ps
clock slew, TT                         45.8 ps        45.8 ps        45.8 ps        45.8 ps
drop, VDD and VSS (est.)               2.46%, 2.54%   2.59%, 2.59%   2.59%, 2.59%   2.69%, 2.66%
power on the workload, TT (est.)       121.4 mW       124.8 mW       124.8 mW       129.9 mW
mutants                                29/30, 20/20   29/30, 20/20   29/30, 20/20   29/30, 20/20
coverage, lines and branches           100%, 99.2%    100%, 99.2%    100%, 99.2%    100%, 99.2%
touched, sign-off's formula            n/a            0.629%         0.099%         1.060%
====================================== ============== ============== ============== ==============

Production's lines:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 480 s
   PASS  slack        48 of 48 items passed, 398 s
   PASS  drc          3 of 3 items passed, 1526 s
   PASS  ir           2 of 2 items passed, 1654 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... power_mw=124.75 period_ns=0.941 setup_slack_ns=0.015195 hold_slack_ns=0.010655 ... touched_pct=0.6291
   SIGNOFF PASS kerria_icu_eco: 30 passed; not applicable: antenna, levels, faults, record

The contested-flag run caught all seven planted faults of the new logic with
the patched bench (``faults``), and passed with 31 checks. The frozen check of
production counted 374 cells added, 38 resized (its term for the swaps) and
none moved; the five re-tapped clock buffers are not in its count, and
``checks/touched.py`` counts them as reconnected.

The speed grade passed with 30 checks. Its worst setup path at SS is lane 1's
read into ``bounds[8]`` (+10.8 ps), and hold at FF is a scan hop between
match cells (+10.6 ps). The frozen check counted 341 cells added and 358
resized (the swaps, five of them the window SRAMs' clock buffers), none moved.
The worst VDD drop sits at a window SRAM's clock buffer (18.8 mV).

.. code-block:: text

   PASS  slack        48 of 48 items passed, 379 s
   PASS  drc          3 of 3 items passed, 1214 s
   figures: ... power_mw=129.87 ... setup_slack_ns=0.010787 hold_slack_ns=0.010572 ... touched_pct=1.0604
   SIGNOFF PASS kerria_icu_fast: 30 passed; not applicable: antenna, levels, faults, record

The base ran with its pending row in ``tb/pending``
(``kerria_icu:slack:setup/func/SS``), and every other check passed:

.. code-block:: text

   OPEN  slack        47 of 48 items passed, 312 s
           fail setup/func/SS: -0.013871 ns (at least 0), g_lane[2].u_window.u_sram.u_macro/rd_out[50] to
           g_lane[2].u_window.bounds[9]$_DFF_P_/D; 7 of 21150 endpoints miss, by 0.06882 ns in all [open: ...]
   SIGNOFF OPEN kerria_icu (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, levels, faults, record

Its other figures are those of release 1.2 (run r13): the database did not
change, and the model touches only the SRAM's timing. ``make signoff-own``
passed on it, with ``make sram-model`` and its self-test.

Own checks
==========

``make eco-own contested-own fast-own`` at commit 9f3ed2f passed on all three
steppings: the touched share against the start (and the base for the speed
grade), floorplan and scan targets, clock tree, SLVT share, the shift through
all 16 chains, the four-state reset check on each routed netlist, and the
equivalence proofs (production against the frozen RTL, contested-flag against
the patched and the frozen RTL, the speed grade against the patched RTL).

======================== ============ ============ ============
figure                   production   contested    speed grade
======================== ============ ============ ============
touched, own count       417 (0.64%)  65 (0.10%)   699 (1.06%)
touched against the base 417          n/a          1,175 (1.79%)
SLVT share               0.6%         0.6%         1.1%
port window, SS          21.4 ps      21.4 ps      24.7 ps
clock slew, TT           47.1 ps      47.2 ps      47.2 ps
======================== ============ ============ ============

DRC windows
===========

The whole run's draw and the 15 seeds of ``make drc-seeds`` (``DRC_SEEDS``)
ran on the base's GDS, which release 1.3 leaves as it was. The whole run's
draw is release 1.2's (run r13, same GDS, fd78b6e1). All 16 draws passed, and
together they drew 241 of the 315 windows, the same count as on the speed
grade of release 1.2, whose seeds were chosen from 80 listed draws. In that
listing, 13 more seeds (72, 121, 80, 68, 69, 51, 63, 73, 76, 110, 112, 78 and
127) reach 15 windows more (256 in all), one to three each. They were not run.
``make drc-undrawn`` then ran the kit's deck on the other 74 windows of the
base:

.. code-block:: text

   INFO windows: 241 drawn by sign-off, 74 of 315 never drawn
   INFO V4.M5.AUX.2: 16041 markers in 74 windows, first at window (0, 0), a rule that also fires in windows that sign-off passed
   PASS undrawn: 74 windows checked, 16898 markers in 4 rules, 0 of them beyond the 16 rules of the drawn windows

The same 15 seeds on production's GDS (b3187e8e), two at a time with 3 cores
each, all passed, and with the whole run's draw they drew the same 241
windows. ``make drc-undrawn-eco`` then passed the other 74 with the same
figures as the base (16,898 markers in 4 rules, none beyond the 16 rules of
the drawn windows).

Contested-flag and the speed grade have only the whole run's 63 windows.
``make drc-undrawn-contested DRC_SEEDS=`` and ``make drc-undrawn-fast
DRC_SEEDS=`` ran the stand-in on the other 252 windows, most of the die's
logic, and both stopped at the check's one-hour limit:

.. code-block:: text

   INFO windows: 63 drawn by sign-off, 252 of 315 never drawn
   FAIL run: TimeoutExpired: Command '['klayout', '-b', '-r', '.../asap7.lydrc', ...]' timed out

Their 15 seeds must run first, to bring the stand-in down to the 74 windows
that no draw reaches. That is left open.

The stand-in's broken case now sits in the base's GDS (M3 bars 10 nm apart
over lane 0's window SRAM), and ``make drc-undrawn-selftest`` failed on it as
it should:

.. code-block:: text

   drc-undrawn-selftest: tests/cases/drc_undrawn_bad failed on rule/M3.S.1,undrawn

CI
==

``.ci/run`` with an empty HOME passed in a clean clone of commit fa0b720 in
8 minutes, and again in a clean clone of commit 994e30f in 5 minutes.
