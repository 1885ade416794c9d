========================
Kerria-ICU specification
========================

Kerria-ICU is the inner/outer station coincidence unit of the endcap muon
trigger ASIC. It takes one sector frame per clock cycle from the link layer,
matches the frame's inner-station segments against its outer-station
candidates, and passes six combined candidates to the muon sorter. The 24
endcap sectors share the unit, so 24 frames fit in one 25 ns bunch crossing.
Slow-control software loads the unit's lookup tables and reads its counters
over an AXI4-Lite slave.

The block is one flat level, ``kerria_icu``, in ASAP7. The base revision is
signed off at 1.02 GHz (0.980 ns). The production revision at 1.0625 GHz
(0.941 ns) is made from the routed netlist-freeze database by timing ECO
rounds, so the RTL and all implementation steps aim at 0.941 ns from the first
run. The base revision is a stepping of the same database, made by one timing
ECO round at 0.980 ns.

The number of candidate lanes is the parameter ``LANES`` (4 to 6, default 5).
Lane *i* serves outer candidate *i* for *i* < ``LANES``. Each lane owns two
256x64 SRAM macros (``fakeram_256x64``), one for its window table and one for
its pT table, so all lanes read in the same cycle. Candidates beyond the lane
count pass through unmatched.

The ports, the registers and the cases in which requests meet are specified in
"Kerria-ICU interface". This document covers the
function, the pipeline and the physical plan.

Function
========

For each frame we do the following in each lane:

1. Read the search window of the lane's candidate from the window table, at
   the candidate's region-of-interest index.
2. Test all 24 segments against the window, on position and on bend angle
   relative to the direction that the window predicts from the position.
3. Pick the best and second-best matching segment.

Across lanes we then settle segments that more than one lane wants, and read
each matched candidate's pT code and quality from the lane's pT table. The
pairwise position and angle matching, the quality-ordered choice of the best
extrapolations and the lookup-based pT assignment follow the sector processor
in "Simulation of the CSC Track Finder" (CSC Sector Processor Review, July
1999), sections "Extrapolation Unit in Detail", "Track Assembler Units" and
"Pt Assignment Unit". Keeping the two best matches per reference follows
"Status of the CSC Track-Finder", section "Sector Processor Logic".

Window lookup
-------------

Lane *i* reads its window SRAM at word address ``roi`` of candidate *i*. The
window word gives the position window (centre and half-width in phi and eta),
the bend expected at the window centre, the allowed bend difference, the slope
that turns a phi offset into a bend correction, and the eta-row class used
later for pT. A window with ``enable`` = 0 never matches.

Match
-----

Segment *s* is tested against lane *i*'s window *w* with exact integer
arithmetic. No intermediate value wraps around, so the RTL must carry enough
bits (13 signed bits for ``dphi``, 8 for ``deta`` and 14 for ``pred`` and
``dbend``), or prove that a narrower result cannot change ``match``.

.. code-block:: text

   dphi  = s.phi - w.phi_center                        range -4095..4095
   deta  = s.eta - w.eta_center                        range -127..127
   pos   = |dphi| <= w.phi_half  and  |deta| <= w.eta_half
   pred  = w.bend_center + (dphi >>> w.slope_shift)    arithmetic shift, floor(dphi / 2^shift)
   dbend = s.bend - pred
   ang   = |dbend| <= w.bend_limit
   match = lane_valid(i) and s.valid and w.enable and pos and ang

   score      = (|dphi| >> 3) + |deta| + |dbend|       used only when match
   eta_bucket = min(3, |deta| >> 3)
   phi_bucket = min(15, |dphi| >> 4)
   pt_entry   = row_class*64 + eta_bucket*16 + phi_bucket

``lane_valid(i)`` is 1 when the frame was accepted (``seg_valid`` sampled high
outside load mode) and candidate *i* has its valid bit set. When ``match`` is
1, ``|dphi|`` is at most 255, ``|deta|`` at most 63 and ``|dbend|`` at most
127, so the score is at most 31 + 63 + 127 = 221 and fits in 8 bits. Note that
the shift rounds toward minus infinity, so a phi offset of -37 with a shift of
3 gives -5, not -4.

Worked example
~~~~~~~~~~~~~~

We follow one segment against one window. Candidate 0 has ``roi`` = 42,
``pt_class`` = 1 and ``charge`` = 1 (word ``0x8000052A``). Lane 0 reads window
word 42, which holds the following values.

============================== ======================= =======================================
field                          value                   note
============================== ======================= =======================================
phi_center, phi_half           1000, 80
eta_center, eta_half           40, 24
bend_center, bend_limit        -10, 20                 bend_center stored as ``0xF6``
slope_shift, row_class, enable 3, 2, 1
64-bit word                    ``0x005329EC_C28503E8`` AXI halves at ``0x4154`` and ``0x4150``
============================== ======================= =======================================

Segment 7 carries phi = 963, eta = 58, bend = -3 (``0xFD``) and quality 9,
so its word is ``0xCFEBA3C3``. The arithmetic gives:

