==================================================
r08: production revision, round 0 (the base as is)
==================================================

Round 0 is the routed base database, copied untouched into the production
revision's folder by ``make eco``, and judged by the whole sign-off run of the
production configuration at 0.941 ns, with the bench, the gate simulations and
the workload's power at 0.941 ns. The run was made with ``--record`` at commit
1a375af and took 35 minutes on 8 cores. Every check passed but one:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 29 s
           error run: frozen.start is the final layout itself
   PASS  slack        48 of 48 items passed, 451 s
   PASS  ir           2 of 2 items passed
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL kerria_icu_eco (not signed off): 29 passed; failed: frozen; not applicable: antenna, levels, faults, record

The frozen check will not compare a layout with itself, so an untouched base
cannot pass it, however the rest reads. Every other figure met its limit:

================================================ ========================= =========================
figure                                           base at 0.980 ns (r07)    round 0 at 0.941 ns (r08)
================================================ ========================= =========================
setup slack, SS                                  +81.7 ps                  +42.7 ps
TNS                                              0                         0
hold slack, SS                                   +18.5 ps                  +18.5 ps
hold slack, FF                                   +7.5 ps                   +7.5 ps
slew, capacitance and fanout                     no violation              no violation
static drop, VDD                                 2.51% (feed of 6581542)   2.53%, 17.7 mV
static drop, VSS                                 2.55% (feed of 6581542)   2.59%, 18.1 mV, lane 4's pT SRAM
power on the workload, TT                        121.4 mW                  124.6 mW
port register skew, clk, SS                      15.7 ps (limit 49 ps)     15.7 ps (limit 47 ps)
clock slew, TT                                   45.8 ps                   45.8 ps
touched instances                                                          0
================================================ ========================= =========================

The drop of r08 is that of the feed as handed over (commit 201e3f3), which
leaves 0.41 points of room on VSS at the production rate.

The hold slack at FF is +7.5 ps in both revisions. The flow repairs hold to
10 ps past zero on its global-route estimate, and extraction of the routed
wires took 38 endpoints at FF under that margin in sign-off's timing (34 in
the flow's own extraction), between +7.5 and +10 ps:

.. code-block:: text

   hold  0.007474  g_lane[3].g_cell[14].u_cell.result[10]$_DFF_P_/SI
   hold  0.007631  g_lane[3].u_window.bounds[70]$_DFF_P_/SI
   hold  0.007709  u_control.u_axi_slave.write_address[5]$_DFF_P_/D
   hold  0.007936  u_input.segment_in[318]$_DFF_P_/D

That margin is there for what routing, extraction and a chip's flat timing
of the block (with its own clock driver and wires over the block) shift, and
the routed database missed it by up to 2.5 ps on these endpoints. Round 1
(r09) brings them back to the margin.
