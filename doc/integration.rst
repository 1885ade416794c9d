=================
Integration notes
=================

Kerria-ICU is delivered as one hard block, ``kerria_icu``, with two SRAM
macros per lane inside. These notes give what the chip needs to place, clock,
power and test it. The ports and the register map are in the interface
specification, and the design is described in the specification.

The block comes in four revisions with one floorplan. The base revision runs
at 1.02 GHz (0.980 ns) and goes on the first engineering run. The production
revision runs at 1.0625 GHz (0.941 ns). Both are made from the routed
netlist-freeze database by timing ECO rounds, each on a copy of its own. The contested-flag revision also runs at
0.941 ns and is made from the routed production database by a functional ECO
that sets bit 27 of each combined candidate. The speed grade runs at
1.125 GHz (0.889 ns) for systems with a shorter Level-1 latency allotment. It
is the contested-flag revision with threshold swaps from timing ECO rounds,
so its function, ports and bit 27 are the contested-flag revision's. A frame
still takes 10 cycles, 8.89 ns instead of 9.41 ns. The floorplan, pins,
macros and power grid of all four are those of the netlist-freeze database.
Every revision ends with the reset mend, a functional ECO on its routed
database that samples each reset pin once, on ``s_axi_aclk`` (run r24), so
the resets behave as the interface specification gives them in all four. The
sign-off status of each is kept in the README, and the touched instances of
each ECO in runs/.

The sorter sees bit 27 (``contested``) of each combined candidate as follows:

======================= ================================================================
revision                bit 27 of ``out_data[32j+31:32j]``
======================= ================================================================
base, production        always 0 (reserved)
contested-flag, speed   1 in a matched word whose segment another lane also wanted in
grade                   the same round of arbitration, as the interface specification
                        defines it, and 0 otherwise
======================= ================================================================

Bits 30 to 28 stay reserved and 0 in every revision. Latency in cycles,
throughput, the other bits, the counters and the register map are the same in
all four.

Views
=====

``make views`` builds the base revision's views (its stepping's, in
``build/base/final``) in ``build/views``, ``make
eco-views`` the production revision's in ``build/eco/views``, ``make
contested-views`` the contested-flag revision's in ``build/contested/views``
and ``make fast-views`` the speed grade's in ``build/fast/views``.
Each folder holds the same set, and every view belongs to the revision of its
folder only:

========================== =================================================================================================================================
view                       contents
========================== =================================================================================================================================
``kerria_icu.gds``         the block's layout, with the SRAM macros as cell references (the PDK has only their abstract)
``kerria_icu.lef``         abstract with pins, obstructions and the M9 supply straps as pins
``kerria_icu_CORNER.lib``  timing model for SS, TT and FF, each written in a session of its own from the functional constraints without ``set_driving_cell``
``kerria_icu.v``           the final netlist with the 16 scan chains stitched
``kerria_icu_CORNER.spef`` extracted parasitics for SS, TT and FF
``kerria_icu_MODE.sdc``    constraints for ``func`` and ``shift``, at the revision's period
``kerria_icu_sram_model``  the SRAM corner model (``.sdc``), read after a mode's constraints with ``SIGNOFF_CORNER`` set to ``SS``, ``TT`` or ``FF``
========================== =================================================================================================================================