====================== ================================= =======
quantity               computation                       result
====================== ================================= =======
dphi, deta             963 - 1000, 58 - 40               -37, 18
pos                    37 <= 80 and 18 <= 24             1
pred                   -10 + floor(-37 / 8)              -15
dbend, ang             -3 - (-15), 12 <= 20              12, 1
score                  (37 >> 3) + 18 + 12               34
eta_bucket, phi_bucket min(3, 18 >> 3), min(15, 37 >> 4) 2, 2
pt_entry               2*64 + 2*16 + 2                   162
====================== ================================= =======

If segment 7 is lane 0's best match and no other lane takes it, lane 0 reads
pT entry 162, which is word 81, half 0 (AXI address ``0x8288``). With that
entry set to ``0xFF4FAC23``, byte 1 (pT class 1) is ``0xAC``, so ``pt_code`` =
12 and ``quality`` = 5. The combined candidate is ``0x843EB12A``: valid,
matched, segment index 7, charge 1, quality 5, pT code 12, pT class 1 and
roi 42.

Per-lane selection
------------------

Each lane picks the best and second-best of the 24 segments. Only matched
segments are eligible. A higher segment quality wins, then a lower score, then
a lower segment index. ``best.valid`` is 0 when no segment matches, and
``second.valid`` is 0 when fewer than two match. Each result carries the
segment index (5 bits), the score (8), the segment quality (4) and the pT
bucket bits (6). This is the quality-ordered selection of the LINK units in
"Simulation of the CSC Track Finder", section "Track Assembler Units".

Shared-segment rule
-------------------

Lane *i* serves candidate *i*, and candidates arrive in descending pT, so a
lower lane index means a higher pT. When two lanes want one segment, the lower
score wins and a tie goes to the lower lane. A losing lane falls back to its
second-best segment if no lane claims it as its best. This is the cancellation
of tracks that share a segment in "Simulation of the CSC Track Finder",
section "Final Selection Unit (FSU)", reduced to two rounds. The rule is
exactly:

.. code-block:: text

   claim(i) = lane_valid(i) and best(i).valid
   win1(i)  = claim(i) and, for every j != i with claim(j) and best(j).idx == best(i).idx,
                best(i).score < best(j).score  or  (equal score and i < j)
   lose1(i) = claim(i) and not win1(i)
   fb(i)    = lose1(i) and second(i).valid and
                no lane j with claim(j) and best(j).idx == second(i).idx
   win2(i)  = fb(i) and, for every j != i with fb(j) and second(j).idx == second(i).idx,
                second(i).score < second(j).score  or  (equal score and i < j)

A lane with ``win1`` is matched with its best segment (``second_used`` = 0), a
lane with ``win2`` is matched with its second-best (``second_used`` = 1), and
any other lane reports no coincidence.

The conflict counter counts lanes, per frame. Each frame adds the number of
lanes with ``lose1``. A lane that then also loses the second round is not
counted again, and a second-round collision between two lanes adds nothing.

As an example, take four valid lanes.

==== =================== ===================== =================================================================
lane best (index, score) second (index, score) result
==== =================== ===================== =================================================================
0    3, 9                11, 14                loses segment 3 to lane 1, falls back to 11 (``second_used`` = 1)
1    3, 5                8, 6                  matched with 3
2    8, 4                none                  matched with 8
3    8, 4                12, 20                loses 8 to lane 2 on the tie, 12 is free, matched with 12
==== =================== ===================== =================================================================

Lanes 0 and 3 lose their first claim, so ``CONFLICT_COUNT`` rises by 2. If
lane 0's second-best had been segment 8, the fallback would be refused because
lane 2 claims 8 as its best, and lane 0 would report no coincidence.

pT assignment
-------------

A matched lane reads its pT table at entry ``pt_entry`` of the chosen segment
(9 bits, 512 entries). Entry *e* is half ``e & 1`` of word ``e >> 1``. The entry
holds a 5-bit pT code and a 3-bit quality for each of the four pT classes, and
the candidate's own ``pt_class`` selects one of them, as in the two-station
lookup of "Simulation of the CSC Track Finder", section "Pt Assignment Unit".
An unmatched lane gives pT code and quality 0.

Candidates beyond the lane count
--------------------------------

Candidates *j* >= ``LANES`` have no lane. A valid one passes through with
``valid``, ``beyond_lane``, ``roi``, ``pt_class`` and ``charge`` set and all
other fields 0, so the sorter can still rank it by its input pT class. Each
accepted frame adds the number of valid candidates *j* >= ``LANES`` to
``BEYOND_COUNT``.

Data formats
============

Words are packed from bit 0 upward, so segment *k* is ``seg_data[32k+31:32k]``
and candidate *j* is ``cand_data[32j+31:32j]``. The combined candidate is
specified with the output port in the interface specification.

.. table:: Segment (32 bits)

   ======= ======= ===============================
   field   bits    meaning
   ======= ======= ===============================
   phi     [11:0]  sector-relative phi, unsigned
   eta     [18:12] unsigned
   bend    [26:19] bending angle, two's complement
   quality [30:27] unsigned, higher is better
   valid   [31]
   ======= ======= ===============================

