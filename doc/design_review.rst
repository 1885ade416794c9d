=============
Design review
=============

The plan was reviewed twice before design work, by working concrete cases
through it. Findings R1 to R9 come from the first review and S1 to S5 from the
second. T1 to T5 come from the review of the supply feed plan, which changed
before netlist freeze (run r06). U1 to U3 come from the review of the
contested-flag change, which saw only the change and the specification and
tried to break it through the second round, resets, load mode and scan
(run r10). V1 to V7 come from the review of the speed grade's closure, which
saw the round plan, the constraints and the specification and attacked hold
after the swaps, the SLVT cap, the port budgets, fixes that break another
corner, SRAM paths and shift mode (run r12). W1 to W9 come from the review of
the SRAM corner model, which saw the model's derivation, the constraints and
the plan of production round 2 and tried to break them, with timing sessions
of its own on the base and production databases (run r14). X1 to X10 come
from the review of the base stepping, which saw the round's plan, its first
and second builds and their sign-off timing, and tried to break them with
timing sessions and a rebuild of its own (run r20). Each row gives the failing case, the fix now in the specification, and
the bench run or flow step that covers it. Bench runs are runs of
``tb/kerria_icu_tb.sv``, and a cover marked (planned) does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Lane 1's gated registers still hold an older frame's claim on a segment
       when its candidate is absent, so it beats the valid lane 0 for that
       segment and a false conflict is counted. After reset the gated
       registers are unknown.
     - serious
     - A valid bit per lane in ungated flops with reset, from MA to OUT,
       qualifies every claim, fallback, count and output field.
     - r1_stale, xcheck
   * - R2
     - An AXI reset alone returns the request toggle to 0 while the core's
       copy stays 1, so the core replays the last table write with stale
       payload. A core reset alone replays in the other direction.
     - serious
     - Both ends of every toggle pair are held at 0 while either reset is
       seen in that end's domain, and the core checks LOAD_READY before it
       acts on a table command.
     - reset_core, reset_axi
   * - R3
     - A base closed with 20 ps of margin leaves paths with 20 to 39 ps of
       slack failing at 0.941 ns, about 10% of the instances, against the
       ECO limit of 4%. A spare selection edge would be an RTL change after
       freeze.
     - serious
     - All implementation steps aim at 0.941 ns from the first run and the base is signed
       off at 0.980 ns. The SA/SB choice is made at 0.941 ns before RTL
       freeze.
     - placed timing at 0.941 ns (run r02), the production revision's
       touched-instance count (``make check-touched``, run r09)
   * - R4
     - Writing pT entry 7 alone commits it with a stale low half, so entry 6
       takes another entry's codes. The macro has no write mask.
     - moderate
     - Each table write is a read-modify-write of the word from lane 0's
       copy, merged by WSTRB and written to every copy.
     - table_rmw
   * - R5
     - A read-back of one word and the commit of another meet on the single
       macro port in one cycle, so one of them is lost.
     - moderate
     - Accesses are served one at a time, and a read that becomes ready with
       a write is served after it.
     - rw_collide
   * - R6
     - With six valid candidates and five lanes, candidate 5 passes through
       without its input pT class, so the sorter cannot rank it.
     - moderate
     - The combined candidate carries the input pT class, with pT code and
       quality 0 when unmatched.
     - beyond_lane
   * - R7
     - The unit estimates summed to 59,300 cells, not 55,000, and left out
       about 6,700 hold buffers, so the lane count could come out at 4.
     - moderate
     - The estimates state 59,300 cells and the buffers. LANES is set from the
       first synthesis (nearest 50,000), and the macro count and floorplan
       follow.
     - first synthesis cell count (run r01)
   * - R8
     - Ten SRAMs at 4 mW give 3.5 W/mm2 in the SRAM bands, and sparse straps
       with point feeds give 3.5 to 5.9% static drop.
     - moderate
     - Dense M5/M6 straps over both SRAM bands, an M8/M9 mesh, and bump pads
       with the nearest bumps of a rail at most 50 um apart, on a
       checkerboard since T1.
     - sign-off's ir check in runs r08 and r09 (VDD at most 2.53%, VSS at most
       2.59%)
   * - R9
     - Six macros with a channel each need 148 um, wider than the outline at
       6 lanes.
     - moderate
     - Neighbouring macros face each other around one shared 12 um channel
       (136 um at 6 lanes), derived from LANES, with a fit check.
     - the floorplan script's fit check and the flow's floorplan check
   * - S1
     - A reset that reaches synchronous logic unsynchronized, at its
       assertion as at its release, lets some flops of a domain take it a
       clock edge before others: an accepted AXI access answered twice or not
       at all, or a frame with some fields cleared. A synchronizer in each
       domain lets the AXI side see a core reset late, or a short pulse not at
       all, and answer a cut access OKAY.
     - serious
     - Each reset pin is sampled once, by a two-flop synchronizer without
       asynchronous clear on ``s_axi_aclk``, and the ``clk`` domain takes its
       output over a timed path. A pulse acts in both domains or in neither.
     - reset_core, reset_axi (falls and pulses at several phases), xcheck,
       and sign-off's crossings check (run r24)
   * - S2
     - With all AXI inputs registered, BVALID cannot fall in the cycle after
       BREADY is seen, so a master holding BREADY high gets a second
       response.
     - serious
     - AXI inputs feed the handshake logic directly and the outputs are
       registered, within the 50% input budget.
     - rw_collide, axi_errors
   * - S3
     - A core reset alone leaves an accepted AXI access without a response,
       so the master waits for ever.
     - serious
     - Such an access is answered once with SLVERR. Pending responses are
       dropped only by ``s_axi_aresetn``.
     - reset_core
   * - S4
     - The plan allowed no skew between the two clock pins, yet the
       crossings are single-cycle timed paths.
     - moderate
     - Integration must keep the pins within 20 ps, and the constraints add
       20 ps to the uncertainty between the clocks.
     - sign-off timing of the crossings in ``func`` (run r05)
   * - S5
     - The conflict counter had no counting unit, so a frame where two lanes
       lose and collide again could add 1, 2 or 3.
     - moderate
     - The counter adds, per frame, the lanes that lose their first-round
       claim. Second-round collisions add nothing.
     - counters, arbitration
   * - T1
     - Rails alternating by rows put the lowest VSS bumps 27.7 um above the
       south edge, so the pT SRAM band drew its current along the M9 straps
       and VSS read 3.005% at the 0.941 ns workload (run r06).
     - serious
     - A checkerboard of bumps, so that each rail has bumps along all four
       edges.
     - sign-off's ir check in runs r08 and r09 (VDD at most 2.53%, VSS at most
       2.59%)
   * - T2
     - Pads placed on the nearest strap of their net could hang 3.1 um past
       the west edge and 2.6 um past the east edge, and then stood at places
       that the integration notes did not give.
     - moderate
     - Each pad moves onto the nearest strap of its net that keeps it inside
       the die. The integration notes list every pad centre.
     - the pad table in the integration notes, written from the power table
   * - T3
     - The rule that the chip was given (50 um between a rail's nearest
       bumps) is met by arrays at other sites, such as a 35 um checkerboard
       shifted by 34 um, which leaves the south band 30 um on average from a
       VSS bump.
     - moderate
     - The chip must place bumps at the analysed sites. Only further bumps
       beside them are allowed for, since they can only lower the drop.
     - the integration notes' power section
   * - T4
     - A pad 16 um wide drawn on M9 would cover straps of both rails.
     - moderate
     - The pads stand above M9 and each joins only the strap of its own net
       under its centre, as the analysis feeds it.
     - the specification's floorplan section and the integration notes
   * - T5
     - The feed script checked its pitch and pad spacing on the sites, before
       it moved each pad onto a strap, so the written pads could break both.
     - minor
     - Both rules are checked on the pads as written, with at least 2 um
       between pads.
     - ``checks/bumps.py`` stops on a breach, as with ``--pitch 35``
   * - U1
     - Each new register joins the nearest of the shortest ``clk`` chains,
       and for four of them that chain's strip lies across the die. The
       link from ``u_input.segment_wrd[448]`` at x = 11 um to
       ``u_arbiter.contested[3]`` at x = 128 um ran 117 um unbuffered, and
       its SI pin read 320.7 ps of slew against the 320 ps limit. The long
       wires also loaded the functional QN nets of the far flops.
     - serious
     - A buffer beside the driver carries every new scan link longer than
       20 um (12 buffers). The ECO stage now fails on any slew, capacitance
       or fanout violation in its extracted timing.
     - the ECO stage's electrical count, sign-off's electrical check (run
       r10)
   * - U2
     - The new gates had the names of their output nets (``wire
       eco_contested_not_1`` beside the instance ``eco_contested_not_1``),
       which Verilog forbids. Verilator stopped with 51 errors on the routed
       netlist, while the four-state simulator only warned and the
       equivalence checker accepted it.
     - serious
     - New nets take their own prefix, ``eco_contested_net_``.
     - sign-off's gate simulation of the final netlist, and the four-state
       reset check, whose run now ends on BENCH PASS (run r10)
   * - U3
     - The first stitch put each new register into its nearest chain, which
       left the ``clk`` chains 674 to 682 flops long, so shift takes seven
       cycles more than the balanced chains need.
     - moderate
     - Each new register joins one of the shortest ``clk`` chains, which
       keeps all of them within one flop (675 or 676).
     - the scan targets of ``checks/floorplan_check.py`` on the revision
   * - V1
     - The SRAM has only a typical view, which gives its access 218 ps at
       every corner, and sign-off adds 10%. The cells on its read paths are
       1.39 times slower at SS than at TT. If the SRAM slowed alike (1.46
       times with OCV), round 2 would miss on 23 window-bounds endpoints in
       all five lanes, by up to 45 ps, so its +34 ps target on SRAM paths
       had no footing.
     - serious
     - Round 3 aims SRAM paths at +80 ps, the 78 ps that such an access
       would add to the derated view, with more SLVT swaps. Two endpoints
       stop at +56.3 and +61.5 ps with every cell on them in SLVT, and are
       listed as open (``sram_ss_estimate``).
     - the survey's worst slack by class (``make fast-survey``), sign-off's
       timing of round 3 (run r12)
   * - V2
     - Only slack and electrical had been run on the speed grade, so its
       GDS, netlist, power and drop were not judged.
     - serious
     - The whole sign-off ran on the final database and passed, and so did
       the project's own checks.
     - ``signoff run signoff/kerria_icu_fast.toml``, ``make fast-own`` (run
       r12)
   * - V3
     - The run record had the start and plan only, with no figures of the
       rounds and no mark on the SRAM figures as estimates.
     - moderate
     - Run r12 gives each round's figures before and after, and marks every
       SRAM path figure as an estimate.
     - run r12
   * - V4
     - Sign-off read hold at FF 1.7 ps below the flow (+8.4 against
       +10.1 ps) and put 18 endpoints (segment and AXI inputs, scan hops)
       under the 10 ps margin, which the round's hold search saw as met.
     - minor
     - Round 3 aims hold at 12 ps in the flow and added 186 delay buffers.
       One endpoint stays under 10 ps in sign-off (+9.6 ps), listed with
       ``hold_margin_ff``.
     - sign-off's hold at FF (run r12)
   * - V5
     - The flow read logic paths about 10 ps below sign-off but SRAM paths
       within 1 ps of it, so round 2 reached +33.1 ps in sign-off against
       its +34 ps target.
     - minor
     - The SRAM target of round 3 is set in sign-off's terms, and each
       round is judged by sign-off's timing by class.
     - run r12
   * - V6
     - The constraints derate cell delays but not timing checks, so the
       SRAM's setup and hold values stay at the typical 50 ps, where the
       specification's stage table plans 55 ps.
     - minor
     - None in the constraints, which are frozen with the base. The SRAM
       inputs keep +186 ps of setup at SS and +20 ps of hold at FF, and the
       weakness is listed (``sram_check_values``).
     - sign-off's timing (run r12)
   * - V7
     - Round 1 swapped a hold buffer on a late path (``hold12728``), which
       took 1.2 ps of hold from ``u_control.u_regs.drop_count[8]``.
     - minor
     - None. Every round searches hold at every corner after its swaps and
       buffers each endpoint under the target. That endpoint keeps +30.6 ps
       at FF.
     - the round's hold search (``eco_hold_endpoints.txt``)
   * - W1
     - The first generator looked each stage up in the kit's tables at its TT
       slew and load. At SS the slews grow along a path, and a driver on a
       long wire sees less than its total load. Timed at each corner, the
       write paths scale by 1.52 where the generator gave 1.40, so the base
       and round 1 were judged against an access 28 ps too short.
     - serious
     - The generator takes the timer's own cell delays at each corner (SS
       1.4976, late derate 1.573, access 343 ps). Under it the base misses by
       13.9 ps and round 1 by 52.9 ps, and round 2 was planned from those
       figures. The review's timed 1.52 leaves out each write path's launch
       register arc, which the generator counts as a stage: on the same 740
       paths without that arc the generator's sums give 1.5188, and with it
       1.4976 (run r17). The specification states the difference.
     - ``make sram-model``, sign-off's timing of base and round 1 (run r14);
       the two sums on the generator's reports (run r17)
   * - W2
     - The SRAM's check values follow the delay factor, but the kit's
       registers change their hold times between TT and FF by 0.6 to 1.7
       times, so the 1.10 on the hold check at FF is a floor, not a derived
       value.
     - moderate
     - The specification states the floor as a margin with its reason. The
       flow repairs SRAM inputs with 10 ps more hold margin, and the worst SRAM
       input keeps 12.2 to 19.4 ps over the check at FF in sign-off, which
       covers a check of up to about 1.34 to 1.49 times the typical one by
       revision (the specification's figure of 18 ps and 1.45 was corrected
       by row X5). Listed as ``sram_model_proxy``.
     - the round's hold search, sign-off's hold at FF (run r14)
   * - W3
     - The clock lever, run in memory on round 1, put lane 4's buffer on the
       root net and three others on one trunk net. Every register then came
       4.5 to 17 ps later, pT SRAM writes lost 10 ps of hold at FF, and the
       hold search grew by about 450 endpoints.
     - moderate
     - The root buffer's net is barred from the lever. In round 2 the
       registers' mean arrival did not move, and the hold search found 252
       endpoints.
     - ``eco_clock_moves.txt`` and the SRAM clock tables of round 2 (run r14)
   * - W4
     - ``make sram-model``, which holds the committed model to its generator,
       ran only by hand, and its reports did not depend on the constraints,
       the parasitics or the kit's Liberty.
     - moderate
     - It runs in the project's own checks of ``make signoff``, with its
       self-test, and its reports depend on all three.
     - ``make signoff-own``
   * - W5
     - An unknown corner name fell through to the flow's row, which eases
       hold at SS.
     - minor
     - The model stops on a name that it does not know, and the flow names
       its own row.
     - ``constraints/sram_model.sdc``
   * - W6
     - The hand-off constraints left the model out, so a chip's flat timing
       would take the SRAM at 240 ps at SS.
     - moderate
     - Each revision's views hold ``kerria_icu_sram_model.sdc``, to be read
       after a mode's constraints with the corner named (integration notes).
     - ``make eco-views`` and the other views targets
   * - W7
     - The model depends on the logic around the SRAM, which the rounds
       change.
     - minor
     - It is derived once, from the production database of release 1.2, and
       the specification says so.
     - ``make sram-model``
   * - W8
     - The SRAM's output slew is not scaled, about 2.5 ps on the first cell
       after it at SS.
     - minor
     - None. Stated in the specification and listed as ``sram_model_proxy``.
     - none
   * - W9
     - The production touched goal's comment called it an upper bound on the
       project's count, which a re-tapped buffer no longer is.
     - minor
     - The comment says that re-taps are counted by ``checks/touched.py``
       only (as reconnected).
     - ``make check-touched``
   * - X1
     - The clock lever loads the net that each moved SRAM buffer joins, so
       649 registers see the clock 8 to 21 ps later at SS and none earlier,
       the SRAMs gain 9.5 to 43.3 ps where the lever predicted 29.1 to
       53.8 ps, and ``clk`` skew at SS grows from 24.6 to 33.2 ps. The run
       record gave the opposite mechanism for the hold escape of the first
       build.
     - serious
     - The run record and the specification give the measured mechanism,
       and sign-off's clocks check runs on the stepping. The lever is not
       changed, since production's and the speed grade's rounds use it and
       stay as released, and its cost on the base is within the skew and
       port limits. Listed as ``clock_lever_tap_load``.
     - sign-off's clocks check and ``make base-own`` (run r20)
   * - X2
     - The 14 ps hold target adds 526 buffers over the first build's 12 ps,
       401 of them on branches that the lever did not touch, while a repair
       of sign-off's few endpoints under 10 ps would have needed far fewer.
     - moderate
     - Kept. The flow cannot see sign-off's endpoints, and the measured gap
       (X4) is what the target covers. The cost, 39 um2 of cell area, is in
       the run record.
     - run r20
   * - X3
     - Hold buffers are placed endpoint by endpoint and not timed again, so
       a buffer in front of some pins of a net speeds its other pins. Lane
       4's pT SRAM ``wd_in[22]`` fell from +22.8 to +12.2 ps at FF, and 17
       SRAM inputs ended under the flow's SRAM margin, which the round's
       summary does not show.
     - moderate
     - A second, hold-only round times the stepping again and repairs 50
       endpoints, 17 of them SRAM inputs. The round script is not changed,
       for the released steppings' sake, so production and contested-flag
       keep that pin at +12.2 ps. Listed as ``hold_repair_one_pass``.
     - base round 2, sign-off's hold at FF (run r20)
   * - X4
     - The flow-to-sign-off hold gap behind the 14 ps target was taken from
       one endpoint.
     - moderate
     - The gap was measured over every endpoint of the start and of round
       1, worst 3.2 ps between registers and 4.2 ps from ports, and the run
       record gives it by class.
     - run r20
   * - X5
     - The specification said that SRAM inputs are repaired with 18 ps more
       hold margin, covering a check at FF of up to 1.45 times the typical
       one. The flow gives them 10 ps more, and production's worst SRAM
       input keeps only 12.2 ps over the check.
     - moderate
     - The specification gives 10 ps and the coverage measured on each
       revision, 1.34 to 1.49 times.
     - sign-off's hold at FF (runs r16 and r20)
   * - X6
     - The README and ``tb/pending`` still described the base as the
       unchanged database of release 1.2, and credited it with DRC draws of
       that database.
     - moderate
     - Both describe the stepping. Its GDS has DRC draws of its own, and
       the stand-in counts only draws of the same layout.
     - ``make drc-undrawn`` (run r22)
   * - X7
     - The frozen table keeps only M8 and M9 of the power grid, so a moved
       SRAM or a changed strap on a lower layer would pass it.
     - minor
     - The base's table also keeps ``placement``, which holds every cell of
       the start in place, the SRAMs among them. Lower grid layers carry
       signal wires that the round changes, so they cannot be frozen as
       layers. Production's table is not changed.
     - sign-off's frozen check (run r20)
   * - X8
     - The make stage named the wrong run for production's round 2, the
       specification put every window SRAM's clock after its registers
       (lane 4's is 16 ps before), and the base's touched goal did not say
       that it leaves re-taps out.
     - minor
     - Corrected in ``mk/base.mk``, the specification and the base's
       configuration.
     - none
   * - X9
     - Both builds' sign-off timing wrote to one folder, so the first
       build's evidence was lost.
     - minor
     - Each run has a folder of its own. The first build's figures in the
       run record come from the review's run of it.
     - run r20
   * - X10
     - The copy of the start and the surveys rerun on file dates, not
       content.
     - minor
     - None. The rounds are stamped by content, so a rerun copy changes no
       result, as for production.
     - none
