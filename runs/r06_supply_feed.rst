=====================================================
r06: static drop at the production rate, and the feed
=====================================================

The grid freezes with the netlist, so before the freeze the base layout of r05
(rebuilt unchanged from synthesis at commit 84f6ebc) was judged for static
drop with the workload at the production period. The production revision's
configuration ran ``--only power,ir`` on it, with the bench and the
workload's power at 0.941 ns. The drop on VSS went over the limit:

.. code-block:: text

   PASS  power        4 of 4 items passed, 952 s
   FAIL  ir           1 of 2 items passed, 1289 s
           fail drop/VSS: 3.005 % (at most 3), 21 mV at g_lane[4].u_pt.u_sram.u_macro (134.72, 22.944)
   figures: power_mw=124.63

Cause
=====

The drop map (``ir/VSS.voltage.csv``, worst pin in each 10 um square) showed
no single hot macro but the whole south band: 2.1 to 3.0% from y = 0 to 30 um
under every pT SRAM, against 0.3 to 1.4% in the north band. Lane 4's SRAM was
worst only by 0.1 mV over lane 1's. The VDD map was the mirror image, its
highest values in the north band.

The feed plan alternated the rails by rows. VDD's rows stood at 10, 56, 102,
147 and 193 um and VSS's half a step higher, so the lowest VSS bumps were at
33 um (points from 27.7 um) and the highest VSS row was pushed against the
top edge beside the row below it. The south band's current therefore ran
along the M9 straps for up to 30 um before reaching a VSS bump. Neither the
lone SRAM of lane 4 nor the four-row via stacks of r04 made a difference of
this size, since every lane's pT SRAM read within 0.3 points of lane 4's.

Fix
===

Both SRAM bands run along the die's north and south edges, so each rail needs
bumps along both. The feed is now a checkerboard, in which the rails alternate
from site to site along every row and every column. ``checks/bumps.py`` takes
the sparsest such array that spans the die and keeps the nearest bumps of a
rail (diagonal neighbours) within 50 um: 5 x 6 sites at 32.3 x 37.5 um, 15
bumps a rail (20 before), 49.5 um apart. The grid and the layout did not
change. Four plans were first compared with OpenROAD's ``analyze_power_grid``
on the same database and the same instance powers as the failing run, each
with its own feed points, to choose among them:

================================================= ======= ======= ==========
plan                                              VDD     VSS     bumps/rail
================================================= ======= ======= ==========
rows alternating (r05's plan)                     1.97%   3.01%   20
columns alternating                               2.24%   1.99%   20
checkerboard, 5 x 7 sites                         1.98%   1.72%   18 and 17
checkerboard, 5 x 6 sites (sparsest, taken)       2.61%   2.60%   15
================================================= ======= ======= ==========

The columns plan needs pads 16.2 um apart on 16 um pads, which leaves no gap,
so it was not taken. The sparsest checkerboard was taken so that a denser
array at the chip can only lower the drop. The integration notes state the
feed that the chip must provide.

Figures
=======

======================= ================ ================ ================ ================
rail                    before, 0.980 ns before, 0.941 ns after, 0.980 ns  after, 0.941 ns
======================= ================ ================ ================ ================
VDD                     1.94% (13.6 mV)  1.97% (13.8 mV)  2.46% (17.2 mV)  2.53% (17.7 mV)
VSS                     2.95% (20.7 mV)  3.005% (21.0 mV) 2.54% (17.8 mV)  2.59% (18.1 mV)
power on the workload   121.4 mW         124.6 mW
======================= ================ ================ ================ ================

The figures before the fix come from ``--only power,ir`` runs on the base
configuration (0.980 ns) and on the production configuration (0.941 ns); those
after it, on the feed as handed over, from the whole sign-off runs r09 (base)
and r08 (production round 0, the same layout). The comparison of plans above was made outside sign-off, its scripts
are not kept, and it decided only the choice of plan.
