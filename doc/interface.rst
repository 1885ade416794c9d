====================
Kerria-ICU interface
====================

Kerria-ICU has a frame interface on ``clk`` and an AXI4-Lite slave on
``s_axi_aclk``. A frame of 24 segments and six outer candidates enters on the
west and north edges and leaves as six combined candidates on the east edge,
exactly 10 ``clk`` cycles later. Software uses the AXI4-Lite slave to load the
window and pT tables, to enter and leave load mode and to read the counters.
This document gives what a testbench sees at the pins. The word formats of
segments, candidates and table entries and the matching rules are in the
"Kerria-ICU specification".

Ports
=====

``LANES`` is a parameter (4 to 6). Budgets are external delays as a share of
the named clock's period, from the mean clock arrival at the port registers,
with a minimum external delay of zero.

================================================== === ======== ============== ========= ========================================================================
port                                               dir width    clock          budget    meaning
================================================== === ======== ============== ========= ========================================================================
``clk``                                            in  1                                 core clock, 0.980 ns (base) or 0.941 ns (production and contested-flag revisions)
``s_axi_aclk``                                     in  1                                 AXI clock, half of ``clk``, rising edges aligned
``rst_n``                                          in  1        ``clk``        50%       core reset, active low, asynchronous
``s_axi_aresetn``                                  in  1        ``s_axi_aclk`` 50%       AXI reset, active low, asynchronous
``seg_valid``                                      in  1        ``clk``        40%       frame strobe for both input buses
``seg_sector``                                     in  5        ``clk``        40%       sector number, carried to ``out_sector`` unchanged
``seg_data``                                       in  768      ``clk``        40%       segment *k* in ``[32k+31:32k]``
``cand_data``                                      in  192      ``clk``        50%       candidate *j* in ``[32j+31:32j]``, descending pT
``out_valid``                                      out 1        ``clk``        45%       one cycle per processed frame
``out_sector``                                     out 5        ``clk``        45%       0 while ``out_valid`` is low
``out_data``                                       out 192      ``clk``        45%       combined candidate *j* in ``[32j+31:32j]``, 0 while ``out_valid`` is low
``s_axi_awaddr``, ``s_axi_awvalid``                in  16, 1    ``s_axi_aclk`` 50%       write address channel
``s_axi_awready``                                  out 1        ``s_axi_aclk`` 50%
``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wvalid`` in  32, 4, 1 ``s_axi_aclk`` 50%       write data channel
``s_axi_wready``                                   out 1        ``s_axi_aclk`` 50%
``s_axi_bresp``, ``s_axi_bvalid``                  out 2, 1     ``s_axi_aclk`` 50%       write response channel
``s_axi_bready``                                   in  1        ``s_axi_aclk`` 50%
``s_axi_araddr``, ``s_axi_arvalid``                in  16, 1    ``s_axi_aclk`` 50%       read address channel
``s_axi_arready``                                  out 1        ``s_axi_aclk`` 50%
``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid`` out 32, 2, 1 ``s_axi_aclk`` 50%       read data channel
``s_axi_rready``                                   in  1        ``s_axi_aclk`` 50%
``scan_en``, ``test_mode``                         in  1, 1     ``clk``        50%       both 0 in functional mode, both 1 in scan shift
``scan_in``                                        in  16       both           shift 40% chain inputs, unconnected in the RTL
``scan_out``                                       out 16       both           shift 40% chain outputs, tied low in the RTL
================================================== === ======== ============== ========= ========================================================================

In scan shift all ports have a budget of 40% of 10 ns. There are no AxPROT
ports.

Frame interface
===============

