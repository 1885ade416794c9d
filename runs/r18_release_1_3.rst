====================================
r18: release 1.3, all four revisions
====================================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of commit
e4f7042 with an empty build folder of its own, on 8 jobs, beside DRC draws of
3 cores each (run r17). It rebuilt the base from synthesis, the production
stepping by its ECO rounds 1 and 2, the contested-flag stepping by its
functional ECO, and the speed grade by its three rounds, wrote the views of
all four, ran the whole sign-off of each, and then the project's own checks
of each. The target took 128 minutes and ended with exit 0.

The final DEFs came out as in the working tree that runs r15 and r16 judged,
byte for byte: base fd78b6e1 (release 1.2's), production b3187e8e,
contested-flag 60d9def4 and speed grade 53663de6.

The release bars apply to the three steppings of release 1.3. The base is
release 1.2's frozen database, which misses setup at SS under the SRAM
corner model (run r14), so ``make signoff-command`` judges it without the
release bars and prints its verdict as it comes (commit e4f7042):

.. code-block:: text

   signoff-command: base (kerria_icu) is judged without the release bars (frozen, SIGNOFF OPEN under the SRAM corner model)
   SIGNOFF OPEN kerria_icu (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS kerria_icu_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS kerria_icu_contested: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS kerria_icu_fast: 31 passed; not applicable: antenna, levels, faults

The base's open item is the pending row ``kerria_icu:slack:setup/func/SS``:

.. code-block:: text

   setup/func/SS -0.013871 ns (at least 0), g_lane[2].u_window.u_sram.u_macro/rd_out[50] to
   g_lane[2].u_window.bounds[9]$_DFF_P_/D; 7 of 21150 endpoints miss, by 0.06882 ns in all

Every record check passed, so each revision's figures lie within 2% of its
rows of ``runs/signoff.csv`` (written by the whole runs of r16).

====================================== ============== ============== ============== ==============
figure                                 base           production     contested-flag speed grade
====================================== ============== ============== ============== ==============
verdict                                SIGNOFF OPEN   SIGNOFF PASS   SIGNOFF PASS   SIGNOFF PASS
release bars                           no             yes            yes            yes
checks passed                          29             31             32             31
period                                 0.980 ns       0.941 ns       0.941 ns       0.889 ns
setup, SS                              -13.9 ps       +15.2 ps       +15.2 ps       +10.8 ps
worst setup path at SS                 lane 2 read    lane 0 read    lane 0 read    lane 1 read
hold, FF                               +7.5 ps        +10.7 ps       +9.1 ps        +10.6 ps
port registers from the mean, clk, SS  15.7 ps        21.3 ps        21.3 ps        24.8 ps
clock slew, TT                         45.8 ps        45.8 ps        45.8 ps        45.8 ps
worst-rail drop (est.)                 2.54%          2.59%          2.59%          2.69%
power on the workload, TT (est.)       121.4 mW       124.8 mW       124.8 mW       129.9 mW
touched, sign-off's formula            n/a            0.629%         0.099%         1.060%
DRC windows drawn in the run           63             63             63             63
====================================== ============== ============== ============== ==============

The figures are those of run r16, to the digit given. The worst setup path
at SS is a window-SRAM read into ``bounds[8]`` or ``bounds[9]`` in every
revision. Hold at FF is a scan hop into a match cell (base and speed grade)
or the path from a segment input port into its register (production and
contested-flag).

The sign-off command is version 1.6d, as in r16. Its whole run still draws
63 of the die's 315 DRC windows on each revision, so the 'tool:' row on DRC
window coverage stands (run r17 gives the windows of every revision).

The project's own checks passed on all four revisions, and every self-test
failed on its broken case as it must:

.. code-block:: text

   sram-model: constraints/sram_model.sdc and doc/sram_model.rst are the generator's
   sram-model-selftest: the edited model and the unreadable report both failed
   PASS touched_share: 417 of 65490 base instances touched (374 added, 0 removed, 0 resized, 38 swapped, 0 moved, 5 reconnected), 0.64 %, limit 4.0 %
   PASS touched_share: 65 of 65864 base instances touched (60 added, 5 removed, 0 resized, 0 swapped, 0 moved, 0 reconnected), 0.10 %, limit 4.0 %
   PASS touched_share: 699 of 65919 base instances touched (341 added, 0 removed, 0 resized, 358 swapped, 0 moved, 0 reconnected), 1.06 %, limit 4.0 %
   PASS touched_share: 1175 of 65490 base instances touched (775 added, 5 removed, 0 resized, 395 swapped, 0 moved, 0 reconnected), 1.79 %, limit 4.0 %
   PASS slvt_share: 360 SLVT of 65480 cells, 0.5 %, limit 35 %
   PASS slvt_share: 398 SLVT of 65854 cells, 0.6 %, limit 35 %
   PASS slvt_share: 398 SLVT of 65909 cells, 0.6 %, limit 35 %
   PASS slvt_share: 756 SLVT of 66250 cells, 1.1 %, limit 35 %
   scan-shift: PASS, 16 of 16 chains pass (each of the four routed netlists)
   xcheck (rtl): pass (frozen and patched RTL); xcheck-netlist: pass on each of the four routed netlists
   equivalence: EQUIVALENT (exit 0) five times: base and production against the frozen RTL,
                contested-flag against the patched RTL, its confinement proof against the
                frozen RTL, and the speed grade against the patched RTL

The four touched lines are, in order, production against the base,
contested-flag against production, the speed grade against contested-flag,
and the speed grade against the base. The self-tests that the target ran
(SRAM model, floorplan, backend with its clock and cell cases, scan shift,
four-state netlist check and touched count) each failed on its broken case.