.. table:: Outer candidate (32 bits)

   ========= ======= ==================================================
   field     bits    meaning
   ========= ======= ==================================================
   roi       [7:0]   region-of-interest index, the window table address
   pt_class  [9:8]   input pT class
   charge    [10]
   (ignored) [30:11] not used
   valid     [31]
   ========= ======= ==================================================

.. table:: Window entry (64-bit SRAM word, address = roi)

   =========== ======= ======================================================
   field       bits    meaning
   =========== ======= ======================================================
   phi_center  [11:0]  unsigned
   phi_half    [19:12] phi half-width, unsigned
   eta_center  [26:20] unsigned
   eta_half    [32:27] eta half-width, unsigned (crosses the two AXI halves)
   bend_center [40:33] bend at the window centre, two's complement
   bend_limit  [47:41] allowed ``|dbend|``, unsigned
   slope_shift [50:48] right shift applied to ``dphi`` for the predicted bend
   row_class   [53:51] eta-row class for the pT entry
   enable      [54]    0 disables the window
   reserved    [63:55] stored as written, unused
   =========== ======= ======================================================

.. table:: pT entry (32 bits, two per SRAM word)

   =================== =========== ==========
   field               bits        meaning
   =================== =========== ==========
   pt_code for class c [8c+4:8c]   c = 0 to 3
   quality for class c [8c+7:8c+5] c = 0 to 3
   =================== =========== ==========

Entry *e* (0 to 511) is stored in word ``e >> 1`` of the pT SRAM, in bits
[31:0] when ``e`` is even and bits [63:32] when it is odd.

Pipeline
========

Edges are the rising ``clk`` edges counted from the cycle in which the frame
is at the input pins (cycle 0, before edge 1).

==== ===== =================================================================================================================
edge stage work
==== ===== =================================================================================================================
1    IN    port registers for ``seg_valid``, ``seg_sector``, ``seg_data`` (west) and ``cand_data`` (north)
2    WRD   each lane's window SRAM samples its candidate's ``roi``, segments move one register toward the array
3    WIN   window word registered beside its SRAM, window bounds precomputed, segments registered at the middle of the array
4    MA    position differences, window tests, predicted bend
5    MB    angle difference and test, match bit, score, pT buckets
6    SA    top-2 merges from 24 segments to 3 pairs per lane
7    SB    one pair per lane
8    AR    arbitration and fallback, pT entry number registered
9    PRD   each lane's pT SRAM samples the entry's word address
10   OUT   half and class select, output format, output registers
==== ===== =================================================================================================================

A frame at the inputs in cycle 0 is at ``out_valid``, ``out_sector`` and
``out_data`` in cycle 10, so the latency is exactly 10 cycles, the bound set
by the Level-1 latency allotment. The unit takes one frame per cycle and never
stalls. No stage is spare. The only change allowed is in the SA/SB split. Selection may borrow the AR edge if the arbitration logic drives the pT SRAM
address directly, and the latency stays 10 either way. That choice is made at
0.941 ns before RTL freeze.

Each lane's match and selection registers are clock-gated by the lane's valid
bit, so a lane without a candidate still holds an older frame's match bits
(or unknown values after reset). We therefore carry a valid bit per lane in
ungated flops with reset from MA to OUT, and qualify every claim, fallback,
count and output field with it (design review R1).

Table loading and load mode
===========================

Tables are written only in load mode, which software enters by writing
``CTRL.LOAD`` = 1. From then on each frame that arrives is dropped, with no
output and ``DROP_COUNT`` + 1, while frames already inside finish normally.
``STATUS.LOAD_READY`` rises once ``LOAD`` is 1 and no frame is left in any
stage from IN to OUT. While it is 1 the datapath hands all SRAM ports to the
table loader, so the loader never competes with frames.

The macro has no write mask, so every 32-bit table write is a read-modify-write
in the core domain. The loader reads the 64-bit word from lane 0's copy, merges
the written bytes into the addressed half, and writes the whole word to every
lane's copy of that table in the same core cycle. A read returns the addressed
half of the copy selected by ``CTRL.READ_LANE``, so software can check each
macro. Table accesses are served one at a time, so a read never meets a commit
on the single macro port (design review R4 and R5). Writing ``LOAD`` = 0
leaves load mode. The usual sequence is:

1. Write ``CTRL.LOAD`` = 1 and poll ``STATUS`` until ``LOAD_READY`` = 1.
2. Write the window words and pT entries that will be used.
3. Read them back through each value of ``READ_LANE`` below ``LANES``.
4. Write ``CTRL.LOAD`` = 0.

Table contents are not reset and are unknown after power-up, so software must
write all words that frames can address before it leaves load mode.

Clocks and resets
=================

``s_axi_aclk`` runs at half the ``clk`` rate from the same source, with rising
edges aligned at the pins. The crossings between the two domains are therefore
timed single-cycle paths and need no synchronizer. Each AXI access is carried
to the core domain as a command by a request/acknowledge toggle pair, executed
there, and answered with its data back the same way. The ``s_axi_aclk`` tree is
balanced to the ``clk`` tree's insertion delay. Chip integration must keep the
two clock pins within 20 ps of each other, and the constraints add 20 ps to
the setup and hold uncertainty between ``clk`` and ``s_axi_aclk`` in both
directions.