The frame inputs are sampled at each rising ``clk`` edge. A frame is accepted
at an edge where ``seg_valid`` is 1, the core is out of reset (see "Where
requests meet") and load mode is off. ``seg_sector``, ``seg_data`` and
``cand_data`` are only looked at together with ``seg_valid``. A frame present
at the pins in cycle *n* is at the outputs in cycle *n* + 10, with
``out_valid`` high for that one cycle. There is no back-pressure, and a frame
can arrive in each cycle. In the example below frames A, B and C arrive in
cycles 0, 1 and 3.

============= ===== ===== = ===== = ====== ===== ===== == ===== ==
cycle         0     1     2 3     4 5 to 9 10    11    12 13    14
============= ===== ===== = ===== = ====== ===== ===== == ===== ==
``seg_valid`` 1 (A) 1 (B) 0 1 (C) 0 0      0     0     0  0     0
``out_valid`` 0     0     0 0     0 0      1 (A) 1 (B) 0  1 (C) 0
============= ===== ===== = ===== = ====== ===== ===== == ===== ==

A frame dropped in load mode leaves ``out_valid`` low in its output cycle.

Output word
===========

.. table:: Combined candidate (32 bits)

   =========== ======= ===============================================
   field       bits    meaning
   =========== ======= ===============================================
   roi         [7:0]   the input candidate's roi
   pt_class    [9:8]   the input candidate's pT class
   pt_code     [14:10] from the pT entry, for the candidate's pT class
   quality     [17:15] from the pT entry, for the candidate's pT class
   charge      [18]    the input candidate's charge
   segment     [23:19] index of the matched segment
   second_used [24]    1 when the lane took its second-best segment
   beyond_lane [25]    1 for a candidate *j* >= ``LANES``
   matched     [26]    1 when a segment was assigned
   contested   [27]    1 when the lane won its best segment and another
                       lane claimed the same best segment, or won its
                       second-best segment and another lane fell back
                       to the same second-best segment (contested-flag
                       revision on, 0 in base and production)
   reserved    [30:28] always 0
   valid       [31]    the input candidate's valid bit
   =========== ======= ===============================================

Word *j* of a processed frame takes one of four forms:

- Candidate *j* invalid: the whole word is 0.
- Candidate *j* valid, *j* < ``LANES``, no coincidence: ``valid``, ``roi``,
  ``pt_class`` and ``charge``, all other fields 0.
- Candidate *j* valid, *j* >= ``LANES``: as above, with ``beyond_lane`` = 1.
- Matched: ``valid`` and ``matched`` = 1, ``roi``, ``pt_class``, ``charge``,
  ``pt_code``, ``quality``, ``segment``, ``second_used`` and ``contested``.

``contested`` is set only in a matched word, by the shared-segment rule of the
specification. With its terms:

.. code-block:: text

   contested(i) = win1(i) and some j != i has claim(j) and best(j).idx == best(i).idx
               or win2(i) and some j != i has fb(j) and second(j).idx == second(i).idx

A lane that won its best segment without a rival, or won its fallback without
another fallback on that segment, reads 0. So does every word that is not
matched: a lane with no coincidence, a candidate *j* >= ``LANES``, an invalid
candidate, and a frame dropped in load mode, which has no output cycle. A
second-round winner is not flagged for the first-round claim that it lost. In
the example of the specification's shared-segment rule, lane 1 (won segment 3
against lane 0) and lane 2 (won segment 8 on the tie against lane 3) read 1,
and lanes 0 and 3, which took uncontested fallbacks, read 0.

The base and production revisions leave bit 27 at 0 in every word. The
contested-flag revision sets it from its first frame on, and changes nothing
else: latency, throughput, every other bit, the counters and the register map
are those of the production revision.

AXI4-Lite slave
===============

