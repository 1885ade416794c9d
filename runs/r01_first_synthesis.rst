===================================
r01: first synthesis and lane count
===================================

The whole RTL was synthesized at 941 ps at SS with LVT and SLVT cells, at
``LANES`` = 5 and 4, to set the lane count by the rule in the specification.

===== ========== ====== ============ ========== ===== ====================
LANES std cells  flops  std area um2 macro um2  SLVT  estimated slack ps
===== ========== ====== ============ ========== ===== ====================
5     54,114     10,240 7,997        6,880      5.1%  +0.8
4     45,211     8,981  6,673        5,504      6.4%  +2.6
===== ========== ====== ============ ========== ===== ====================

Five lanes are 4,114 cells from 50,000 and four lanes 4,789, so ``LANES``
stays at 5 and the floorplan is laid out for ten macros. The macro area here
is the Liberty figure (688 um2 each); the floorplan uses the LEF outline
(702 um2).

Synthesis spends its spare time on area, so the estimated slack sits near
zero. The netlist timed with ideal clocks and fan-out wire loads before any
buffering misses by 48 ps. The latest path at 5 lanes runs from a lane's
window register (``slope_shift``) through the phi shifter and the four-operand
bend sum to the match cell's first-stage register. It has about 160 loads per
window bit down the lane column, so it is the path to watch after placement.

The equivalence checker proved both netlists equal to the RTL (42 s and 26 s).