Both resets are active low and may fall or rise at any moment. Each pin is
sampled by one two-flop synchronizer on ``s_axi_aclk``, without an
asynchronous clear, so that every flop behind it sees the reset change at the
same edge. The ``clk`` domain takes the same outputs over timed paths:

================= ================== ================== =================================================================
reset pin         ``s_axi_aclk``     ``clk``            used by
================= ================== ================== =================================================================
``rst_n``         ``axi_core_reset`` ``core_reset``     datapath, registers, AXI slave (readies, SLVERR answers), both ends of the toggle pairs
``s_axi_aresetn`` ``axi_reset``      ``core_axi_reset`` AXI slave, both ends of the toggle pairs
================= ================== ================== =================================================================

A synchronizer output rises at the second ``s_axi_aclk`` edge that samples
its pin low. The ``clk`` logic acts at the next ``clk`` edge, which lies
between two ``s_axi_aclk`` edges, and the AXI logic one ``clk`` cycle later at
the next ``s_axi_aclk`` edge. No ``s_axi_aclk`` edge lies between the two, so
the AXI side never takes the core's reset of the acknowledge toggle for an
answer. Both ends of every toggle pair are held at 0 while either reset is
active, so a reset of one domain alone can neither replay nor invent a
command (design review R2). Release works the same way, the ``clk`` logic
first. A low pulse acts in both domains if an ``s_axi_aclk`` edge samples it,
and in neither otherwise. Each pin must be sampled low at three
``s_axi_aclk`` edges at least, because the AXI logic acts at the third edge
after the fall. Holding it low for longer than three ``s_axi_aclk`` periods
plus the synchronizer's setup and hold time is enough. After a pulse that
fewer edges sample, the registered readies, and a response already presented,
can still be high at the first edges after the rise.

``test_mode`` = 1 bypasses the synchronizers (the output follows the pin).
Logic behind them uses synchronous reset, because ASAP7 scan flops have none,
and only control state is reset: valid bits, counters, state machines and AXI
handshakes. What each reset alone does at the ports is specified in the
interface specification.

Modes and scan
==============

There are two modes, ``func`` and ``shift``. In ``shift`` both clocks run at
10 ns (100 MHz) with ``scan_en`` and ``test_mode`` high.

We use full scan with SDFH flops, which have only a QN output, so each chain
inverts at every flop. Scan flops are swapped in after the floorplan and
stitched by location after global placement into 16 chains, 15 on ``clk`` and
one on ``s_axi_aclk``, between ``scan_in`` and ``scan_out``. In the RTL
``scan_in`` is unconnected and ``scan_out`` is tied low. At 5 lanes the
``clk`` chains hold about 720 flops each. The two reset synchronizers (four
flops) stay unscanned.

The clock gates are ICGx1 cells with SE on ``scan_en``, so gated flops
shift. Each lane's match and selection registers are gated by the previous
stage's lane valid bit, and the AXI slave's address and data holding registers
by the accepting handshake. The per-lane valid bits are never gated.

Floorplan
=========

The outline is a rectangle whose height is 1.4 times its width, fixed at RTL
freeze and never grown. Its area is the netlist cell area after the scan swap
plus the macro area, divided by the starting utilization of 56%.

The layout follows the data flow. Lanes are columns from west to east and
segments are rows from north to south, so segment bits run east on the
horizontal layers and window words run south on the vertical layers.

- North band: the window SRAMs, one above each lane column.
- Middle band: the match array. Each lane's selection tree runs down its
  column to the arbiter strip above the south band.
- South band: the pT SRAMs, one below each lane column.
- East side: the output registers next to the pT band.

The macro pins are M4 shapes on one long edge, so macros are placed upright in
R0 or MY only. Neighbouring macros face each other pin side to pin side (MY
beside R0) around one shared channel of 12 um. With an odd lane count the last
macro faces its own 8 um channel. The floorplan script derives this
arrangement from ``LANES``, places both bands the same way, and checks that
the band fits the outline. Each channel leaves room for about five hold buffers
per SRAM input.

.. table:: Pins

   ===== ======================================================================= ==== =========================================================================
   edge  ports                                                                   pins placement
   ===== ======================================================================= ==== =========================================================================
   west  ``seg_valid``, ``seg_sector``, ``seg_data``                             774  segment *k* enters at the height of its row
   north ``cand_data``                                                           192  candidate *j* above lane *j*, those beyond ``LANES`` at the east end
   east  ``out_valid``, ``out_sector``, ``out_data``                             198  beside the pT band and the output registers
   south ``s_axi_*``, ``clk``, ``s_axi_aclk``, resets, ``scan_*``, ``test_mode`` 152  clocks near the middle
   ===== ======================================================================= ==== =========================================================================