The slave has 32-bit data and a 16-bit byte address, of which bits [1:0] are
ignored. Responses are OKAY (``2'b00``), SLVERR (``2'b10``) and DECERR
(``2'b11``), and read data is 0 with all error responses.

``AWREADY``, ``WREADY`` and ``ARREADY`` are registered and high while their
channel is idle. After a handshake on a channel, its ready stays low until the
response of that access has completed, so at most one write and one read are
accepted at a time. A write is ready for service once both its AW and W
handshakes have happened, in either order. A read is ready at its AR
handshake. Accesses are served one at a time in the order in which they became
ready, and when a write and a read become ready in the same cycle the write is
served first. ``BVALID`` and ``RVALID`` are registered and stay high until
their handshake. ``BREADY``, ``RREADY`` and the other AXI inputs feed the
handshake logic directly, without an input register.

Each access is executed in the core domain. The number of ``s_axi_aclk``
cycles from the handshake to the response depends on the kind of access (see
the access latency table).

.. table:: Access latency

   ============================================================================================================== =========================
   access or event                                                                                                rising edge
   ============================================================================================================== =========================
   register write or refused access, last of AW and W handshakes to BVALID                                        3rd ``s_axi_aclk`` edge
   register read or refused access, AR handshake to ``RVALID``                                                    3rd ``s_axi_aclk`` edge
   table write, last of AW and W handshakes to ``BVALID``                                                         4th ``s_axi_aclk`` edge
   table read, AR handshake to ``RVALID``                                                                         4th ``s_axi_aclk`` edge
   CTRL or counter write, handshake to the edge at which it applies                                               4th ``clk`` edge
   table write, handshake to the edge at which every copy is written                                              8th ``clk`` edge
   register read or table access, handshake to the edge after which the register's value or LOAD_READY is taken   3rd ``clk`` edge
   frame at the pins in cycle 0 to its DROP_COUNT increment                                                       ``clk`` edge 3
   frame at the pins in cycle 0 to its BEYOND and CONFLICT increments                                             ``clk`` edge 9
   ============================================================================================================== =========================

Edges are counted from the handshake edge, which is also a ``clk`` edge. The
row of register reads and table accesses holds when no other access is in
service. A refused access is one that is answered SLVERR or DECERR without
reaching a table: a table access while LOAD_READY = 0, a table read with
READ_LANE >= ``LANES``, and any unmapped address. A channel's ready rises again at the edge of its response
handshake. When a write and a read are handshaked at the same edge, the
write's response comes first and the read's follows two ``s_axi_aclk`` edges
after it when the read is a register read or refused, three when it is a table
read, whatever the write.

Registers
=========

======================== ============== ================ =================================================================
address                  name           access           contents
======================== ============== ================ =================================================================
``0x0000``               CTRL           RW               load mode and read-back lane
``0x0004``               STATUS         RO               load ready, busy, lane count
``0x0008``               BEYOND_COUNT   RW               valid candidates *j* >= ``LANES`` of accepted frames
``0x000C``               CONFLICT_COUNT RW               lanes that lost their first-round claim
``0x0010``               DROP_COUNT     RW               frames dropped in load mode
``0x4000`` to ``0x47FC`` WINDOW         RW in load-ready window word *w*, half *h* at ``0x4000 + 8w + 4h``
``0x8000`` to ``0x87FC`` PT             RW in load-ready pT entry *e* at ``0x8000 + 4e`` (word ``e >> 1``, half ``e & 1``)
======================== ============== ================ =================================================================

Any other address answers DECERR, and a write to it has no effect.

.. table:: Register fields

   ============ ======= ========== ====== ========= ======================================================
   register     bits    field      access reset     meaning
   ============ ======= ========== ====== ========= ======================================================
   CTRL         [0]     LOAD       RW     0         1 = load mode, incoming frames are dropped
   CTRL         [10:8]  READ_LANE  RW     0         lane whose table copy a table read returns
   CTRL         others             RO     0         writes ignored
   STATUS       [0]     LOAD_READY RO     0         LOAD = 1 and no frame in any stage
   STATUS       [1]     BUSY       RO     0         a frame is in some pipeline stage
   STATUS       [18:16] LANES      RO     ``LANES`` the lane count
   STATUS       others             RO     0         a write to STATUS is ignored and answered OKAY
   each counter [31:0]  count      RW     0         saturating, ``new = min(0xFFFFFFFF, old + increment)``
   ============ ======= ========== ====== ========= ======================================================

BUSY is 1 from the ``clk`` edge that samples an accepted frame to the end of
that frame's output cycle. LOAD_READY rises at the ``clk`` edge that follows a
cycle with LOAD = 1 and BUSY = 0. It falls at the edge after the one at which
LOAD = 0 applies, or at a core reset. Frames dropped in load mode are in no
stage, and count for neither BUSY nor LOAD_READY.

The resets of CTRL, STATUS and the counters come from ``rst_n`` only. A
counter write loads the written bytes, so writing 0 clears a counter and any
value can be loaded to test saturation. Each frame adds to the counters as
follows: ``BEYOND_COUNT`` the number of valid candidates *j* >= ``LANES`` of
an accepted frame, ``CONFLICT_COUNT`` the number of lanes that lost their
first-round claim (second-round collisions add nothing), and ``DROP_COUNT`` 1
for a dropped frame, which adds to no other counter.

The tables are not reset. A window word appears as two 32-bit halves, and
``eta_half`` crosses them:

.. table:: Window word halves

   =================== ============================================================================================================================
   half                fields
   =================== ============================================================================================================================
   0 (``0x4000 + 8w``) [11:0] phi_center, [19:12] phi_half, [26:20] eta_center, [31:27] eta_half[4:0]
   1 (``0x4004 + 8w``) [0] eta_half[5], [8:1] bend_center, [15:9] bend_limit, [18:16] slope_shift, [21:19] row_class, [22] enable, [31:23] reserved
   =================== ============================================================================================================================

A pT entry is one 32-bit word with ``pt_code`` for class *c* in [8c+4:8c] and
``quality`` in [8c+7:8c+5].

A table write reads the word from lane 0's copy, merges the bytes enabled by
``WSTRB`` into the addressed half, and writes the whole word to every lane's
copy of that table in one core cycle. A table read returns the addressed half
of the copy of lane ``READ_LANE``.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - AXI read and write to the same address, ready in the same cycle
     - The write is served first and the read returns the new data (or its own
       error).
   * - AXI read and write to different addresses, ready in the same cycle
     - The write is served first. A write of ``READ_LANE`` therefore applies to
       a table read that becomes ready with it.
   * - read and write ready in different cycles
     - Served in the order in which they became ready.
   * - order in which ``BVALID`` and ``RVALID`` rise
     - Free, apart from the order of service above. A response held by its
       READY may or may not delay the other channel's access.
   * - table read during a table commit
     - Cannot happen. Accesses are served one at a time, so a read never meets
       the commit of a write on a macro port.
   * - tables and frames
     - Cannot meet. The tables are accessed only while LOAD_READY = 1, when no
       frame is inside and arriving frames are dropped.
   * - counter write in the core cycle in which the counter increments
     - The write wins. The written bytes take the written value, the other
       bytes keep the old value, and that cycle's increment is lost.
   * - counter read while frames run
     - Returns the value of the core cycle in which the read is executed.
   * - table write or read while LOAD_READY = 0
     - SLVERR, no effect, read data 0. This includes the time after LOAD = 1 is
       written and before the pipeline has drained, and the time after
       LOAD = 0. The edge after which LOAD_READY is taken is given in the
       access latency table.
   * - partial ``WSTRB`` on CTRL
     - ``WSTRB[0]`` updates LOAD and ``WSTRB[1]`` updates READ_LANE. Other
       strobes change nothing. The response is OKAY.
   * - partial ``WSTRB`` on a counter
     - Only the enabled bytes are loaded.
   * - partial ``WSTRB`` on a table half
     - Only the enabled bytes change. The rest of the word, including the
       other half, is taken from lane 0's copy and written to all copies. With
       ``WSTRB`` = 0 lane 0's word is still copied to all lanes.
   * - write to STATUS
     - No effect, OKAY.
   * - address that maps to nothing
     - DECERR, read data 0, a write has no effect.
   * - READ_LANE >= ``LANES``
     - The value is stored and read back as written. A table read answers
       SLVERR with data 0. Table writes are not affected.
   * - CTRL.LOAD written while frames arrive
     - Each frame is either processed completely or dropped and counted in
       DROP_COUNT, never half. The edge at which the new LOAD applies is given
       in the access latency table. A frame sampled at the edge at which the
       new LOAD applies still sees the old value. The first frame to see the
       new value is the one at the pins in the cycle after that edge, for
       LOAD = 1 and LOAD = 0 alike.
   * - ``rst_n`` alone, tables
     - Kept. A table write being executed is completed in every copy or not at
       all.
   * - ``rst_n`` alone, counters, CTRL, LOAD_READY
     - Cleared to 0, so load mode ends.
   * - ``rst_n`` alone, frames in flight
     - Lost. ``out_valid`` and ``out_*`` are 0 from the ``clk`` edge after
       the second ``s_axi_aclk`` edge after ``rst_n`` falls until the first
       frame accepted after the reset comes out.
   * - ``rst_n`` alone, accepted AXI accesses
     - Each accepted access that is not answered by the second
       ``s_axi_aclk`` edge after ``rst_n`` falls is answered once with SLVERR
       (read data 0) at the third, without waiting for the reset to end. An
       answer that rises at the first or second edge is the access's own,
       because the ``clk`` logic acts only at the ``clk`` edge after the
       second. A table write answered with SLVERR may or may not have taken
       effect. A write counts as accepted once both AW and W are taken, so a
       write of which only one half was taken before the reset has its other
       half taken after the reset and is then served normally.
   * - ``rst_n`` alone, presented responses
     - A response already presented (``BVALID`` or ``RVALID`` high) stays and
       completes normally.
   * - ``rst_n`` alone, readies
     - The readies are registered. They fall at the third ``s_axi_aclk`` edge
       after ``rst_n`` falls and stay low until the reset ends, so a handshake
       can still complete at the first three edges. Such an access is answered
       once with SLVERR. A write of which only AW or only W is taken at such an
       edge is not yet accepted. Its other half is taken after the reset, and
       it is then served normally.
   * - ``s_axi_aresetn`` alone, tables, counters, CTRL, LOAD_READY, frames
     - Untouched. A command being executed in the core is either completed
       (in every table copy) or not done at all, and its response is lost.
   * - ``s_axi_aresetn`` alone, accepted accesses and presented responses
     - Dropped. ``BVALID``, ``RVALID`` and the readies fall at the third
       ``s_axi_aclk`` edge after ``s_axi_aresetn`` falls and stay low until
       the reset ends.
   * - frames during and after ``rst_n``
     - Frames up to the second ``s_axi_aclk`` edge after ``rst_n`` falls are
       accepted and lost with the frames in flight. From the next ``clk``
       edge they are ignored (not dropped, not counted), until the ``clk``
       edge after the second ``s_axi_aclk`` edge after ``rst_n`` rises, from
       which they are accepted.
   * - AXI access after a reset ends
     - The readies rise at the third rising ``s_axi_aclk`` edge after the later
       of ``rst_n`` and ``s_axi_aresetn`` rises, and not before. A VALID held
       from the first cycle after the reset is accepted at the fourth edge and
       served normally.

Reset edges are counted from the fall or the rise of the pin. Both pins are
sampled on ``s_axi_aclk``, and a low pulse acts in both domains if an
``s_axi_aclk`` edge samples it and in neither otherwise. Each pin must be
sampled low at three ``s_axi_aclk`` edges at least, because the AXI logic acts
at the third edge after the fall. A pin held low for longer than three
``s_axi_aclk`` periods plus the synchronizer's setup and hold time is sure to
meet this. The counts are exact when the pin changes within its input budget.
A change within the synchronizer's setup and hold window of an ``s_axi_aclk``
edge may add one ``s_axi_aclk`` edge.
