=====================================================
r20: base stepping at 0.980 ns under the SRAM model
=====================================================

Under the SRAM corner model the netlist-freeze database, which was the base
revision of releases 1.2 and 1.3, misses setup at SS by 13.9 ps (runs r14
and r18). Netlist freeze fixes its function, floorplan, macros, pins and
power grid, but not its timing, so we made a base stepping from a copy of it
by one timing ECO round, the same method that closed production in r14.
``make base`` builds it in ``build/base`` (``mk/base.mk``, commit 5c825ce).
The survey, both builds of the round and their sign-off timing ran from the
working tree on commit 87d6882 that became 5c825ce, whose make stage,
scripts and configuration it held as committed, except that the first build
had a hold target of 12 ps.
The netlist-freeze database stays as built (final DEF fd78b6e1), and
production, contested-flag and the speed grade are still made from it.

Survey of the start
===================

``make base-survey`` times the netlist-freeze database at 0.980 ns under the
model on the flow's extraction:

.. code-block:: text

   setup endpoints under 0 ps at SS, by class: 7
     SRAM launch             7
   hold endpoints under 10 ps at FF, by class: 34
   worst setup slack at SS by class, of the endpoints under 100 ps:
     SRAM launch          -15.9 ps
     match array           72.0 ps
     input port            73.0 ps

Every failing endpoint is ``bounds[8]`` or ``bounds[9]`` behind a window
SRAM. The worst path, lane 2 into ``bounds[9]``, spends 342.9 ps in the
SRAM and 557 ps in an inverter, three AO32 and a chain of FAx1 cells. The
SRAM's clock pin sees the clock at 245.7 ps (late) and the capturing
register at 192.6 ps (early). Production's survey in r14 found the same
paths and the same clock offsets, which the two databases share.

Round 1
=======

The round (``flow/eco_timing.tcl``) runs on a copy of the start in three
steps:

1. The clock lever re-taps each window SRAM's own clock buffer up its branch
   of the tree, as far as its reads need for +20 ps in the flow, at most
   three levels and never onto the root buffer's net.
2. LVT cells are swapped to SLVT on reads still under +10 ps.
3. A BUFx2 is placed at each endpoint under the hold target at any corner,
   and only the changed nets are routed again.

The lever moved all five window SRAM buffers
(``build/base/round1/reports/eco_clock_moves.txt``):

.. code-block:: text

   g_lane[0].u_window  read -12.6: need 32.6, sram_clkbuf7797 from clknet_5_9__f_clk to clknet_3_2_0_clk, 2 levels up
   g_lane[1].u_window  read  -0.8: need 20.8, sram_clkbuf7799 from clknet_5_9__f_clk to clknet_4_10_0_clk, 1 level up
   g_lane[2].u_window  read -15.9: need 35.9, sram_clkbuf7801 from clknet_5_10__f_clk to clknet_4_11_0_clk, 1 level up
   g_lane[3].u_window  read +14.2: need 5.8, sram_clkbuf7803 from clknet_5_10__f_clk to clknet_4_11_0_clk, 1 level up
   g_lane[4].u_window  read -11.0: need 31.0, sram_clkbuf7805 from clknet_4_11_0_clk to clknet_3_2_0_clk, 1 level up

After the lever the worst read was +7.4 ps in the flow, so the swaps took six
cells on lane 2's and lane 4's reads (three FAx1, two XOR2x2 and one AO32x1).
No write path came under 200 ps.

The first build repaired hold to 12 ps, as production's round 2 does, and
added 326 buffers. Sign-off's timing of it (``--only
slack,electrical,frozen``) gave setup +13.0 ps at SS, but one scan input at
+9.6 ps of hold at FF (``u_input.segment_win[83]/SI`` from ``sector[0]``),
under the 10 ps repair margin that the base must keep. The same hop had
+16.3 ps on the start. The lever takes the SRAM buffers off the lower
branches of the tree, so the registers left on those branches see the clock
earlier, and a launch there gains on a capture elsewhere. The flow read the
hop at 12 ps or more, so its extraction and sign-off's differ by at least
2.4 ps here. We raised the round's hold target to 14 ps, which covers that
gap, and built the round again. It added 852 buffers: 542 at scan inputs,
182 at the input stage's port registers, 65 in AXI and control, 46 at pT and
window SRAM inputs, and 17 elsewhere. Most sit along the west edge, behind
the segment pins (picture below).

.. image:: ../doc/images/base_changes.png
   :width: 300
   :alt: Cells that the base round added (blue) and swapped (red), over the SRAMs

Result
======

The SRAM clock pins at SS against the mean arrival at the registers that
capture their reads, from the surveys of the start and of round 1:

================== ======== ======== ========= ========= ========= =========
window SRAM        arrival  arrival  registers offset    read slk  read slk
                   before   after              after     before    after
================== ======== ======== ========= ========= ========= =========
lane 0             215.5    172.2    209.4     -37.2     -12.6     +34.4
lane 1             214.4    204.9    210.2     -5.3      -0.8      +26.8
lane 2             230.2    205.0    211.0     -6.0      -15.9     +11.1
lane 3             230.1    204.5    213.0     -8.5      +14.2     +41.6
lane 4             195.9    178.7    211.8     -33.1     -11.0     +30.1
================== ======== ======== ========= ========= ========= =========

Times are in ps, from the flow's extraction. The pT SRAMs were not moved and
keep over 330 ps on their reads.

Sign-off's timing (``signoff run signoff/kerria_icu.toml --only
slack,electrical,frozen -D layout=build/base/round1``):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 134 s
   PASS  electrical   13 of 13 items passed, 215 s
   figures: period_ns=0.98 setup_slack_ns=0.012937 hold_slack_ns=0.012239

The only slack item that failed was the pending row of the start's setup
miss, which now has nothing under it and is removed from ``tb/pending``.

=================== ============== ============== ===============
figure, sign-off    start          round 1        round 1, first
                                                  build (12 ps)
=================== ============== ============== ===============
setup, SS           -13.9 ps       +12.9 ps       +13.0 ps
setup, TT           +263.6 ps      +286.5 ps      not recorded
setup, FF           +319.1 ps      +319.1 ps      not recorded
hold, SS            +18.5 ps       +25.2 ps       not recorded
hold, TT            +11.7 ps       +17.8 ps       not recorded
hold, FF            +7.5 ps        +12.2 ps       +9.6 ps
hold endpoints      38             0              1
under 10 ps, FF
worst setup path    lane 2 read    lane 2 read    lane 2 read
=================== ============== ============== ===============

The worst read is still lane 2 into ``bounds[9]``, at +12.9 ps, and the
shift mode keeps over 5.4 ns of setup. ``checks/touched.py`` counts 863 of
the 65,490 instances touched (852 added, 6 swapped, 5 clock buffers
reconnected), 1.32%, and sign-off's formula (swaps counted as resized, reconnections not counted) 1.31%. The base stepping's final
DEF is e431c35b.

Own checks (``make base-own``): touched share, floorplan and scan targets,
clock tree (skew at SS 33.2 ps against 40 ps) and SLVT share pass, the shift
runs through all 16 chains, the four-state reset check passes on the routed
netlist, and the routed netlist is EQUIVALENT to the frozen RTL. ``make
views`` writes the stepping's hand-off views in ``build/views``.

Not checked here: the whole sign-off run, DRC and the record of the new
figures, which follow in runs r21 to r23. The hold figures of the first build
at SS and TT were not kept.