The power grid uses M1 and M2 rails, M5/M6 straps that are dense over both SRAM
bands and lighter over the array, and an M8/M9 mesh that carries power only.
The macros are tied in from M5. Signals route on M2 to M7. The supply enters at
16 um bump pads above M9, laid as a checkerboard: the rails alternate from site
to site along every row and every column, so each rail has bumps along all
four edges, and the nearest bumps of one rail (diagonal neighbours) stand at
most 50 um apart. Each pad joins only the M9 strap of its own net under its
centre. The analysis takes the sparsest such array that spans the die, 5 x 6
sites at 32.3 x 37.5 um with 15 bumps a rail, each pad moved onto the nearest
strap of its net that keeps it inside the die, which leaves the nearest bumps
of a rail at most 49.54 um apart. The chip must place bumps at these sites.
Further bumps of a rail beside them can only lower the drop, but an array
that meets the 50 um rule at other sites is not covered by the analysis. Both
SRAM bands lie along the north and south edges, which is why neither rail may
leave an edge without bumps (run r06). For IR analysis each SRAM draws
4 mW (read in each cycle), and the static drop must stay at or below 3% of the
supply on each rail. At 5 lanes the ten SRAMs give
about 1.6 W/mm2 over the core and 3.5 W/mm2 in each SRAM band, so the dense
straps over the bands are needed (design review R8).

Timing
======

Setup is signed off at SS, 0.63 V, 100 C, and hold at SS and FF, with 30 ps
setup and 8 ps hold uncertainty (50 ps and 28 ps between the two clocks, with
the pin skew allowance) and 5% OCV. The SRAM has a typical Liberty view only,
so its arcs and check values follow the SRAM corner model below, which scales
them at each corner as the kit's cells on its paths scale. SLVT cells
are at most 35% of all cells, in both revisions. LVT is unrestricted.

One set of constraints serves both revisions, with the period as a variable
and the port budgets as shares of it. The budgets are external delays measured
from the mean clock arrival at the port registers, with a minimum external
delay of zero. Each port is driven by ``BUFx4_ASAP7_75t_L`` and loads 4 fF.

.. table:: Port budgets

   ============================== ===================== =============== ==============
   ports                          share                 base (0.980 ns) ECO (0.941 ns)
   ============================== ===================== =============== ==============
   ``seg_*`` inputs               40%                   392 ps          376 ps
   ``cand_*`` inputs              50%                   490 ps          471 ps
   ``out_*`` outputs              45%                   441 ps          424 ps
   ``s_axi_*`` inputs and outputs 50% of ``s_axi_aclk`` 980 ps          941 ps
   other ports in ``func``        50%                   490 ps          471 ps
   all ports in ``shift``         40% of 10 ns          4 ns            4 ns
   ============================== ===================== =============== ==============

Each frame port has a register right behind it, with only buffering between.
The AXI inputs feed the handshake logic directly, and the 50% input budget of
the slow clock leaves about 900 ps for that logic. The AXI outputs are
registered.

The selection stage sets the clock. Our early estimate puts SA at about
955 ps at SS with uncertainty, OCV and scan, which meets 0.980 ns but not
0.941 ns. If the SA/SB split cannot close at 0.941 ns, selection takes the AR
edge and arbitration drives the pT SRAM address directly, which we estimate at
about 730 ps including hold buffers. The SRAM-bound stages at SS follow the
SRAM corner model (access 218 ps and input setup 50 ps in the typical view,
both scaled by 1.573 at SS, to about 343 ps and 79 ps):

.. table:: SRAM-bound stages at 0.941 ns, at SS under the SRAM corner model

   ==== ============================================================ =======================
   edge path                                                         left for logic and wire
   ==== ============================================================ =======================
   2    IN register to window SRAM address (setup 79 ps)             about 775 ps
   3    window SRAM output (343 ps) to WIN register                  about 535 ps
   9    AR register to pT SRAM address (setup 79 ps)                 about 775 ps
   10   pT SRAM output (343 ps) through half and class select to OUT about 535 ps
   ==== ============================================================ =======================

The figures count the clock as ideal. An SRAM clocked later than the registers
that capture its output takes that time from edges 3 and 10 and gives it to
edges 2 and 9.

SRAM corner model
-----------------

The SRAM macro (``fakeram_256x64``) has a typical Liberty view only, while
sign-off times SS, TT and FF. Until a characterized slow and fast view exists,
the constraints scale its arcs and check values at each corner as the kit's
standard cells on the SRAM's own read and write paths scale.

Method (``flow/sram_model.py``, ``make sram-model``):

1. Paths: the worst path to every endpoint that an SRAM clock pin launches
   (read paths) and to every SRAM input pin (write paths), in the production
   database of release 1.2, timed at TT, SS and FF on its extracted wires with
   the kit's Liberty of each corner.
2. Stages: the cells on each path with their arcs. The SRAM's own arc is not a
   stage. A path counts only where its worst path runs through the same pins
   at all three corners (the worst edge may differ). Read paths with no cell
   between the SRAM and the register are left out, as are read paths whose
   worst path changes pins between corners.
3. Factors: for the read paths and for the write paths, the sum of the cell
   delays at SS over their sum at TT, and likewise for FF. Each stage's delay
   is the timer's, at that corner's own input slew and load, so slews that grow
   along a path at SS count in full. The SS factor is the larger of the two
   sets' and the FF factor the smaller.
