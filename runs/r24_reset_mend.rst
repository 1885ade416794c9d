=======================================================
r24: reset mend, a functional ECO on all four revisions
=======================================================

The frozen reset synchronizers (``rtl/icu_reset_sync.sv``) cleared both
flops on the fall of their pin and drove the reset from the second, so the
reset rose one clear-to-output delay after the pin fell, at any moment
relative to the clock. Every user reads it as a synchronous input, over
paths of different delay, so near a clock edge some flops took the assertion
at that edge and others at the next. In the AXI slave that could leave an
accepted write unanswered (the queue flops first) or answer it twice (the
answer flops first), and at the output stage it could send a frame with some
fields cleared. Static timing bounds these paths only for a release within
the input budget, and zero-delay simulation gives every flop the same sample,
so neither had shown it.

The mend is a patch in ``eco/reset`` that make applies to copies of the RTL
and bench, and a functional ECO, ``flow/eco_reset.tcl``, that runs as the last
stage of every revision on a copy of its routed database. The databases the
ECO starts from are release 1.4's, byte for byte (final DEFs 972de7c1,
b3187e8e, 60d9def4 and 53663de6, rebuilt by ``make`` on this machine).

Three designs
=============

We tried three forms of the synchronizer, each with the bench of its own
edge counts.

1. Plain two-flop synchronizers without asynchronous clear, still four of
   them, one per pin and domain. Every flop of a domain then takes a reset at
   one edge, but the two domains sample the pin apart. When ``rst_n`` fell in
   the first ``clk`` period after an ``s_axi_aclk`` edge, the core reset its
   acknowledge toggle one ``s_axi_aclk`` edge before the AXI slave saw its own
   copy of the reset. With a command in flight whose request toggle had gone
   to 0, the slave took acknowledge = request for the core's answer and
   answered the cut access OKAY with the previous command's code and data.
   The bench's phase sweep shows it (``write 1035 outstanding at a core reset
   answered 00 at AXI edge 6215, expected SLVERR at edge 6215``).
2. One synchronizer per pin, in the ``clk`` domain, with the ``s_axi_aclk``
   domain taking its output over a timed path. The AXI side then sees a
   reset at the core's edge or one ``clk`` edge later. A pulse that only the
   ``clk`` edge between two ``s_axi_aclk`` edges samples still reset the core
   end of the toggle pair alone, and the core replayed the last command or
   the slave answered OKAY with stale data (``read in flight answered 00
   00010017 at AXI edge 6723, expected OKAY 00000200 at 6724``).
3. One synchronizer per pin on ``s_axi_aclk``, whose edges are also ``clk``
   edges, with the ``clk`` domain taking its output over a timed path. The
   output changes just after an ``s_axi_aclk`` edge, the ``clk`` logic acts at
   the next ``clk`` edge and the AXI logic one ``clk`` cycle later, with no
   ``s_axi_aclk`` edge between them, so a pulse acts in both domains or in
   neither. This one is kept.

With design 3 one case is left. After an ``s_axi_aresetn`` pulse that only one
``s_axi_aclk`` edge samples, a master that restarts at the first edge after
the rise finds the readies, registered before the AXI logic went into reset,
still high at the third edge after the fall, and the access taken there is
dropped by the reset acting at that edge. The interface specification
therefore asks for ``s_axi_aresetn`` to be sampled low at two edges, and the
bench runs such pulses only with ``+axi_reset_one_edge`` (``tb/pending``,
``axi_reset_one_edge``). Gating the readies with the synchronizer's output
would take such pulses too, and was not done.

The ECO stage
=============

Each ``s_axi_aclk`` synchronizer keeps its two ``DFFASRHQNx1`` cells. The
first stage's D leaves its tie cell for the net of the reset pin that reached
its clear, the first stage's clear goes to that tie cell and the second's to
the tie net of its set pin. The loads of the ``clk`` synchronizer's output
(one gate for each pin) move to the ``s_axi_aclk`` one, and the ``clk``
synchronizer goes with every cell that fed only it: per revision 25 cells
(4 registers, 2 tie cells, 2 inverters and 17 hold buffers of the former
recovery and removal paths). No cell is added or moved. The stage takes
about half a minute on 8 threads and leaves no router, DRC, antenna or
electrical violation.

