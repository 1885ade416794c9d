========================================================
r22: DRC windows of the base stepping and contested-flag
========================================================

The base stepping (run r20) has a GDS of its own, so the draws of the
netlist-freeze database (run r16) no longer count for it, and the stand-in
counts a draw only if it passed on the same layout (its DEF's sha256). The
listing's 28 seeds (``DRC_SEEDS``) were drawn on the base stepping's GDS
(final DEF 972de7c1), and its 13 further seeds on the contested-flag GDS
(60d9def4), each draw as ``signoff run signoff/NAME.toml --only drc --seed N
-j 3 --out build/signoff/drc_PREFIX_N`` through ``make drc-seeds`` and ``make
drc-seeds-contested`` (``DRC_PARALLEL`` 1 to 4, ``DRC_JOBS=3``, ``DRC_DRAW``
naming the seeds), in the clean clone of commit 19b1de5 that ran the release
run r23, beside it and after it. Each revision's whole run is that of r23.

Not every seed was drawn. Beside the release run a draw took 29 to 42
minutes, where it had taken 16 to 18 on a machine of its own (run r19), and
the draws that could not end before this record was due were not started:

- base stepping: 19 of the 28 seeds drawn (41, 90, 71, 82, 54, 49, 57, 91,
  70, 44, 46, 118, 75, 116, 55, 72, 121, 80 and 68); seeds 69, 51, 63, 73,
  76, 110, 112, 78 and 127 were not run;
- contested-flag: all 13 further seeds drawn (72, 121, 80, 68, 69, 51, 63,
  73, 76, 110, 112, 78 and 127). Its first 15 seeds had drawn on the same
  GDS in run r17 (241 windows with the whole run), but their folders were
  left on a machine that was since replaced, and they were not drawn again,
  so neither they nor r17's count enter the stand-in here.

Every draw passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1737 s to 2466 s (each of the 19 base draws)
   PASS  drc          3 of 3 items passed, 1757 s to 2511 s (each of the 13 contested-flag draws)

``checks/drc_windows.py`` listed the windows that each revision's whole run
and its draws drew together:

.. code-block:: text

   base stepping:  windows covered: 247 of 315 (78 %)
   contested-flag: windows covered: 213 of 315 (68 %)

The stand-in, ``checks/drc_undrawn.py`` as ``make drc-undrawn`` and ``make
drc-undrawn-contested`` run it but with the folders of the draws that ran in
place of all 28, called by hand (the make targets count every seed of
``DRC_SEEDS``, and a missing draw fails them; ``DRC_SEEDS`` set on make's
command line to the seeds drawn, as for the self-test below, gives the same
command), ran the kit's deck on the windows that no draw reached:

.. code-block:: text

   base stepping:
   INFO draws: 20 passing sign-off draws of the layout of build/base/final/final.def
   INFO windows: 247 drawn by sign-off, 68 of 315 never drawn
   INFO 3157 markers lie inside the layouts of cells, kit cells or cells cut by the clip
   INFO M4.S.5: 4 markers in 1 windows, first at window (13, 2), a rule that also fires in windows that sign-off passed
   INFO M5.S.5: 26 markers in 6 windows, first at window (3, 17), a rule that also fires in windows that sign-off passed
   INFO V4.M5.AUX.2: 14729 markers in 68 windows, first at window (0, 0), a rule that also fires in windows that sign-off passed
   PASS undrawn: 68 windows checked, 14759 markers in 3 rules, 0 of them beyond the 16 rules of the drawn windows

   contested-flag:
   INFO draws: 14 passing sign-off draws of the layout of build/contested/layout/final.def
   INFO windows: 213 drawn by sign-off, 102 of 315 never drawn
   INFO 5915 markers lie inside the layouts of cells, kit cells or cells cut by the clip
   INFO GATE.S.1: 55 markers in 3 windows, first at window (10, 4), a rule that also fires in windows that sign-off passed
   INFO LIG.S.4-5: 342 markers in 20 windows, first at window (0, 5), a rule that also fires in windows that sign-off passed
   INFO M1.S.2: 355 markers in 22 windows, first at window (0, 5), a rule that also fires in windows that sign-off passed
   INFO M4.S.3: 2 markers in 1 windows, first at window (9, 2), a rule that also fires in windows that sign-off passed
   INFO M4.S.5: 62 markers in 15 windows, first at window (1, 11), a rule that also fires in windows that sign-off passed
   INFO M5.S.5: 32 markers in 11 windows, first at window (3, 3), a rule that also fires in windows that sign-off passed
   INFO V2.M3.AUX.2: 1840 markers in 46 windows, first at window (0, 5), a rule that also fires in windows that sign-off passed
   INFO V4.M5.AUX.2: 20650 markers in 102 windows, first at window (0, 0), a rule that also fires in windows that sign-off passed
   INFO V5.M6.AUX.2: 24484 markers in 102 windows, first at window (0, 0), a rule that also fires in windows that sign-off passed
   PASS undrawn: 102 windows checked, 47822 markers in 9 rules, 0 of them beyond the 16 rules of the drawn windows

The base stepping's stand-in took 8 minutes, and contested-flag's
21 minutes. ``make drc-undrawn-selftest``, with ``DRC_SEEDS`` set to
the 19 base seeds that were drawn, failed on both broken cases as it must:

.. code-block:: text

   drc-undrawn-selftest: tests/cases/drc_undrawn_bad failed on rule/M3.S.1,undrawn
   drc-undrawn-selftest: tests/cases/drc_undrawn_stale failed on draw/drc_failed,draw/drc_missing,draw/drc_other

========================== ============== ==============
figure                     base stepping  contested-flag
========================== ============== ==============
final DEF                  972de7c1       60d9def4
draws (whole run + seeds)  20             14
seeds not run              9              15 (drawn in r17)
windows drawn by sign-off  247            213
windows by the stand-in    68             102
stand-in markers, rules    14,759 in 3    47,822 in 9
rules beyond drawn windows 0              0
========================== ============== ==============

Every window of both GDS is accounted for: drawn by sign-off and passed, or
checked by the stand-in with no rule beyond those that sign-off passed in the
drawn windows. The stand-in is the project's own run of the kit's deck, not
the sign-off command's check, and the 'tool:' row ``drc_window_coverage``
keeps these counts.
