====================================
r23: release 1.4, all four revisions
====================================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of commit
19b1de5 with an empty build folder of its own, on 8 jobs, beside DRC draws of
3 cores each (run r22). It rebuilt the netlist-freeze database from
synthesis, the base stepping by its two timing rounds, the production
stepping by its ECO rounds 1 and 2, the contested-flag stepping by its
functional ECO, and the speed grade by its three rounds, wrote the views of
all four revisions, ran the whole sign-off of each with the release bars,
and then the project's own checks of each. The target took 3 h 44 min (12:49
to 16:33), most of it in the four whole runs, which shared the machine with
the draws, and ended with exit 0.

The final DEFs came out as in the runs that judged them, byte for byte:
netlist-freeze database fd78b6e1 (release 1.2's and 1.3's base), base
stepping 972de7c1 (run r20), production b3187e8e, contested-flag 60d9def4
and speed grade 53663de6 (release 1.3's, run r18).

Since commit 5c825ce every revision gets the same flags, so all four were
judged with the release bars:

.. code-block:: text

   SIGNOFF PASS kerria_icu: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS kerria_icu_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS kerria_icu_contested: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS kerria_icu_fast: 31 passed; not applicable: antenna, levels, faults

The base's worst paths:

.. code-block:: text

   setup/func/SS 0.012937 ns (at least 0), g_lane[2].u_window.u_sram.u_macro/rd_out[50] to
                 g_lane[2].u_window.bounds[9]$_DFF_P_/D
   hold/func/FF  0.012503 ns (at least 0), g_lane[0].g_cell[3].u_cell.result[3]$_DFF_P_/QN to
                 u_input.segment_win[98]$_DFF_P_/SI

Every record check passed, so each revision's figures lie within 2% of its
rows of ``runs/signoff.csv``: the base's rows were written by a whole run
with ``--record`` on round 2 (commit b87663d), the others' by the whole runs
of r16.

====================================== ============== ============== ============== ==============
figure                                 base           production     contested-flag speed grade
====================================== ============== ============== ============== ==============
verdict                                SIGNOFF PASS   SIGNOFF PASS   SIGNOFF PASS   SIGNOFF PASS
release bars                           yes            yes            yes            yes
checks passed                          31             31             32             31
period                                 0.980 ns       0.941 ns       0.941 ns       0.889 ns
setup, SS                              +12.9 ps       +15.2 ps       +15.2 ps       +10.8 ps
worst setup path at SS                 lane 2 read    lane 0 read    lane 0 read    lane 1 read
hold, FF                               +12.5 ps       +10.7 ps       +9.1 ps        +10.6 ps
port registers from the mean, clk, SS  23.5 ps        21.3 ps        21.3 ps        24.8 ps
clock skew, clk                        31.8 ps        29.6 ps        29.5 ps        35.5 ps
clock slew, TT                         45.8 ps        45.8 ps        45.8 ps        45.8 ps
drop, VDD and VSS (est.)               2.46%, 2.55%   2.59%, 2.59%   2.59%, 2.59%   2.69%, 2.66%
power on the workload, TT (est.)       121.7 mW       124.8 mW       124.8 mW       129.9 mW
touched, sign-off's formula            1.386%         0.629%         0.099%         1.060%
cells, without taps and fill           66,382         65,854         65,909         66,250
DRC windows drawn in the run           63             63             63             63
====================================== ============== ============== ============== ==============

Production, contested-flag and the speed grade give the figures of runs r16
and r18 to the digit given, and the base those of its sign-off timing in
r20. The worst setup path at SS is a window-SRAM read into ``bounds[8]`` or
``bounds[9]`` in every revision. Hold at FF is a scan hop (base and speed
grade) or the path from a segment input port into its register (production
and contested-flag).

The sign-off command is version 1.6d, as in r16 and r18. Tried again, its
whole run still draws 63 of the die's 315 DRC windows on each revision, so
the 'tool:' row on DRC window coverage stands (run r22 gives the windows of
the base and contested-flag GDS).

The project's own checks passed on all four revisions and on the
netlist-freeze database, and every self-test failed on its broken case as it
must:

.. code-block:: text

   sram-model-selftest: the edited model and the unreadable report both failed
   PASS touched_share: 913 of 65490 base instances touched (902 added, 0 removed, 0 resized, 6 swapped, 0 moved, 5 reconnected), 1.39 %, limit 4.0 %
   PASS touched_share: 417 of 65490 base instances touched (374 added, 0 removed, 0 resized, 38 swapped, 0 moved, 5 reconnected), 0.64 %, limit 4.0 %
   PASS touched_share: 65 of 65864 base instances touched (60 added, 5 removed, 0 resized, 0 swapped, 0 moved, 0 reconnected), 0.10 %, limit 4.0 %
   PASS touched_share: 699 of 65919 base instances touched (341 added, 0 removed, 0 resized, 358 swapped, 0 moved, 0 reconnected), 1.06 %, limit 4.0 %
   PASS touched_share: 1175 of 65490 base instances touched (775 added, 5 removed, 0 resized, 395 swapped, 0 moved, 0 reconnected), 1.79 %, limit 4.0 %
   PASS skew clk ss: 24.6 ps over 10121 registers, limit 40 ps    (netlist-freeze database)
   PASS skew clk ss: 33.2 ps over 10121 registers, limit 40 ps    (base stepping)
   PASS port_window clk ss: 1212 port registers within 23.9 ps of the mean, window 30 ps    (base stepping)
   PASS slvt_share: 360 SLVT of 65480 cells, 0.5 %, limit 35 %    (netlist-freeze database)
   PASS slvt_share: 366 SLVT of 66382 cells, 0.6 %, limit 35 %    (base stepping)
   scan-shift: PASS, 16 of 16 chains pass (the netlist-freeze database and each of the four routed netlists)
   xcheck (rtl): pass (frozen and patched RTL); xcheck-netlist: pass on the same five routed netlists
   equivalence: EQUIVALENT (exit 0) six times: the netlist-freeze database, base and production against
                the frozen RTL, contested-flag against the patched RTL, its confinement proof against
                the frozen RTL, and the speed grade against the patched RTL

The touched lines are, in order, the base stepping and production against
the netlist-freeze database, contested-flag against production, the speed
grade against contested-flag, and the speed grade against the netlist-freeze
database. The self-tests that the target ran (SRAM model, floorplan, backend
with its clock and cell cases, scan shift, four-state netlist check and
touched count) each failed on its broken case. The release target does not
run the DRC draws or their stand-in, which are in run r22.
