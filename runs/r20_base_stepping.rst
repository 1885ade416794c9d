=====================================================
r20: base stepping at 0.980 ns under the SRAM model
=====================================================

Under the SRAM corner model the netlist-freeze database, which was the base
revision of releases 1.2 and 1.3, misses setup at SS by 13.9 ps (runs r14 and
r18). Netlist freeze fixes its function, floorplan, macros, pins and power
grid, but not its timing, so we made a base stepping from a copy of it by
timing ECO rounds, the method that closed production in r14. ``make base``
builds it in ``build/base`` (``mk/base.mk``). The survey, both builds of round
1 and their sign-off timing ran from the working tree on commit 87d6882 that
became 5c825ce, whose stage, scripts and configuration it held as committed,
except that the first build had a hold target of 12 ps. Round 2 and its
sign-off timing ran from the working tree on commit b9911df that became commit
6b7a549, as committed there. The netlist-freeze database stays as built (final
DEF fd78b6e1), and production, contested-flag and the speed grade are still
made from it.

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
cells (three FAx1, two XOR2x2 and one AO32x1) on the two reads still under
+10 ps. No write path came under 200 ps.

The lever hangs each SRAM buffer on a net higher up the tree, which loads
that net, so every register below it sees the clock later. The review of the
round compared sign-off's clock arrivals of the start and of round 1, and no
register came earlier:

=============================== ========= ============ ============
branch (leaf driver's net)      registers later at SS  later at FF
=============================== ========= ============ ============
clknet_4_10_0_clk               129       21.0 ps      9.6 ps
clknet_4_9_0_clk                346       8.4 ps       3.9 ps
clknet_4_11_0_clk               174       7.9 ps       5.9 ps
every other branch              9,591     0.0 ps       0.0 ps
=============================== ========= ============ ============

The SRAMs therefore gained less than the lever predicted from the arrivals
before the move: lane 0 43.3 ps against 53.8, lane 1 9.5 against 29.1, lane 2
25.2 against 36.8, lane 3 25.6 against 36.9 and lane 4 17.2 against 33.3.
The skew of ``clk`` at SS grew from 24.6 to 33.2 ps (limit 40) and the port
registers' spread from 15.6 to 23.9 ps (window 30). Launches from the delayed
input-stage registers lose about 22 ps of setup at SS, and the worst path
that does not touch an SRAM keeps +81.3 ps (+81.7 ps on the start).

The first build repaired hold to 12 ps, as production's round 2 does, and
added 326 buffers. Sign-off's timing of it (``--only
slack,electrical,frozen``) gave setup +13.0 ps at SS, but one scan input at
+9.6 ps of hold at FF (``u_input.segment_win[83]/SI`` from ``sector[0]``),
under the 10 ps repair margin that the base must keep. The same hop had
+16.3 ps on the start. Its capture register sits under
``clknet_4_10_0_clk`` and its launch under ``clknet_4_9_0_clk``, so its
capture clock came 9.8 ps later at FF and its launch 3.9 ps later. That
build's sign-off folder was overwritten by the next run's. The review ran it
again with a folder of its own and got hold +20.6 ps at SS and +15.5 ps at
TT.

The flow read that hop at 12 ps or more. The review timed the start and
round 1 with the flow's own extraction and set every endpoint's hold at FF
against sign-off's:

=============== ======================= ======================= =======================
database        register to register    from ports              SRAM inputs
=============== ======================= ======================= =======================
start           mean -0.5, worst -3.2   mean -1.1, worst -4.2   mean -2.0, worst -4.7
round 1         mean -0.6, worst -2.8   mean +0.4, worst -2.5   mean -2.3, worst -4.7
=============== ======================= ======================= =======================

Figures are sign-off's hold less the flow's, in ps. SRAM inputs are repaired
with 10 ps more margin than the other endpoints. We raised the round's hold
target to 14 ps, 4 ps over the 10 ps margin, to cover the worst gap of the
register and port endpoints, and built the round again. It added 852
buffers: 542 at scan inputs, 182 at the input stage's port registers, 65 in
AXI and control, 46 at pT and window SRAM inputs, and 17 elsewhere. 526 of
them come from the 2 ps of target over the first build, at 39 um2 of cell
area. Most sit along the west edge, behind the segment pins (picture below).

Round 2
=======