.. code-block:: text

   rst_n u_axi_core_reset_sync.release_stages[0]$_DFF_PN0_ D net8368
   rst_n u_axi_core_reset_sync.release_stages[0]$_DFF_PN0_ RESETN net6589
   rst_n u_axi_core_reset_sync.release_stages[1]$_DFF_PN0_ RESETN _059447_
   rst_n _067689_ B _009991_
   s_axi_aresetn u_axi_reset_sync.release_stages[0]$_DFF_PN0_ D net6693
   ...

The new input paths into the first stages have +45 ps of hold at FF or more
in the flow's extraction of the base (design 2's build of the stage), and
the ``clk`` flops that the synchronizer now drives get a ``clk`` period from
an ``s_axi_aclk`` edge.

The stage rewires 10 nets in each revision and removes the 25 cells with
their nets, and fill takes their place. ``make reset-changes``
(``checks/net_changes.py``) compares each revision's DEF before and after the
stage, component by component and net by net; every other component and net
is unchanged, in all four revisions:

.. code-block:: text

   == build/base/reset
   components: 417533 before, 417621 after, 25 removed, 113 added, 0 changed
   nets: 73028 before, 73003 after, 25 removed, 0 added, 10 changed
     changed: _009991_ _009993_ _059447_ clknet_leaf_133_clk clknet_leaf_136_clk net6587 net6589 net6678 net6693 net8368

The 113 added components are fill, and production, contested-flag and the
speed grade show the same counts and the same ten nets. The final
DEFs are 8752b428 (base), 04657e8b (production), 6a7f3dea (contested-flag)
and be9c406e (speed grade).

The flow's own timing of the stage, on extracted wires and without the SRAM
model, is unchanged except for the speed grade's worst hold at FF, a scan
path whose capture clock moved by a picosecond when its leaf lost the two
synchronizer sinks:

=============================== ======= ========== ============== ===========
flow's timing, ps               base    production contested-flag speed grade
=============================== ======= ========== ============== ===========
worst setup slack, SS, after    +72.0   +33.0      +32.9          +10.3
worst hold slack, FF, before    +14.0   +11.5      +10.9          +12.0
worst hold slack, FF, after     +14.0   +11.5      +10.9          +11.0
=============================== ======= ========== ============== ===========

Bench
=====

``eco/reset/tb.patch`` models the new edge counts and adds, inside the runs
reset_core and reset_axi (the bench already holds the twelve runs allowed),
falls of each pin at six phases of an ``s_axi_aclk`` cycle with register
accesses of both toggle parities in flight, half writes, and pulses that no,
one or two ``s_axi_aclk`` edges sample, each followed by an access in the
first cycle after it. Everything is judged at the ports.

On the frozen RTL the new checks fail (reset_core, reset_axi and r1_stale;
the other nine runs pass):

.. code-block:: text

   ERROR cycle 12416: frame driven in cycle 12406: out_valid 0 sector 00 data 000...0,
         expected data 000000000000000084587d4a848a039f844147a400000000
   ERROR cycle 12418: AXI ready AW W low at edge 6210 on an idle channel

On the mended RTL all twelve runs pass, on the base sources at 0.98 ns and
on the contested-flag sources at 0.941 and 0.889 ns (about 5 s in all), and
reset_core and r1_stale also pass on seven further seeds. The
``s_axi_aresetn`` pulses that one edge samples fail when run with
``+axi_reset_one_edge``:

.. code-block:: text

   ERROR cycle 21106: write 1605, taken after s_axi_aresetn rose, lost at AXI edge 10554
   ERROR cycle 21119: s_axi_aresetn low from 1.70 to 2.30 clk periods after an AXI edge,
         AXI edges inside 1: access from the first AXI cycle after the pulse accepted at
         edge 10554 (read 10554), expected 10556

The four-state reset check failed on the patched RTL at first: the AXI
slave's single-command assertion, disabled by its reset, fired in the first
``s_axi_aclk`` cycle, because the synchronizer's flops now power up unknown.
The assertion now waits until the reset is known (commit 7b8a374); the
patched RTL synthesizes to the same netlist, byte for byte, so the
equivalence proofs stand.

Own checks
==========

