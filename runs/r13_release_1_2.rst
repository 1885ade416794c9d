====================================
r13: release 1.2, all four revisions
====================================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of commit
e0270d1 with an empty build folder of its own, on 8 jobs, beside two DRC
draws of 3 cores each. It rebuilt the base from synthesis, the production
revision by its ECO round, the contested-flag revision by its functional ECO
and the speed grade by its three rounds, wrote the views of all four, ran the
whole sign-off of each with the release bars, and then the project's own
checks of each. The final DEFs came out as before, byte for byte: base
fd78b6e1, production dea599a7, contested-flag 9d862de8 and speed grade
21a503cc.

An earlier start of the same run, at 16:40, stopped when the disk filled
with the window layouts of the DRC draws (about 0.8 GB each). The layouts of
draws that had only been listed were deleted, and the run was started again
from an empty build folder.

.. code-block:: text

   SIGNOFF PASS kerria_icu: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS kerria_icu_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS kerria_icu_contested: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS kerria_icu_fast: 31 passed; not applicable: antenna, levels, faults

Every record check passed, so each revision's figures lie within 2% of its
rows of ``runs/signoff.csv`` (r07, r09, r10 and r12).

====================================== ========== ========== ============== ============
figure                                 base       production contested-flag speed grade
====================================== ========== ========== ============== ============
period                                 0.980 ns   0.941 ns   0.941 ns       0.889 ns
setup slack, SS                        +81.7 ps   +42.7 ps   +42.5 ps       +17.6 ps
hold slack, FF                         +7.5 ps    +7.9 ps    +8.4 ps        +9.6 ps
static drop, VDD (estimate)            2.46%      2.53%      2.53%          2.64%
static drop, VSS (estimate)            2.54%      2.59%      2.59%          2.66%
power on the workload, TT (estimate)   121.4 mW   124.6 mW   124.7 mW       129.7 mW
touched share, against the start       n/a        0.052%     0.099%         0.78%
====================================== ========== ========== ============== ============

In all four the worst setup path at SS runs from a window-bounds register to
a match cell, register to register. The speed grade's SRAM reads keep
+56.3 ps at SS, an estimate on the SRAM's typical view.

The project's own checks passed on all four revisions: floorplan and scan
targets, clock tree, SLVT share and utilization, the scan shift through all
16 chains of each routed netlist, the four-state reset check on the RTL and
on each routed netlist, equivalence of each routed netlist with its RTL, the
confinement proof of the contested-flag netlist, and the touched counts. Every
self-test failed on its broken case as it must. The whole target took 114
minutes and printed no failed part.

.. code-block:: text

   PASS touched_share: 511 of 65579 base instances touched (186 added, 0 removed, 0 resized, 325 swapped, 0 moved), 0.78 %, limit 4.0 %
   PASS touched_share: 609 of 65490 base instances touched (280 added, 5 removed, 0 resized, 324 swapped, 0 moved), 0.93 %, limit 4.0 %
   scan-shift: PASS, 16 of 16 chains pass, 10242 scan flops, 13224 cells simulated (scan cone)
   xcheck-netlist (build/fast/final/final.v): pass
   equivalence: exit 0 after 133 s              # speed grade netlist against the patched RTL
