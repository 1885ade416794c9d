=====================================================
r19: more DRC seeds on production and the speed grade
=====================================================

In release 1.2's listing of 80 draws on the speed grade's GDS (run r12, the
whole run and 79 seeds), the whole run, the 15 seeds of ``DRC_SEEDS`` and 13
more seeds together reached all the 256 windows that any of the 80 reached,
each of the 13 adding one to three; the other 51 seeds added none. Those 13
seeds
(``DRC_MORE_SEEDS``: 72, 121, 80, 68, 69, 51, 63, 73, 76, 110, 112, 78 and
127) ran on the GDS of production (b3187e8e) and of the speed grade
(53663de6), the two revisions that release 1.3 made again by timing rounds,
each draw as ``signoff run signoff/NAME.toml --only drc --seed N -j 3`` in a
folder of its own, five at a time, from the working trees of commits e87b99a
to 25fe4fd, which change neither the GDS nor the configurations. The
stand-ins ran with ``mk/signoff.mk`` as committed in 147dc27.
``make drc-seeds-eco`` and ``make drc-seeds-fast`` now draw all 28 seeds, and
``make drc-undrawn-eco`` and ``make drc-undrawn-fast`` count all 28 draws
with the whole run's. Base and contested-flag keep the 15 seeds (runs r16
and r17).

All 26 draws passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 933 s to 1060 s (each of the 26 draws)

On production each of the 13 seeds reached one or two windows that the
earlier draws had not; on the speed grade each did so except seed 76, whose
windows were already drawn there (the speed grade's 15 seeds had reached one
window more than production's). Both revisions end with the same count:

.. code-block:: text

   production:  windows covered: 256 of 315 (81 %)
   speed grade: windows covered: 256 of 315 (81 %)

The stand-in then ran the kit's deck on the windows that none of the 29
draws reached:

.. code-block:: text

   production:
   INFO windows: 256 drawn by sign-off, 59 of 315 never drawn
   INFO M4.S.5: 2 markers in 1 windows, first at window (13, 2), a rule that also fires in windows that sign-off passed
   INFO M5.S.5: 16 markers in 4 windows, first at window (8, 19), a rule that also fires in windows that sign-off passed
   INFO V4.M5.AUX.2: 13200 markers in 59 windows, first at window (0, 0), a rule that also fires in windows that sign-off passed
   PASS undrawn: 59 windows checked, 13218 markers in 3 rules, 0 of them beyond the 16 rules of the drawn windows

   speed grade:
   INFO windows: 256 drawn by sign-off, 59 of 315 never drawn
   INFO M4.S.5: 4 markers in 1 windows, first at window (13, 2), a rule that also fires in windows that sign-off passed
   INFO M5.S.5: 16 markers in 4 windows, first at window (8, 19), a rule that also fires in windows that sign-off passed
   INFO V4.M5.AUX.2: 13200 markers in 59 windows, first at window (0, 0), a rule that also fires in windows that sign-off passed
   PASS undrawn: 59 windows checked, 13220 markers in 3 rules, 0 of them beyond the 16 rules of the drawn windows

Each stand-in took under 10 minutes.

=========================== ============ ============
figure                      production   speed grade
=========================== ============ ============
draws (whole run + seeds)   29           29
windows drawn by sign-off   256          256
windows by the stand-in     59           59
stand-in markers, rules     13,218 in 3  13,220 in 3
rules beyond drawn windows  0            0
=========================== ============ ============

In that listing, on release 1.2's speed grade, no other seed added a
window, so the draws stop here. The other 51 listed seeds were not run on
these two GDS, so whether one of them would draw a further window here is
not known. The 59 windows left are as many as the listing never drew, most
of them over the SRAMs, and the stand-in covers them. The
'tool:' row keeps these counts.
