=====================================================
r07: base revision signed off again before the freeze
=====================================================

Between r05 and this run the locked limits took over the outline goal, the
typical corner went back to the kit's own Liberty files (the flow's TT list
as well), and the supply feed became a checkerboard (r06). The flow was
rebuilt from synthesis at commit 84f6ebc and gave the layout of r05 again,
byte for byte in the final DEF. The whole sign-off run at 0.980 ns, with
``--record``, was made at commit 6581542 and took 35 minutes on 8 cores:

.. code-block:: text

   PASS  slack        48 of 48 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 63 of the die's 315 windows; --seed draws others
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kerria_icu: 29 passed; not applicable: frozen, antenna, levels, faults, record

The recorded figures did not move from r05, so ``runs/signoff.csv`` is
unchanged.

=========================================== ==============================================
figure                                      value
=========================================== ==============================================
setup slack, func, SS                       +81.7 ps
hold slack, worst of both modes and corners +7.5 ps (FF)
static drop, VDD                            2.51%, 17.6 mV, at a clock buffer of the north band
static drop, VSS                            2.55%, 17.8 mV, at lane 4's pT SRAM
power on the workload, TT                   121.4 mW
port register skew, clk, SS                 15.7 ps from the mean (limit 49 ps)
clock slew at TT                            45.8 ps (limit 60 ps)
mutants                                     29 of 30, 20 of 20 in control logic
coverage                                    100% of lines, 99.2% of branches
die area                                    29,540.7 um2
=========================================== ==============================================

The drop figures are those of the feed at commit 6581542, in which the two
outer pad columns still hung 3.1 and 2.6 um past the west and east edges. The
review of the feed (rows T1 to T5 of the review table) moved those pads one
strap inward, which changes the feed points only. The drop on the feed as
committed is measured by the whole runs that follow: r08 at 0.941 ns, and the
release run of the base.

Against r05 the drop moved from 1.94% to 2.51% on VDD and from 2.95% to 2.55%
on VSS at 0.980 ns. The VDD figure rose because the checkerboard has 15
bumps a rail where the row plan had 20.

The project's own checks ran on a copy of the same layout (``make eco-own``
on round 0 of the production revision, whose database is this one) and
passed: floorplan and scan targets, clock tree, SLVT share (0.5%) and
utilization (60.3%), the scan shift through all 16 chains of the routed
netlist, the four-state reset check on the routed netlist, and equivalence
of the routed netlist with the RTL. The whole set on the base itself runs in
``make signoff``.

Netlist freeze
==============

With this run the netlist is frozen. ``make`` rebuilds the base database
that the ECO starts from at every commit from 84f6ebc on, and the floorplan,
macros, pins, power grid and the netlist's logic function stay as they are
from here. The feed plan of commit 201e3f3 is the one handed to the chip.
