=====================================================
r14: SRAM corner model, and production ECO round 2
=====================================================

The SRAM has a typical Liberty view only, and every revision up to release
1.2 timed it at every corner with the 10% derate that a typical-only view
carries. This run derives a corner model for it from the cells on its own
paths, puts it in the constraints of every revision, judges the base and the
production database of release 1.2 under it, and closes production again
with a second timing ECO round.

The model
=========

``make sram-model`` times the worst path to every SRAM read endpoint and to
every SRAM input of the release 1.2 production database (round 1) at TT, SS
and FF, sums the cell delays of the paths that run through the same pins at
all three corners, and writes ``constraints/sram_model.sdc`` and
``doc/sram_model.rst`` (specification, SRAM corner model).

.. code-block:: text

   read    377 paths (207 left out)  SS 1.4278 (1.220 to 1.544)  FF 0.7555 (0.660 to 0.950)
   write   740 paths (0 left out)  SS 1.4976 (1.434 to 1.638)  FF 0.7259 (0.676 to 0.752)
   factors: SS 1.4976 FF 0.7259

========== ============ ============ ============ ============
corner     delay early  delay late   hold check   setup check
========== ============ ============ ============ ============
SS         0.900        1.573        1.573        1.573
TT         0.900        1.100        1.100        1.100
FF         0.690        1.100        1.100        1.100
flow       0.690        1.573        1.100        1.573
========== ============ ============ ============ ============

The access of 218 ps in the typical view becomes 343 ps at SS, against the
240 ps that release 1.2 timed, and the SRAM's setup check 79 ps.

A first version of the generator looked each stage up in the kit's tables at
its TT slew and load, which gave SS 1.3953 (late derate 1.466). The review of
the model timed the same paths at each corner and showed that this missed the
slews that grow along a path at SS, and the shielding of drivers on long
wires. The generator now takes the timer's own cell delays at each corner.
Two other review findings changed the model: the flow's hold check value is
the FF one (a first trial with the SS value put 136 SRAM inputs under the
flow's hold margin at FF, which sign-off at FF does not ask for), and the model
now stops on a corner name that it does not know.

Base and production under the model
===================================

Sign-off (``--only slack,electrical``) on the base database at 0.980 ns, which
is frozen as released:

.. code-block:: text

   FAIL  slack        47 of 48 items passed, 474 s
           fail setup/func/SS: -0.013871 ns (at least 0), g_lane[2].u_window.u_sram.u_macro/rd_out[50] to
           g_lane[2].u_window.bounds[9]$_DFF_P_/D; 7 of 21150 endpoints miss, by 0.06882 ns in all
   figures: period_ns=0.98 setup_slack_ns=-0.013871 hold_slack_ns=0.007474

The base misses setup at SS by 13.9 ps on seven window-SRAM reads. It is not
changed. It stays the revision of release 1.2, and its sign-off under the
model is listed in ``tb/pending`` (``kerria_icu:slack:setup/func/SS``).

The production database of release 1.2 (round 1) at 0.941 ns:

.. code-block:: text

   FAIL  slack        47 of 48 items passed, 430 s
           fail setup/func/SS: -0.052871 ns (at least 0), g_lane[2].u_window.u_sram.u_macro/rd_out[50] to
           g_lane[2].u_window.bounds[9]$_DFF_P_/D; 15 of 21150 endpoints miss, by 0.4712 ns in all
   figures: period_ns=0.941 setup_slack_ns=-0.052871 hold_slack_ns=0.007936

The flow's survey of the same database (``make eco-survey``, in
``build/eco/survey_round1/reports``) agrees on the cause:

.. code-block:: text

   setup endpoints under 0 ps at SS, by class: 16
     SRAM launch            16
   hold endpoints under 10 ps at FF, by class: 0
   worst setup slack at SS by class, of the endpoints under 100 ps:
     SRAM launch          -54.9 ps
     match array           33.0 ps
     AXI and control       42.3 ps

Every failing endpoint is a window-bounds register (``bounds[8]``,
``bounds[9]`` and ``bounds[70]``) behind a window SRAM. The worst path, lane 2
into ``bounds[9]``, spends 342.9 ps in the SRAM and 557 ps in an inverter,
three AO32 selects and a carry chain of eight FAx1 cells. The SRAM's clock pin
arrives at 245.7 ps (late), while the capture register's clock arrives at
192.6 ps (early), behind the window clock gate on its own branch of the tree.

The SRAM clock pins at SS, midway between early and late arrival, against the
mean arrival at the registers that capture their reads:

================== ======= ========= ========= ===========
window SRAM        before  registers after     read slack
                   (ps)    (ps)      (ps)      flow, before
================== ======= ========= ========= ===========
lane 0             215.5   209.4     +6.1      -51.6 ps
lane 1             214.4   210.2     +4.2      -39.8 ps
lane 2             230.2   211.0     +19.2     -54.9 ps
lane 3             230.1   213.0     +17.1     -24.8 ps
lane 4             195.9   211.8     -16.0     -50.0 ps
================== ======= ========= ========= ===========