4. Derates: at each corner, the factor times 1.05 for the late side and 0.95
   for the early side (the cells' 5% OCV), bounded so that no corner is easier
   than the 10% a typical-only view carries: cell delay late at least 1.10 and
   early at most 0.90, and both check values at least 1.10. The timer scales
   setup check values by the late check derate and hold check values by the
   early one (``set_timing_derate -cell_check``), so a hold check derate of 1.10
   or more never eases hold. The early delay derate stays at 0.90 or below at
   every corner, so no corner's factor eases hold either.
5. Sign-off times one corner a session and names it (``SIGNOFF_CORNER``), and
   the model stops on any other name. The layout flow times every corner in
   one session and names its own row (``flow``). It takes the SS corner's late
   side, which binds setup, with the FF corner's early side, which binds hold,
   for delays and check values alike. Its SRAM delays are then never easier
   than at either corner alone. Its hold check value at SS is the FF one
   (55 ps, where sign-off at SS takes 79 ps): with the SS one, the flow would
   buffer the SRAM inputs for a hold margin at FF that sign-off does not ask
   for. Sign-off judges hold at SS with the SS value.

The check values follow the delay factor at SS. At FF the hold check keeps the
1.10 floor (55 ps), which is a margin and not a derived value: the kit's
registers change their hold times between TT and FF by factors from 0.6 to
1.7, on values of a few picoseconds, which give no usable ratio for a 50 ps
check. The flow repairs hold at the SRAM inputs with 10 ps more margin than at
other endpoints (18 ps of hold uncertainty in place of the constraints' 8 ps).
In sign-off's timing at FF the worst SRAM input keeps 16.2 ps over the 55 ps
check on the base, 12.2 ps on production and contested-flag, and 19.4 ps on
the speed grade (runs r16 and r20), so a real check of up to about 1.42,
1.34 and 1.49 times the typical 50 ps would still be met. The SRAM's output slew is not scaled, which leaves the
first cell after it about 2.5 ps faster at SS than a scaled slew would.

A write path's stages include its launch register's clock-to-output arc, a
cell on the path like any other. That arc scales less than the logic after it
(1.454 at SS against TT, over the 740 write paths), so the write factor
without it would be 1.5188 in place of 1.4976. The model keeps the method as
stated. The larger factor would add about 5 ps to the SRAM's access at SS
(late derate 1.595 in place of 1.573, on an access of about 218 ps at TT),
an estimate by that arithmetic and not a timed figure (run r17).

The committed model (``constraints/sram_model.sdc``) and the tables below are
generated by ``make sram-model``, which fails if either differs from the
generator's output. Sign-off reads the model in every mode of every revision;
the ECO rounds that time under it read it on top of the layout's constraints.
The base revision's layout stages do not read it: the base database is the
one released and frozen, and is judged under the model as it stands.

.. include:: sram_model.rst

The model is a proxy for a characterized view, and depends on the logic
around the SRAM: it is derived once, from the production database of release
1.2, and is not derived again from later rounds.

Sizes and margins
=================

Cells and flops
---------------

The unit estimates at ``LANES`` = 5 are:

=================================== ======== ======
unit                                per lane shared
=================================== ======== ======
window lookup                       400
match cells (24 per lane, 300 each) 7,200
top-2 selection                     2,500
pT lookup                           300
input stage (about 2,500 flops)              2,500
arbiter                                      1,500
output stage                                 800
AXI slave, registers, table loader           2,500
total                               10,400   7,300
=================================== ======== ======

So the synthesized cell count is about N(L) = 10,400 L + 7,300, and the flop
count about F(L) = 1,500 L + 3,500 (the input stage's 2,500 flops are
966 port register bits plus two 768-bit segment registers). Layout adds about
3,700 hold buffers on SRAM inputs and 3,000 on scan shift paths at 5 lanes,
which take about 470 um2 of the free space and are not part of the outline
formula.

Outline
-------

With SDFHx1 flops at 0.36 um2, other cells at about 0.07 um2 and macros of
16.72 x 42.0 um (702 um2), the outline at ``L`` lanes is

.. code-block:: text

   core area A(L) = (0.36 F(L) + 0.07 (N(L) - F(L)) + 2 L x 702) / 0.56
   width W(L)     = sqrt(A(L) / 1.4),  height H(L) = 1.4 W(L)

===== ======= ======= ========= ========= ======== =============
LANES cells N flops F logic um2 macro um2 core um2 W x H (um)
===== ======= ======= ========= ========= ======== =============
4     48,900  9,500   6,178     5,618     21,060   122.7 x 171.7
5     59,300  11,000  7,341     7,022     25,650   135.4 x 189.5
6     69,700  12,500  8,504     8,427     30,230   147.0 x 205.7
===== ======= ======= ========= ========= ======== =============

The macros take about 27% of the core and, with their channels and halos,
about 38%.

Macro bands and pins
--------------------

A band holds ``L`` macros 16.72 um wide, ``floor(L/2)`` shared channels of
12 um and, for odd ``L``, one 8 um channel. Each band is 42 um high.

===== ======================== ============= =======
LANES band width               outline width spare
===== ======================== ============= =======
4     66.9 + 24 = 90.9 um      122.7 um      31.8 um
5     83.6 + 24 + 8 = 115.6 um 135.4 um      19.8 um
6     100.3 + 36 = 136.3 um    147.0 um      10.6 um
===== ======================== ============= =======

With a separate channel per macro, six lanes would need 148 um and would not
fit (design review R9). At 5 lanes the two bands leave about 100 um of height
for the match array, where the 774 west pins enter at their rows. That is an
average of about 130 nm per pin, or about 260 nm per pin on each of M4 and M6.
The M9 bumps form a checkerboard of 5 x 6 sites at 5 lanes, 15 bumps a rail.

Lane count
----------

``LANES`` is set, within 4 to 6, to the value whose first-synthesis cell count
at the implementation target comes nearest 50,000. The macro count follows at
two per lane, and the outline and bands above are then computed for that
count. Nothing is padded or cut to reach a size.

The first synthesis at 0.941 ns (SS, LVT and SLVT) gave 54,114 standard cells at
5 lanes and 45,211 at 4, so a lane costs about 8,900 cells and 6 lanes would
come to about 63,000. Five lanes are 4,114 cells from 50,000 and four lanes are
4,789 away, so ``LANES`` stays at 5, with ten macros. The plan's estimate of
59,300 rested on per-unit guesses and is not used further.

===== =============== =========================== ====== =======================
LANES estimated cells first synthesis at 0.941 ns macros die (um)
===== =============== =========================== ====== =======================
4     48,900          45,211                      8      not laid out
5     59,300          54,114                      10     145.26 x 203.36
6     69,700          not synthesized             12     not laid out
===== =============== =========================== ====== =======================

ECO revision
============

The base revision is signed off at 0.980 ns, but synthesis, placement, clock
tree and repair all run at 0.941 ns from the first run. A base closed only to
0.980 ns would leave all paths with 0 to 39 ps of slack there failing at 0.941 ns,
about 10% of the instances across the identical lanes, against an ECO limit
of 4% (design review R3). Placed timing at SS must be within 5% of 0.941 ns
(worst path at most 988 ps) before routing starts.

At netlist freeze the RTL, the logic function, the floorplan, the macros, the
pins and the power grid are frozen. The ECO is a script on the routed
netlist-freeze database that resizes, swaps Vt, adds or moves cells, or
re-taps an SRAM's own clock buffer higher up its branch of the clock tree, in
rounds. Each round is recorded with WNS, TNS and hold before and after.
Together the rounds may touch at most 4% of the instances, about 2,600 at 5
lanes, counted against the netlist-freeze database. The ECO revision has its
own sign-off configuration with the same limits, a frozen table and its own
targets (0.941 ns, touched instances at most 4%), and its netlist is proved
equivalent to the frozen RTL. Port budgets scale with the period, and the SLVT
limit and the latency hold in both revisions.

Touched instances are counted against the routed netlist-freeze database by
``checks/touched.py`` (``make check-touched``). An instance counts once if it
was added, removed, resized, swapped to another threshold flavour, moved (a
new place or orientation) or reconnected (a pin moved onto another net that
the base already had, such as a re-tapped clock buffer; a pin moved behind an
added buffer is not counted, the buffer is). The denominator is the
netlist-freeze database's instances less fill and tap cells: 65,480 standard
cells and the 10 SRAMs, 65,490 in all, so 4% is 2,619 instances. Fill and taps
are left out on both sides because they are laid anew around every change and
carry no function. It holds 348,822 fill cells and 4,487 taps, so counting
them would make the share look about six times smaller than the work done.

Base stepping
-------------

Up to release 1.3 the base revision was the routed netlist-freeze database
itself. Under the SRAM corner model it misses setup at SS by 13.9 ps on seven
window-SRAM reads into ``bounds[8]`` and ``bounds[9]`` (runs r14 and r18).
The cause is the one that production's round 2 removed: the clock reaches
four of the five window SRAMs 4 to 19 ps after the registers that capture
their reads, and lane 4's read path is long enough to miss with its clock
16 ps early. The base revision is therefore made like production, by timing
rounds on a copy of the netlist-freeze database (``mk/base.mk``, run r20).

Round 1 moves the five window SRAM clock buffers one or two levels up the
tree, swaps six cells on the reads to SLVT, and repairs hold. A moved buffer
loads the net that it joins, so the 649 registers below those nets see the
clock 8 to 21 ps later at SS, which costs hold on paths into them and took
the skew of ``clk`` at SS from 24.6 to 33.2 ps (limit 40). Sign-off reads hold
up to 3.2 ps below the flow between registers and 4.2 ps below it from ports,
so the base repairs hold to 14 ps in the flow's timing to keep every endpoint
over the flow's 10 ps margin in sign-off's timing at FF, where the base of
release 1.3 kept 38 endpoints under it. Round 2 repairs hold again, timed
after round 1's buffers, since a buffer in front of some pins of a net speeds
the others. The two rounds touch 913 instances (1.39%).

The netlist-freeze database stays as built (final DEF fd78b6e1), and
production is still made from it, so production, contested-flag and the speed
grade are those of release 1.3 byte for byte. The base revision's sign-off
configuration holds its stepping to netlist freeze with the same frozen table
as production's, started from the netlist-freeze database, and the same
touched-share goal.

Contested-flag revision
-----------------------

The third revision sets bit 27 of each combined candidate (``contested``),
which was reserved, so the sorter can tell a segment that two candidates
wanted. The rule is in the interface specification. It is a functional ECO on
the routed production database. It was first made on the production database
of release 1.1, and is made again by the same patch and stage on every new
production stepping (release 1.3). The RTL and bench change only in a
copy: ``eco/contested/rtl.patch`` and ``eco/contested/tb.patch`` are applied
by ``make contested-source`` to a copy of ``rtl/`` and ``tb/`` in the build
folder.

In the RTL the arbiter computes the flag beside ``lane_result`` and registers
it in AR. A register in PRD carries it beside ``lane_output``, and the output
stage puts it into the matched word. The flag is 0 wherever ``matched`` is 0,
so the output bit is ``matched`` of the word and the PRD register.

No tool derives a functional patch from an RTL change, so we derive it from
the netlist. ``flow/contested_patch.py`` simulates the production netlist with
random contents in the SB registers, biased so that lanes often share a
segment and a score, and computes the terms of the shared-segment rule from
the same contents. Every term that the flag needs already exists as a net of
the arbiter: ``claim`` of each lane, the inverse of ``lose1``, ``fb``,
``win2`` (the input of the ``second_used`` register), and the index
comparisons of every pair of lanes, three of them only inverted. The script
first checks that the arbiter's own ``matched`` and ``second_used`` inputs
agree with the rule, which proves the register map, and then picks those nets.
Per lane the patch adds an AO222 and an AO21 for the rivals' claims, the same
pair for the rivals' fallbacks, and one AO32:

.. code-block:: text

   contested_next(i) = claim(i) and not lose1(i) and OR over j != i of (claim(j) and same_best(i, j))
                    or win2(i) and OR over j != i of (fb(j) and same_second(i, j))

The AR and PRD registers are scan flip-flops with only an inverted output, so
the PRD register takes the AR register's output through an inverter, and the
output register's input is a NOR of the inverse of its word's ``matched``
input (an existing net) and the PRD register's output. Three inverters serve
the index comparisons found only inverted. That is 38 gates and 10 registers,
and the five output registers of bit 27 lose their tie cells. Nothing smaller
serves: the flag depends on the SB registers, which the next frame overwrites
one cycle later, so it needs its own register in AR and in PRD, and each lane
needs its four rivals' terms in each round. The derivation is rerun by
``make`` on every build, and its report (``build/contested/patch.txt``) lists
the net chosen for every term.

``flow/eco_contested.tcl`` applies the patch to a copy of the production
database. The gates go to the mean place of the cells on their nets and the
registers beside their pipeline neighbours, and only the new cells are
legalized. Each register takes the clock net of the nearest register on an
ungated ``clk`` leaf, and joins a scan chain right behind its nearest chain
register, among the shortest ``clk`` chains, so that chains keep within one
register of each other. The chain list is rewritten, and only the changed
nets are routed.

The routed netlist is proved equivalent to the patched RTL. It is also proved
against the frozen RTL with the five flag registers' inputs tied low in a copy
of the netlist, as the frozen RTL ties them, so that every other output and
register is compared. The revision's sign-off configuration
(``signoff/kerria_icu_contested.toml``) has a frozen table that starts from the
production database and keeps ports, pin shapes, pin order, outline and the M8
and M9 layers, but not the logic, which changes by design. Touched instances
are counted against the production database over the same 65,490 instances.

RTL freeze
----------

The RTL was frozen at commit 85b7eb4 (the ``rtl/`` tree has not changed since).
The first whole pass to GDS and the first whole sign-off run (runs r03 and
r04) called for no RTL change: the bench, coverage, mutants, equivalence and
crossings checks passed, and setup closed with +82.5 ps at 0.980 ns and
+30.6 ps at 0.941 ns in the flow's own timing. From here an RTL change needs a
reason from a report, a review or a failing test.

The outline was fixed at the same time. The die is 145.260 x 203.364 um
(29,540.7 um2, height 1.4000 times the width), the core 140.940 x 198.990 um,
from 56.2% starting utilization of the first 5-lane netlist after the scan
swap. The floorplan script takes these figures and never grows them.

Netlist freeze
--------------

The netlist was frozen after the base revision passed sign-off again in run
r07. From then on the RTL, the logic function, the floorplan, the macros, the
pins and the power grid stay as they are, and ``make`` rebuilds the same base
database from every commit from 84f6ebc on (the final DEF is the same byte for
byte). The supply feed plan handed to the chip is that of commit 201e3f3. The
production revision starts from that database, and its sign-off configuration
holds it to the freeze with a frozen table (ports, pin shapes, pin order,
outline, logic, and the M8 and M9 layers of the supply mesh).
The base stepping of release 1.4 starts from the same database and is held
to it in the same way.

