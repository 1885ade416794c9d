=================
Integration notes
=================

Kerria-ICU is delivered as one hard block, ``kerria_icu``, with two SRAM
macros per lane inside. These notes give what the chip needs to place, clock,
power and test it. The ports and the register map are in the interface
specification, and the design is described in the specification.

The base revision (1.02 GHz) is signed off; the production revision
(1.0625 GHz) is made from it by timing ECO rounds and is not yet done. The
sign-off status of each revision is kept in the README.

Views
=====

``make`` builds the hand-off views for each revision (1.02 GHz base and
1.0625 GHz ECO):

======= ==========================================================
view    contents
======= ==========================================================
GDS     the block's layout, with the SRAM macros as cell references (the PDK has only their abstract)
LEF     abstract with pins, obstructions and the M9 power pad areas
Liberty timing model per corner (SS for setup, SS and FF for hold)
netlist the final netlist with scan chains stitched
SPEF    extracted parasitics per corner
SDC     constraints per mode (``func`` and ``shift``)
======= ==========================================================

The SRAM Liberty model is typical-only, so SRAM-bound timing in these views is
an estimate.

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
tree. Port budgets are shares of the period and are given in the
specification.

Resets
======

``rst_n`` and ``s_axi_aresetn`` are active low and may be asserted
asynchronously. They are synchronized inside, in both clock domains, so
release needs no external synchronizer. Releasing them within their input
budget makes the first accepted frame and the first AXI handshake fall on an
exact edge. Either reset may be applied alone, with the outcome given in the
interface specification. The tables are not reset and must be loaded by
software after power-up.

Scan
====

The block has full scan with 16 chains between ``scan_in`` and ``scan_out``,
15 on ``clk`` and one on ``s_axi_aclk`` (chain 6, from ``scan_in[6]`` to
``scan_out[6]``). In scan shift both clocks run at
10 ns, and ``scan_en`` and ``test_mode`` are both 1. ``test_mode`` bypasses
the reset synchronizers, so the resets act directly from the pins. The chains
use SDFH flops and therefore invert at every flop. In functional mode
``scan_en`` and ``test_mode`` must be held at 0.

Power
=====

The block's M8/M9 mesh is fed at 16 um bump pads on M9. The IR analysis
assumes a checkerboard of bumps over the block, in which VDD and VSS alternate
from site to site along every row and every column, so that each rail has
bumps along all four edges of the block, with the nearest bumps of one rail
(diagonal neighbours) at most 50 um apart. Both SRAM bands run along the north
and south edges and draw most of the current, so an array that alternates
the rails by whole rows must not be used: in run r06 such a plan left the
south band 28 um from the nearest VSS bump and the VSS drop went to 3.0%.

The analysis takes the sparsest checkerboard that meets this rule: 5 columns
by 6 rows of sites at 32.3 x 37.5 um, from pad centres 8 um inside each edge,
with VDD on the south-west site. Each bump feeds the M9 straps of its own net
that lie under its pad. The exact points are listed in the sign-off
configuration's power table (``signoff/kerria_icu.power.toml``, written by
``make power-sources``). The LEF gives the M9 straps as the supply pins.

On that feed the block meets a static drop of at most 3% per rail from the
pads down to its cells, with 4 mW per SRAM. The chip's own drop above the pads
adds to this, so the chip's IR budget must leave the block its 3%. The figures
of each revision are in the README.