======================================= ================ ================ ================ ================
check                                   base             production       contested-flag   speed grade
======================================= ================ ================ ================ ================
touched by the mend                     31 (0.05%)       31 (0.05%)       31 (0.05%)       31 (0.05%)
touched from the revision's start       944 (1.44%)      448 (0.68%)      96 (0.15%)       730 (1.11%)
equivalence, own proof                  EQUIVALENT       EQUIVALENT       EQUIVALENT (2)   EQUIVALENT
scan shift, 16 chains                   pass             pass             pass             pass
four-state reset check, RTL and netlist pass             pass             pass             pass
floorplan, scan, clock tree, SLVT       pass             pass             pass             pass
======================================= ================ ================ ================ ================

The touched counts are ``checks/touched.py``: the mend's alone against the
revision's database before it, and the revision's against its start (the
netlist-freeze database for base and production, production before the mend
for contested-flag, contested-flag before the mend for the speed grade; 1,206
or 1.84% for the speed grade against the netlist-freeze database). The base
and production netlists are proved against the RTL with the reset patch, the
other two against the RTL with both patches, and contested-flag also against
the RTL with the reset patch alone with the flag's output registers tied off.
Each proof took 159 to 247 s.

Constraints
===========

The first whole sign-off run of the base (on commit 1e523ba) failed the
exceptions check:

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed, 2988 s
         fail paths: 2 of 6 exceptions match no path in any mode: set_max_delay at
         constraints/axi_ports.sdc:33 from constraints/axi_ports.sdc:28, set_false_path at
         constraints/axi_ports.sdc:39

Both exceptions bound ``s_axi_aresetn`` towards ``clk`` for the recovery and
removal of the ``clk`` synchronizer that the mend removes, so they now match
no path. The netlist-freeze flow and the ECO stages keep the frozen
constraint set, and the mended revisions' sign-off and hand-off views read
``constraints/kerria_icu_reset.sdc``, which differs only in taking
``axi_ports_reset.sdc`` without those two exceptions (commit 950b9de). An
early run of the base configuration on the netlist-freeze placement passes
the sdc, constrained and exceptions checks with the new set, so CI's early
run is unaffected. The other checks of that first run had passed up to then,
among them slack, electrical, frozen, crossings, LVS, equivalence, bench,
coverage, gatesim, power and DRC.

Sign-off
========

Each revision then had a whole sign-off run of its own on commit 950b9de, in
the working tree whose databases ``make`` had built, with ``--record``,
which wrote its figures to ``runs/signoff.csv``: the touched counts had moved
by more than the record check's 2%. A run with the release bars cannot
record, so none was made, and there was no clean rebuild. Base and
production ran side by side on 6 jobs each, then contested-flag on 4 and the
speed grade on 8, beside them.

.. code-block:: text

   SIGNOFF PASS kerria_icu: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS kerria_icu_eco: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS kerria_icu_contested: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS kerria_icu_fast: 30 passed; not applicable: antenna, levels, faults, record

====================================== ============== ============== ============== ==============
figure                                 base           production     contested-flag speed grade
====================================== ============== ============== ============== ==============
verdict                                SIGNOFF PASS   SIGNOFF PASS   SIGNOFF PASS   SIGNOFF PASS
checks passed                          30             30             31             30
period                                 0.980 ns       0.941 ns       0.941 ns       0.889 ns
setup, SS                              +12.9 ps       +15.2 ps       +15.2 ps       +10.8 ps
hold, FF                               +12.5 ps       +10.7 ps       +9.4 ps        +10.6 ps
port registers from the mean, clk      23.9 ps        21.7 ps        21.7 ps        25.1 ps
clock skew, clk                        31.8 ps        29.6 ps        29.5 ps        35.5 ps
clock slew, TT                         45.8 ps        45.8 ps        45.8 ps        45.8 ps
drop, VDD and VSS (est.)               2.46%, 2.55%   2.59%, 2.59%   2.59%, 2.59%   2.69%, 2.67%
power on the workload, TT (est.)       121.7 mW       124.8 mW       124.8 mW       129.9 mW
touched, sign-off's formula            1.425%         0.667%         0.137%         1.098%
cells removed from the start           25             25             30             25
====================================== ============== ============== ============== ==============

Against release 1.4's runs (r23), setup, clock skew, clock slew and power are
unchanged in every revision, and so is hold but for contested-flag's, which
went from +9.1 to +9.4 ps. The port registers stand 0.3 to 0.4 ps further
from the mean, and the speed grade's VSS drop is 2.67% against 2.66%. The
record check is not applicable in a run that records, so these runs were not
compared with release 1.4's rows of ``runs/signoff.csv``; the rows that they
wrote replace them.


