====================================
r04: first whole sign-off run (base)
====================================

The layout of r03 (commit ae96c61) was judged by the whole sign-off run at
the base revision's 0.980 ns, in ``func`` and ``shift`` at SS, TT and FF. It
took 39 minutes on 8 cores. The verdict was SIGNOFF FAIL with 25 checks
passed and five failed:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail unread_input: 124 unread inputs not listed under [[allow]] what = "unread_input":
           cand_data[107], cand_data[108], cand_data[109], cand_data[110], cand_data[111] and 119 more
   ERROR power        0 of 1 items passed
           error run: power.workload is plusargs, or one of the bench's runs: test=workload,seed=1, ...
   ERROR ir           0 of 1 items passed
   FAIL  drc          3 of 5 items passed
           fail rule/M6.W.2: 236 of 'Max. vertical width of M6 : 640nm' at (32.16, 139.02) ...
           fail rule/V7.M7.EN.1: 35 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for kerria_icu: run once with --record, and commit it
   figures: die_area_um2=29541 core_area_um2=28046 cell_area_um2=9740.5 setup_slack_ns=0.082526
            hold_slack_ns=0.005637 timed_endpoints=42826 exceptions=6

Everything else passed, among it bench, coverage, mutants, gatesim on both
netlists, equiv and rtl (with ``scan_en`` = 0), crossings, placement, macros,
grid, routing, lvs, slack (48 items: setup +82.5 ps at SS, hold +5.6 ps at FF),
clocks, electrical, sdc, constrained and exceptions.

Causes and fixes:

- ``structure``: bits 30 to 11 of each candidate word (120 inputs) are ignored
  by the format, and the AXI byte offset (4 inputs) by the word-wide register
  map. They are now listed under ``[[allow]]`` with those reasons.
- ``power`` and ``ir``: the workload was named ``test=workload``; the run's
  name is ``test=workload,seed=1``. IR drop was therefore not measured in this
  run.
- ``drc`` M6.W.2: every M5 to M8 via stack at a crossing of an M5 strap with
  an M8 strap spanned the full 1.6 um of the M8 strap, which leaves a 1.536 um
  tall M6 landing (via ``VIA56_20_1_78_78``), against 0.64 um across the M6
  direction. The stacks now keep to four rows of cuts.
- ``drc`` V7.M7.EN.1: 35 markers at y = 58.80 um, at the M7 landings of the
  same stacks. They are expected to go with the shorter stacks; r05 checks.
- ``record``: a first run with ``--record`` is needed.