The SRAM Liberty model is typical-only. The block's sign-off scales its arcs
and check values per corner with the SRAM corner model of the specification,
and a chip's flat timing must read the same model after the block's
constraints, once per corner: without it the SRAM's access at SS is 240 ps
where the block was closed against 343 ps. SRAM-bound timing stays an
estimate until a characterized view exists. The base revision's database is
the netlist-freeze database after two ECO rounds under the model (run r20):
the clock buffers of the five window SRAMs re-tapped higher up the tree, 6
cells swapped from LVT to their SLVT twins and 902 delay buffers, with the
wires of the nets that these changed. Its pins, outline and supply mesh are
those of the netlist-freeze database, and its LEF differs only in routing
obstructions. Its Liberty models and SDC are written at 0.980 ns. The
production revision's database is the netlist-freeze
database with the 34 delay buffers of ECO round 1 (run r09) and, since
release 1.3, ECO round 2 under the SRAM corner model (run r14): the clock buffers of the five window SRAMs re-tapped
higher up the tree, 38 cells swapped from LVT to their SLVT twins and 340 more
delay buffers, with the wires of the nets that these changed. Its pins,
outline and supply mesh are also those of the netlist-freeze database, and
its LEF differs only in routing obstructions. Its Liberty models and SDC are
written at 0.941 ns. The
contested-flag revision's database is the production database with 38 gates
and 10 flip-flops added and 5 tie cells removed (runs r10 and r15). Its LEF
differs from production's only in routing obstructions, and its Liberty
models and SDC are written at 0.941 ns. Its netlist and scan chain list must
be used with it, since the new flip-flops sit in the chains. The speed grade's
database is the contested-flag database after three ECO rounds under the
model (run r15): the window SRAMs' clock buffers in SLVT, those of lanes 3
and 4 on the root net of the tree, 353 cells swapped from LVT to SLVT and 341
delay buffers added in front of register inputs, with the wires of the nets
that they changed. A twin has the outline and pins of the cell that it
replaces. The pins and outline of its LEF and its scan chains are the
contested-flag revision's, and its netlist differs in cell names, the
buffers and the two clock nets. Its Liberty models and SDC are written at
0.889 ns.

The reset mend then removes the two ``clk`` synchronizers from each of these
databases, with the tie cells, inverters and hold buffers that fed only them
(25 cells), and rewires 10 nets. Every other cell and net stays as it was, so
each LEF differs from its revision's before the mend only in routing
obstructions, and the pins, outline, scan chains and supply mesh are
unchanged. The netlists, GDS and timing views of release 1.4 and earlier
lack the mend and must not be mixed with the mended ones. Under the SRAM
corner model the netlist-freeze database misses setup at SS by 13.9 ps at
0.980 ns (seven window-SRAM reads, run r14), which the new stepping closes.
The README keeps the status of each revision.

Pins
====

Pins are placed by edge to follow the data flow. The segment bus is on the
west edge (774 pins) and should abut the link layer. The outer candidates are
on the north edge, the sorter output on the east edge, and AXI4-Lite, scan,
resets and both clocks on the south edge, with the clocks near the middle.
Signals use M2 to M7 only. M8 and M9 carry the block's power mesh, so the
block offers the chip no signal tracks on those layers.

Clocking
========

``s_axi_aclk`` must come from the same source as ``clk`` at half its rate,
with rising edges aligned, because the crossings between the two domains are
timed single-cycle paths. The chip must keep the two clock pins within 20 ps of
each other, which the block's constraints already add to the uncertainty
between the clocks. The block balances its ``s_axi_aclk`` tree to its ``clk``
tree. Port budgets are shares of the period, counted from the mean clock
arrival at the port registers, so they scale with the revision:

============================== ===================== =============== =========================== ===========
ports                          share                 base (0.980 ns) production, contested-flag  speed grade
                                                                     (0.941 ns)                  (0.889 ns)
============================== ===================== =============== =========================== ===========
``seg_*`` inputs               40%                   392 ps          376 ps                      356 ps
``cand_*`` inputs              50%                   490 ps          471 ps                      444 ps
``out_*`` outputs              45%                   441 ps          424 ps                      400 ps
``s_axi_*`` inputs and outputs 50% of ``s_axi_aclk`` 980 ps          941 ps                      889 ps
other ports in ``func``        50%                   490 ps          471 ps                      444 ps
all ports in ``shift``         40% of 10 ns          4 ns            4 ns                        4 ns
============================== ===================== =============== =========================== ===========

At the speed grade ``s_axi_aclk`` runs at 1.778 ns (562.5 MHz), still half
the ``clk`` rate with rising edges aligned. The chip's logic around the block
has less time at this grade: every input must arrive, and every output is
taken, within the budgets of the last column.

Each port is driven by ``BUFx4_ASAP7_75t_L`` and loads 4 fF in the analysis,
and the minimum external delay is zero.