Round 1 buffers its endpoints one at a time and does not time them again.
A buffer in front of some pins of a net takes load off its driver, so the
other pins see the data earlier. Net ``net12539`` drives ``wd_in[22]`` of the
pT SRAMs of lanes 2, 3 and 4. Round 1 buffered lanes 2 and 3, and lane 4's pin
fell from +22.8 to +12.2 ps of hold at FF in sign-off's timing, the worst of
the round. The review counted 17 SRAM inputs under the flow's SRAM margin
after round 1, which the round's summary does not show, since it reports hold
without that margin.

Round 2 (``make base``) repairs hold only, timed again on round 1 with the
same 14 ps target and the SRAM inputs' margin, with no lever and no swap. It
buffered 50 endpoints: 31 port registers of the input stage, 17 SRAM inputs
(the worst ``wd_in[22]`` of lane 4's pT SRAM at 5.9 ps with the margin) and
2 scan inputs. The base stepping's database is round 2's.

.. image:: ../doc/images/base_changes.png
   :width: 300
   :alt: Cells that the base rounds added (blue) and swapped (red), over the SRAMs

Result
======

The SRAM clock pins at SS against the mean arrival at the registers that
capture their reads, from the surveys of the start and of round 2 (round 2
moved no clock):

================== ======== ======== ========= ========= ========= =========
window SRAM        arrival  arrival  registers offset    read slk  read slk
                   before   after    after     after     before    after
================== ======== ======== ========= ========= ========= =========
lane 0             215.5    172.2    209.4     -37.2     -12.6     +34.4
lane 1             214.4    204.9    210.3     -5.3      -0.8      +26.8
lane 2             230.2    205.0    211.0     -6.0      -15.9     +11.1
lane 3             230.1    204.5    213.0     -8.5      +14.2     +41.6
lane 4             195.9    178.7    211.9     -33.1     -11.0     +30.1
================== ======== ======== ========= ========= ========= =========

Times are in ps, from the flow's extraction. The pT SRAMs were not moved and
keep over 330 ps on their reads.

Sign-off's timing of round 2 (``signoff run signoff/kerria_icu.toml --only
slack,electrical,frozen,clocks -D layout=build/base/round2 --out
build/signoff/base_round2``), with the frozen table holding every cell of the
start in place:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 180 s
   PASS  electrical   13 of 13 items passed, 270 s
   PASS  slack        48 of 48 items passed, 271 s
   PASS  clocks       16 of 16 items passed, 1097 s
   figures: period_ns=0.98 setup_slack_ns=0.012937 hold_slack_ns=0.012503

=================== ============ ============ ============ ============
figure, sign-off    start        first build  round 1      round 2
                                 (12 ps)
=================== ============ ============ ============ ============
setup, SS           -13.9 ps     +13.0 ps     +12.9 ps     +12.9 ps
setup, TT           +263.6 ps    +286.5 ps    +286.5 ps    +286.5 ps
setup, FF           +319.1 ps    +319.3 ps    +319.1 ps    +319.1 ps
hold, SS            +18.5 ps     +20.6 ps     +25.2 ps     +25.2 ps
hold, TT            +11.7 ps     +15.5 ps     +17.8 ps     +17.8 ps
hold, FF            +7.5 ps      +9.6 ps      +12.2 ps     +12.5 ps
hold endpoints      38           1            0            0
under 10 ps, FF
worst SRAM input,   n/a          n/a          +12.2 ps     +16.2 ps
hold, FF
cells added         0            326          852          902
=================== ============ ============ ============ ============

The worst read is still lane 2 into ``bounds[9]``, at +12.9 ps, and the
shift mode keeps over 5.4 ns of setup. The skew of ``clk`` is 31.8 ps, and
the port registers lie within 23.5 ps of the mean at SS (limit 49 ps).
``checks/touched.py`` counts 913 of the 65,490 instances touched (902 added,
6 swapped, 5 clock buffers reconnected), 1.39%, and sign-off's formula, which
counts swaps as resized and leaves reconnections out, 1.39%. The base
stepping's final DEF is 972de7c1.

Own checks (``make base-own``): touched share, floorplan and scan targets,
clock tree (skew at SS 33.2 ps against 40 ps) and SLVT share pass, the shift
runs through all 16 chains, the four-state reset check passes on the routed
netlist, and the routed netlist is EQUIVALENT to the frozen RTL. ``make
views`` writes the stepping's hand-off views in ``build/views``.

Not checked here: the whole sign-off run, DRC and the record of the new
figures, which follow in runs r21 to r23. The lever itself was not changed
(review row X1, ``clock_lever_tap_load``).
