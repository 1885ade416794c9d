==================================================================
r17: DRC windows of contested-flag and speed grade, model factor
==================================================================

DRC windows
===========

The 15 seeds of ``DRC_SEEDS`` ran on the GDS of contested-flag (60d9def4)
and of the speed grade (53663de6), each draw as ``signoff run
signoff/NAME.toml --only drc --seed N -j 3`` in a folder of its own
(``build/signoff/drc_contested_N``, ``build/signoff/drc_fast_N``), three to
five at a time, beside the release run r18, from the working trees of
commits e4f7042 to aebe113, which change neither the GDS nor the
configurations. Every draw passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 958 s to 1312 s (each of the 30 draws)

``checks/drc_windows.py`` then listed the windows that the whole run (r16, the
same GDS) and the 15 draws drew together:

.. code-block:: text

   contested-flag: windows covered: 241 of 315 (77 %)
   speed grade:    windows covered: 242 of 315 (77 %)

The stand-in (``make drc-undrawn-fast``, ``make drc-undrawn-contested``) ran
the kit's deck on the windows that no draw reached, and judged each rule
against the rules that fire in the drawn windows, which sign-off passed:

.. code-block:: text

   speed grade:
   INFO windows: 242 drawn by sign-off, 73 of 315 never drawn
   INFO M4.S.5: 4 markers in 1 windows, first at window (13, 2), a rule that also fires in windows that sign-off passed
   INFO M5.S.5: 28 markers in 6 windows, first at window (3, 18), a rule that also fires in windows that sign-off passed
   INFO V2.M3.AUX.2: 801 markers in 21 windows, first at window (0, 16), a rule that also fires in windows that sign-off passed
   INFO V4.M5.AUX.2: 15719 markers in 73 windows, first at window (0, 0), a rule that also fires in windows that sign-off passed
   PASS undrawn: 73 windows checked, 16552 markers in 4 rules, 0 of them beyond the 16 rules of the drawn windows

   contested-flag:
   INFO windows: 241 drawn by sign-off, 74 of 315 never drawn
   INFO M4.S.5: 2 markers in 1 windows, first at window (13, 2), a rule that also fires in windows that sign-off passed
   INFO M5.S.5: 32 markers in 7 windows, first at window (3, 17), a rule that also fires in windows that sign-off passed
   INFO V2.M3.AUX.2: 823 markers in 22 windows, first at window (0, 16), a rule that also fires in windows that sign-off passed
   INFO V4.M5.AUX.2: 16041 markers in 74 windows, first at window (0, 0), a rule that also fires in windows that sign-off passed
   PASS undrawn: 74 windows checked, 16898 markers in 4 rules, 0 of them beyond the 16 rules of the drawn windows

The speed grade's run took 9 minutes and contested-flag's 6, where the
252-window runs of r16 had stopped at the one-hour limit.

Every window of every revision is now accounted for: drawn by sign-off and
passed, or checked by the stand-in with no rule beyond those that sign-off
passed in the drawn windows. No marker asked for a fix.

========================== ============ ============ ============== ============
figure                     base         production   contested-flag speed grade
========================== ============ ============ ============== ============
draws (whole run + seeds)  16           16           16             16
windows drawn by sign-off  241          241          241            242
windows by the stand-in    74           74           74             73
stand-in markers, rules    16,898 in 4  16,898 in 4  16,898 in 4    16,552 in 4
rules beyond drawn windows 0            0            0              0
run                        r16          r16          r17            r17
========================== ============ ============ ============== ============

The sign-off command is still version 1.6d, and its whole run still draws 63
of the 315 windows (the release run r18 drew 63 on each revision), so the
'tool:' row on DRC window coverage stays, with these counts. The 13 further
seeds of release 1.2's listing (72, 121, 80, 68, 69, 51, 63, 73, 76, 110,
112, 78 and 127), which there reached 15 windows more, were not run on any
revision.

Sign-off's timing of the speed grade's start and round 1
=========================================================

``signoff run signoff/kerria_icu_fast.toml --only slack,electrical -D
layout=build/fast/roundN -j 3`` timed the speed grade's start (round 0, the
contested-flag database at 0.889 ns) and its round 1 as built, under the
model. With round 2 (``build/signoff/model_fast_r2``, r15) and the final
whole run (r16, r18), every step of the rounds now has sign-off's timing:

============ ================= ======================= ========= ==========
database     setup, SS         failing endpoints, TNS  hold, FF  electrical
============ ================= ======================= ========= ==========
start        -36.8 ps, lane 0  32, -393.4 ps           +9.1 ps   pass
round 1      -2.0 ps, lane 4   2, -3.9 ps              +10.6 ps  pass
round 2      +10.8 ps, lane 1  0                       +6.6 ps   pass
round 3      +10.8 ps, lane 1  0                       +10.6 ps  pass
============ ================= ======================= ========= ==========

Every worst setup path at SS is a window-SRAM read into ``bounds[8]``. The
flow's survey of the start (r15) read -37.8 ps with 51 failing endpoints;
sign-off reads 32. Round 1 as built gives the same -2.0 ps that decided
round 2 (r15). Hold at FF fell to +6.6 ps in round 2, when the window SRAMs
of lanes 3 and 4 moved to the root net, and round 3's 43 hold buffers
brought it back to +10.6 ps.

The SRAM model's write factor
=============================

The review of the model (row W1) timed the write paths at each corner with
every derate at 1.0 and read an SS factor of 1.519, against the generator's
1.4976. Both took the same 740 paths of the same database and parasitics.
The review's stage list leaves out each path's first stage, the launch
register's clock-to-output arc, which the generator counts. The generator now
prints its sums apart (``make sram-model``, ``build/sram_model/factors.txt``):

.. code-block:: text

   write   740 paths (0 left out)  SS 1.4976 (1.434 to 1.638)  FF 0.7259 (0.676 to 0.752)
   write  launch register arcs SS 1.4544 FF 0.7388; the other stages SS 1.5188 FF 0.7196 (not used)
   factors: SS 1.4976 FF 0.7259

So the difference is traced: without the launch arcs the write factor is
1.5188, the review's figure. The model keeps the method as the specification
states it, and the committed model and table are unchanged (``make
sram-model`` passed). With 1.5188 the SRAM's late derate at SS would be 1.595
in place of 1.573; on an access of about 218 ps at TT that is about 5 ps more,
by arithmetic, not timed. The specification and ``tb/pending``
(``sram_model_proxy``) say so.
