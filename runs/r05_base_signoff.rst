================================================
r05: base revision signed off at 0.980 ns (PASS)
================================================

After the fixes of r04 (commit 871d87d: shorter M5 to M8 via stacks, the
frozen outline, and the configuration's unread-input list and workload name),
the flow was rebuilt from synthesis with ``make finish views power-sources``
and the whole sign-off run was made again with ``--record``. It took 38
minutes on 8 cores and ended in SIGNOFF PASS, with 29 checks passed and none
open:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  slack        48 of 48 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 63 of the die's 315 windows; --seed draws others
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kerria_icu: 29 passed; not applicable: frozen, antenna, levels, faults, record

=========================================== =====================================
figure                                      value
=========================================== =====================================
setup slack, func, SS                       +81.7 ps (window register to match stage, lane 3)
hold slack, worst of both modes and corners +7.5 ps (FF)
static IR drop, VDD                         1.94%, 13.6 mV, at lane 0's window SRAM
static IR drop, VSS                         2.95%, 20.7 mV, at lane 4's pT SRAM
power on the workload, TT                   121.4 mW
port register skew, clk, SS                 15.7 ps from the mean (limit 49 ps)
clock slew at TT                            45.8 ps (limit 60 ps)
die area                                    29,540.7 um2
synthesized cells                           54,114
=========================================== =====================================

The drop on VSS sits 0.05 points under the limit, at the pT SRAM of lane 4,
which stands alone at the east edge with fewer bumps around it than the
paired macros. Any change to the grid or the bump plan should be judged
against this figure first.

The project's own checks ran on the same layout (``make signoff-own``): the
floorplan and scan targets, the clock tree, SLVT share and utilization, the
scan shift through all 16 chains of the routed netlist, the four-state reset
check and the equivalence of the routed netlist with the RTL.

The DRC deck is run on a sample of 63 windows of the die, so markers in the
other windows are not seen by this run. The ECO revision at 0.941 ns has not
been made yet.
