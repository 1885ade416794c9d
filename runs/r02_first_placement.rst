===============================
r02: first placement at 941 ps
===============================

The 5-lane netlist of r01 went through the floorplan, the power grid and
placement. The outline came from the netlist: 8,739 um2 of cells after the scan
swap plus 7,022 um2 of macros over 0.56 gives a core of 140.94 x 198.99 um
inside a die of 145.26 x 203.36 um. The window SRAMs sit in the north band and
the pT SRAMs in the south band, lanes 0 to 3 in facing pairs around 12 um
channels and lane 4 alone at the east edge.

============================== ============
figure                         value
============================== ============
worst setup slack              +28.8 ps
TNS                            0
utilization after placement    58.0%
SLVT share of cells            1.8%
scan chains                    15 on clk (674 to 675 flops), 1 on s_axi_aclk (115 flops)
trial route                    routable, worst spot 118% of easy capacity
============================== ============

The worst setup path starts at lane 1's window SRAM (240 ps from the clock
with the 10% derate) and runs through the 13-bit carry chain of the window
bounds into the window register. Wire plays a small part. The match-stage path
that synthesis named comes next at +57.7 ps.

Hold misses by up to 39 ps, all on removal checks from ``rst_n`` into the reset
synchronizers on ``s_axi_aclk``, against the 28 ps hold uncertainty between the
clocks. Hold is repaired after the clock tree, so nothing was changed for it
here.

The worst congestion spot is at the mouth of the gap between the lane 1 and
lane 2 pT SRAMs, where the AXI and control cells sit. The channels on the SRAM
pin sides stayed nearly empty, so no placement blockage was added.

Placement is within 5% of 941 ps with margin, so the selection stays split over
SA and SB and the pT SRAM address stays registered at AR.
