=====================================
r11: release 1.1, all three revisions
=====================================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of commit
f330af8 with an empty build folder of its own, on 8 jobs, beside one DRC
draw of 3 cores. It rebuilt the base from synthesis, the production revision
by its two ECO rounds and the contested-flag revision by its functional ECO,
wrote the views of all three, ran the whole sign-off of each with the release
bars, and then the project's own checks of each. The final DEFs came out as
before, byte for byte: base fd78b6e1, production dea599a7 and contested-flag
9d862de8.

.. code-block:: text

   SIGNOFF PASS kerria_icu: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS kerria_icu_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS kerria_icu_contested: 32 passed; not applicable: antenna, levels

Every record check passed, so each revision's figures lie within 2% of the
rows of ``runs/signoff.csv`` (r07, r09 and r10).

====================================== ============== ============== ==============
figure                                 base           production     contested-flag
====================================== ============== ============== ==============
period                                 0.980 ns       0.941 ns       0.941 ns
setup slack, SS                        +81.7 ps       +42.7 ps       +42.5 ps
hold slack, FF                         +7.5 ps        +7.9 ps        +8.4 ps
static drop, VDD (estimate)            2.46%          2.53%          2.53%
static drop, VSS (estimate)            2.54%          2.59%          2.59%
power on the workload, TT (estimate)   121.4 mW       124.6 mW       124.7 mW
touched share                          n/a            0.052%         0.099%
====================================== ============== ============== ==============

In all three the worst setup path at SS runs from
``g_lane[3].u_window.bounds[26]`` to a match cell, register to register, so
the setup figures do not rest on the SRAM model. The drop and power figures
rest on the 4 mW per SRAM given for analysis.

The project's own checks passed on all three revisions: floorplan and scan
targets, clock tree, SLVT share and utilization, the scan shift through all
16 chains of each routed netlist, the four-state reset check on the RTL and
on each routed netlist (with the patched bench for the contested-flag
revision), equivalence of each routed netlist with its RTL, the confinement
proof of the contested-flag netlist against the frozen RTL, and the touched
counts (34 against the base, 65 against production). Every self-test failed
on its broken case as it must. The whole target took 92 minutes and ended
with exit 0.

.. code-block:: text

   scan-shift: PASS, 16 of 16 chains pass, 10242 scan flops, 13067 cells simulated (scan cone)
   xcheck-netlist (build/contested/layout/final.v): pass
   equivalence: exit 0 after 141 s              # contested-flag netlist against the patched RTL
   equivalence: exit 0 after 21 s               # against the frozen RTL, flag left out
   PASS touched_share: 65 of 65524 base instances touched (60 added, 5 removed, 0 resized, 0 swapped, 0 moved)