The pT SRAMs keep over 290 ps on their reads. Every write path keeps over
188 ps.

Round 2
=======

The cause is the SRAM's access and its clock. The round
(``flow/eco_timing.tcl``, ``make eco``) works on a copy of round 1 in three
steps, each at the cause first:

1. Clock lever. Each window SRAM's own clock buffer is re-tapped up its branch
   of the tree, as many levels as its reads need to reach +20 ps in the flow,
   while its writes keep +20 ps. The root buffer's net is barred, since a tap
   there loads the whole tree. All moves are chosen on the timing before the
   first one. The two nets of each move are routed again and extracted, and
   the port budgets are read again for the tree's new mean arrival.
2. LVT-to-SLVT swaps on the paths still under +10 ps, the three longest
   stages per path and pass.
3. A BUFx2 at each endpoint under 12 ps of hold at any corner in the flow, with
   the SRAM inputs' 18 ps of repair margin, every other cell locked, and only
   the changed nets routed again.

The lever moved the five window SRAM buffers onto ``clknet_3_2_0_clk``, two
levels up for lanes 0 to 3 and one level for lane 4, whose buffer already sat
one level higher. Lane 4 stayed 37 ps short of its target, so the swaps took
38 cells on the SRAM reads (18 FAx1, 9 AO32x1 and 3 XOR2x2 among them). The
hold step added 252 buffers: 175 in front of scan inputs, 27 at pT SRAM
inputs and the rest at port and pipeline registers.

SRAM clock arrival after the round (flow, SS):

================== ======= ========= ========= ===========
window SRAM        after   registers after     read slack
                   (ps)    (ps)      (ps)      flow, after
================== ======= ========= ========= ===========
lane 0             176.8   209.4     -32.6     +14.2 ps
lane 1             175.7   210.2     -34.6     +27.5 ps
lane 2             184.6   211.0     -26.4     +27.2 ps
lane 3             185.8   213.0     -27.2     +22.6 ps
lane 4             188.1   211.8     -23.7     +19.5 ps
================== ======= ========= ========= ===========

The registers' mean arrival did not move, and the writes kept over 168 ps.

======================================== ============ ============
figure                                   round 1      round 2
======================================== ============ ============
setup WNS, SS, sign-off                  -52.9 ps     +15.2 ps
setup TNS, SS, sign-off                  -471.2 ps    0
failing endpoints, SS, sign-off          15           0
worst SRAM read, SS, sign-off            -52.9 ps     +15.2 ps
setup, TT, sign-off                      +224.6 ps    +266.5 ps
hold, FF, sign-off                       +7.9 ps      +8.0 ps
hold, SS, sign-off                       +20.2 ps     +19.0 ps
hold, TT, sign-off                       +13.6 ps     +15.5 ps
setup WNS, SS, flow                      -54.9 ps     +14.2 ps
setup TNS, SS, flow                      -482.6 ps    0
failing endpoints, SS, flow              16           0
hold, FF, flow                           +10.1 ps     +12.0 ps
hold, SS, flow                           +22.1 ps     +23.8 ps
clock buffers re-tapped                  0            5
cells swapped LVT to SLVT                0            38
cells added (delay buffers)              34           286
slew, capacitance, fanout violations     none         none
router and DRC markers                   0            0
======================================== ============ ============

Sign-off's figures after the round come from ``--only
slack,electrical,clocks`` on ``build/eco/final`` (``build/signoff/model_eco_r2``):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 454 s
   PASS  slack        48 of 48 items passed, 454 s
   PASS  clocks       16 of 16 items passed, 1324 s
   figures: period_ns=0.941 setup_slack_ns=0.015195 hold_slack_ns=0.007996

The worst setup path at SS is still an SRAM read (lane 0 into
``bounds[8]``). Hold at FF is a port register (``cand_data[106]``), 4 ps
below the flow's figure, since the port budgets are counted from a reference
register that sign-off picks afresh. The clock tree's own check
(``check-backend``) reads a skew of 30.7 ps at SS over the 10,121 ``clk``
registers (limit 40 ps) and port registers within 21.4 ps of the mean
(window 30 ps), from 25.9 and 15.7 ps before.

Touched instances against the base (``make check-touched``):

.. code-block:: text

   PASS touched_share: 329 of 65490 base instances touched (286 added, 0 removed, 0 resized,
   38 swapped, 0 moved, 5 reconnected), 0.50 %, limit 4.0 %

The 286 added are round 1's 34 and round 2's 252. The round took about six
minutes on 8 threads, most of it in the two incremental routes, with no router
or DRC marker.

The figures of round 2 above are those of its first build. Round 2 was built
again with the port budgets read on the extracted wires after the lever (run
r15): the same five re-taps and 38 swaps, 340 hold buffers, and +15.2 ps of
setup at SS and +10.7 ps of hold at FF in sign-off, with 417 instances touched
(0.64%). Its whole sign-off and own checks are in run r16.