Resets
======

``rst_n`` and ``s_axi_aresetn`` are active low and may fall or rise at any
moment. Each is synchronized inside, once, on ``s_axi_aclk``, so neither edge
needs an external synchronizer. A low pulse acts in both clock domains if an
``s_axi_aclk`` edge samples it and in neither otherwise. Each pin must stay
low for longer than three ``s_axi_aclk`` periods plus the synchronizer's setup
and hold time, so that three ``s_axi_aclk`` edges sample it low, because the
block's AXI logic acts at the third edge after the fall. Changing a reset
within its input budget makes the edges at which it acts, the first accepted
frame and the first AXI handshake exact. Either reset may be applied alone,
with the outcome given in the interface specification. The tables are not
reset and must be loaded by software after power-up.

Scan
====

The block has full scan with 16 chains between ``scan_in`` and ``scan_out``,
15 on ``clk`` and one on ``s_axi_aclk`` (chain 6, from ``scan_in[6]`` to
``scan_out[6]``). The ``clk`` chains hold 674 or 675 flops in base and
production, and 675 or 676 in the contested-flag revision, whose ten new
flops joined the shortest chains. The speed grade keeps the contested-flag
revision's chains. Each revision's chain order is in the scan chain list
beside its netlist. In scan shift both clocks run at
10 ns, and ``scan_en`` and ``test_mode`` are both 1. ``test_mode`` bypasses
the reset synchronizers, so the resets act directly from the pins. The chains
use SDFH flops and therefore invert at every flop. In functional mode
``scan_en`` and ``test_mode`` must be held at 0.

Power
=====

The block's M8/M9 mesh is fed at 16 um bump pads above M9. Each pad joins
only the M9 strap of its own net under its centre (one strap, since a net's
straps repeat every 10.8 um and the rails alternate 5.4 um apart). The IR
analysis takes a checkerboard of bumps over the block, in which VDD and VSS
alternate from site to site along every row and every column, so that each
rail has bumps along all four edges. Both SRAM bands run along the north and
south edges and draw most of the current, so an array that alternates the
rails by whole rows must not be used: in run r06 such a plan left the south
band 28 um from the nearest VSS bump and the VSS drop went to 3.0%.

The chip must place bumps at the sites below, in the block's coordinates
(um, origin at the die's lower left corner). They form 5 columns by 6 rows of
sites at 32.3 x 37.5 um, with VDD on the south-west site, each pad moved onto
the nearest strap of its net that keeps it inside the die. The nearest bumps
of a rail stand at most 49.54 um apart, and pads at least 11 um apart.

====== ==================== ====================
y      VDD pads at x        VSS pads at x
====== ==================== ====================
8.00   10.26, 75.06, 129.06 37.26, 102.06
45.47  42.66, 107.46        15.66, 69.66, 134.46
82.95  10.26, 75.06, 129.06 37.26, 102.06
120.42 42.66, 107.46        15.66, 69.66, 134.46
157.89 10.26, 75.06, 129.06 37.26, 102.06
195.36 42.66, 107.46        15.66, 69.66, 134.46
====== ==================== ====================

The exact feed points of the analysis, three along the strap under each pad,
are listed in the sign-off configuration's power table
(``signoff/kerria_icu.power.toml``, written by ``make power-sources``).
Further bumps of a rail beside these can only lower the drop. An array that
meets the same 50 um rule at other sites is not covered by the analysis. The
LEF gives the M9 straps as the supply pins.

On that feed the block meets a static drop of at most 3% per rail from the
pads down to its cells, with 4 mW per SRAM. The chip's own drop above the pads
adds to this, so the chip's IR budget must leave the block its 3%. The figures
of each revision are in the README. The speed grade draws the most, 129.7 mW
on the workload at 0.889 ns against 124.7 mW for the contested-flag revision
at 0.941 ns, and its drop is 2.64% on VDD and 2.66% on VSS (run r12), which
leaves 0.34 points of the block's 3%. Both figures rest on the 4 mW per
SRAM.
