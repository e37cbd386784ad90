Own checks on bad inputs
========================

Each check that the project writes was run once on a damaged input and failed, as below. The damaged
inputs were made by hand in ``build/`` and are not kept.

Floorplan check (``scripts/check_floorplan.tcl``), on a DEF of the placed design with egress map 0 turned
to R180 and the ``irq`` pin moved to the south edge::

    check_floorplan: FAIL macro u_map_manager.g_egress\[0\].u_egress.u_macro has orientation R180
    check_floorplan: FAIL egress map u_map_manager.g_egress\[0\].u_egress.u_macro is not on the south edge with its pins up
    check_floorplan: FAIL pin irq is on the south side, not north
    check_floorplan: FAILED with 3 findings

Placement check (``scripts/check_flow_place.tcl``), with ``req_valid`` misspelt in a copy of the SDC and
``frame_ack`` left without an output delay::

    check_flow_place: FAIL constraint warning: [WARNING STA-0366] port 'req_vald' not found.
    Warning: There is 1 unconstrained endpoint.
      frame_ack
    check_flow_place: FAIL check_setup reports 2 lines

The same check also failed on the real design once, when the scan inputs of mode ``func`` were bounded by
``set_max_delay`` alone and left eight chain heads as unconstrained endpoints. The SDC now holds
``scan_in`` by case analysis in that mode.

Port trace comparison (``scripts/trace/port_trace.py``), against a copy of the release trace with one bit
of ``req_valid`` changed::

    port_trace: cycle 2466: req_valid is 1, release trace has 0
    TRACE FAIL

GDS stream (``flow/barreleye_rc/gds.py``), with a run-time copy of the cell library's GDS that lacks
``sg13g2_tiehi``, and with a DEF holding one ``Via1_XX`` against a technology LEF copy without via
definitions, which KLayout itself only warns about::

    gds: FAIL no GDS cell for 1 masters: sg13g2_tiehi
    gds: FAIL the stream differs from the DEF: via Via1_XX 1 in DEF, 0 in GDS

TopMetal2 check (``scripts/check_topmetal2.py``), on a copy of the placed GDS with one 10 x 100 um box on
TopMetal2 drawing in the top cell::

    134/0 TopMetal2.drawing 1 shapes
    check_topmetal2: FAIL

Clock tree check (``scripts/check_clock_tree.tcl``), on the placed database, which has no tree, and on a
trial tree with one flop moved onto the root net::

    FAIL no clock tree for clk: no buffer or inverter drives its network
    FAIL clk skew 3.992 ns is over 0.600 ns

Since the SRAMs are clocked about 1 ns early at the slow corner, the check measures core skew over the
flops and holds each SRAM clock pin to a lead of 10% to 40% of the flops' mean arrival, which is about
25% at every corner in run 7. On the tree of run 5, whose SRAMs were balanced to the flops, it fails::

    FAIL 16 SRAM clock pins lead the flops' mean arrival by less than 10% or more than 40% of it

New bench checks, each on a copy of the RTL with the change named::

    APB reset synchronizer condition inverted:  irq back 2 pclk edges after presetn, expected 4
    intake bank mark with fill_remaining | 1:   result 41 header in cycle 10 of request 41, expected 9
    count_stall with slot_allocated[0] at 0:    APB read 03c: got 000000c0, expected 00000100
    core reset synchronizer inverted:           req_ready rose 257 cycles after rst_n, expected 259
    frame drain that ignores result_empty:      frame_ack rose while a result was still leaving
    copy_hold held at 0:                        debug read took 27 pclk cycles during a frame copy, limit 16
    debug read sent to the map state when an add takes its bank (rc_engine.sv:624):
                                                debug read at offset 6 returned 0 instead of the pattern
    debug bank grant of bank 7 stuck (rc_engine.sv:498):
                                                add picked middle 8 instead of 7, five read-backs differ

The debug-read sweep also failed on two damaged benches: one whose sweep never crosses the add start
(no change from waiting to not waiting) and one whose pclk phase slips between reads (unequal read times).

Scan shift (``scripts/scan/scan_shift.py``), on copies of the placed netlist and the chain file::

    scan-data inputs of flop 500 swapped between chains 0 and 1:
    scan_shift: FAIL wrong bits at scan_out of chains 0, 1, and the chain file shows 2 differences from the netlist
    length of chain 3 written as 1167 instead of 1168:
    scan_shift: FAIL wrong bits at scan_out of chain 3, and the chain file shows 1 difference from the netlist

Four-state reset run (``scripts/fourstate/four_state.py``), with the reset pin of the ``req_ready`` flop
tied high in a copy of the placed netlist::

    four_state_tb: 59.9 ns: req_ready is x
    four_state: FAIL 1 unknown control output after the resets acted

Idle power (``scripts/power/idle_power.py``), with a limit of 1% and with no parasitics file::

    idle_power: FAIL idle 3.8484 mW is 15.8% of busy 24.4247 mW, limit 1%
    idle_power: FAIL parasitics build/barreleye_rc/6_final.spef not found

Overflow table (``scripts/congestion_csv.py``), on a copy of the congestion report with every
``overflow:`` field renamed::

    congestion_csv: the report has entries but none could be read

Checks of the second floorplan
------------------------------

Floorplan check (``scripts/check_floorplan.tcl``) with the column targets, on the placement of the first
floorplan (run 4), whose banks lie as strips::

    check_floorplan: FAIL macro g_lane\[0\].u_lane.u_bank.u_macro has orientation MX, not one of R90 MXR90
    check_floorplan: FAIL column g_lane\[1\].u_lane.u_bank.u_macro starts at 646.38 um, not on the common bottom edge 427.14 um
    check_floorplan: FAIL lane channel after column 0 is -784.48 um, not 150.00 to 160.00

Trial route summary (``scripts/trial_grt_summary.py``), on the global routing log of run 7 and on a log
without a congestion table::

    trial_grt_summary: FAIL 6219 overflows
    trial_grt_summary: FAIL no final congestion report in the log

Gate enable check (``scripts/check_gate_enables.py``), on the synthesized netlist of the RTL before the
enables were registered (122 gates, 24 driven by a flop, 7 kept, 91 failing, exit 1). It also fails when the
netlist or Liberty file is missing or a kept pattern matches no gate.

Clock check, gate report (``scripts/check_clock_tree.tcl``), on the clock tree of run 10, whose RTL did not
yet register the enables::

    check_clock_tree: FAIL 37 clock-gate enables miss setup, worst -2.178 ns

Walker mutant proof
-------------------

The walker mutant that survives the bench sets ``walk_slot_started`` to 0 in the write-decision copy of an
egress walker's next state (``rc_map_manager.sv``, bank 0, the recheck in the wait phase). You can rerun
the proof with ``scripts/formal/run_formal.sh``. It patches the mutant into a copy of the file, so it
also runs on a changed ``rc_map_manager.sv`` as long as the recheck and ``write_go`` lines keep their text.
It ends with ``FORMAL PASS`` or ``FORMAL FAIL`` and exits non-zero on a failure, an undecided proof, a
time-out of 20 minutes or a missing tool. The proof has two parts.

.. list-table::
   :header-rows: 1

   * - Part
     - Tool
     - Method
     - Time
   * - Lemma: no ``write_go`` of a walker meets ``recheck`` while that walker's slot is started
     - SBY, smtbmc with z3
     - k-induction over 8 solver steps (4 core cycles), unbounded
     - 42 to 73 s
   * - One-cycle miter: with the lemma assumed, original and mutant agree on every flop's next value,
       every output and every clock gate's enable, from any common state
     - Yosys ``sat``
     - two steps from a cut state
     - 21 to 102 s

Together the two parts show by induction over cycles that the mutant changes no output from any state
that a reset leaves. The whole run takes 1 minute 44 seconds to 2 minutes 56 seconds, depending on the
machine's load. On the RTL with registered clock-gate enables and the selector's cover lookups it took
2 minutes 3 seconds (lemma 49 s, miter 74 s), and 2 minutes 56 seconds beside a synthesis run. The lemma
is proved on the engine, the registers and the map manager with their own clock-gate cells, and needs
four further invariants, which are proved with it. A debug access holds off every register write, a map
debug access keeps ``debug_valid`` high, a map debug write holds the engine in idle with ``halt`` set,
and a map debug access is issued only while the engine waits on the map.

What the proof assumes:

- ``test_mode`` and ``scan_en`` are 0, as the interface specifies for functional mode.
- The core clock toggles in every solver step, and the core reset is low until the first clock edge and
  free after it. Flops without a reset start at any value.
- Every other input is free in every step: the intake's slots, the selector's picks, its reduced
  uncovered bit, result bitmap and answers to the walkers' cover lookups, the lanes' debug read chain,
  the result buffer, ``frame_req``, the APB bridge's request, address and data, and the read words of the
  eight map SRAMs, whose macros are stubs.
- The engine's own four assertions are left out, since they need the intake and the selector.
- The miter holds the reset high. While it is low, both copies hold every walker flop at its reset value
  and the changed term reaches only those flops.

Each part failed once on a bad input:

- The mutant ``walk_slot_started`` stuck at 1 in the wait-decision copy (``--copy 0 --stuck 1``), also
  on the RTL with registered enables, where its lemma passed in 42 s and its miter failed after 66 s::

      formal: mutant differs from the original (exit 1, see build/formal/step.log)
      FORMAL FAIL

- The miter without the lemma as an assumption, on the surviving mutant, finds a state that differs in
  ``g_egress[0].walk_slot_q``, which shows that the lemma carries the proof.
- A copy of the engine that accepts a debug write without the halt (``debug_refused`` tied to 0), and
  a copy of the lemma's third invariant reduced to "no map debug write is ever open", both leave the
  lemma unproved. The base case passes, the induction step has no answer after 20 minutes, and the
  time-out ends the run as a failure.
- The first version of the runner called SBY from the wrong directory and stopped with
  ``lemma not proved`` and ``FORMAL FAIL``, as a run that cannot read its files must.

A sequential miter of both copies with ABC's PDR on the same environment was stopped after about 5
minutes without an answer and is not part of the check.

Mutant survivors with registered gate enables
---------------------------------------------

With the clock-gate enables registered a cycle ahead, ``signoff run --only coverage,mutants`` caught 28 of
30 mutants and 18 of 20 in control logic. Two survivors could be reached from the ports, and the ``cover``
run now ends with a section for each (``late_reads`` and ``last_slot_pick`` in ``model/gen_cases.py``).
The sections are appended, so the earlier lines of ``tests/cases/cover_*.hex`` are unchanged and every
added result is the model's. They lengthen the run from 223 to 241 us of simulated time.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why the bench missed it
     - Added check
   * - 22, ``rc_map_manager.sv:1149``, ``tag_b_kind[bank] == TAG_DROP`` stuck at 1 in egress-map bank 0
     - A free egress entry reads as middle 0, which matches the drop context when the last drop's first
       middle was 0. The first pass's bitmap gate is open for each of its 16 groups, so a busy-check read
       that lands after the first pick adds its switch to that bitmap. No run had such a drop followed by
       bank 0 reads that late.
     - A unicast on middle 0 is added and dropped. Ingress 20 then keeps middles 1 and 2, middle 1 is
       blocked toward switches 4 to 33 and middle 2 toward the rest. An add of 64 destinations, all in
       egress-map bank 0, picks middle 1 and then middle 2, with reads running up to cycle 58.
   * - 31, ``rc_engine.sv:470``, the second pass's ``timer_ahead < 40`` stuck at 1 in ``group_load_next``
     - Three more groups load after the second pass, as groups of the first pass. They hold the counts of
       the second pass's last slot (middles 120 to 127), so they replace the first pick only when one of
       those middles still covers a switch. Every two-pass add of the bench came from an ingress held to
       the busiest, lowest middles.
     - Ingress 21 keeps middles 3 and 125. Middle 3 is blocked toward switches 50 to 53 and middle 125
       toward every other switch. An add to one destination on each of switches 40 to 59 picks middle 3
       and then middle 125.

Each check was run on a copy of the RTL with its mutant written in by hand (``build/mut22/rtl``, where
bank 0's comparison is ORed with 1, and ``build/mut31/rtl``, where the comparison is ORed with
``pass == 1``) and failed, and passes on the real RTL::

    mutant 22:  result 183: beat 1: got last 0 data fffffffc03fff80f, expected last 0 data fffffffc0000000f
    mutant 31:  result 184: beat 0: got last 0 data 080150003e85be39, expected last 0 data 080150003e83be39

Under mutant 22 switches 11 to 25 join the first bitmap and 11 to 24 leave the second, since those
reads land in cycles 7 to 21, after the first pick in cycle 6. Under mutant 31 the header names middle 5,
slot 0 of lane 5, in place of middle 3, with middle 125's bitmap. The mutation run then gave these
figures.

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
     - Survivors
   * - All modules
     - 30 of 30 (100%), 22 and 31 by ``test=cover``
     - 85%
     - none
   * - Control logic
     - 18 of 20 (90%)
     - 70%
     - 97, 110

Neither control survivor can change an output, so ``signoff/pending`` has no row for them. Mutant 97 is
the walker mutant of the proof above. Mutant 110 drops the reset of ``first_1`` in lane 6. That flop only
enables the copy of the uncovered set into ``lane_uncovered``, which reaches the counts only at the
``pass_2`` edge of a pass read. Every pass starts with its slot 0 read, whose own ``first_1`` loads the
copy in the cycle before that slot is counted, so an extra copy is never used. Without its reset the flop
differs only by keeping a 1 from the reset's assertion to the lane clock's next edge, when it takes
``first_0``, which the reset holds at 0. The lane clock runs through reset, as the initialization forecast
holds the lane's enable high. A probe in a copy of the RTL, with lane 6's gate driven from a copy of
``first_1`` without reset, counted 11 to 13 gated edges in each of the 27 core resets of the ``resets``
run, the first one included. It found that copy at 0 at every release, and the run passed.

The port trace was not rerun, since neither the RTL nor the ``workload`` run changed.

Map manager faults at the ports
-------------------------------

Three one-line faults in ``rtl/rc_map_manager.sv`` change what the block shows at its ports. Two sections
of the ``bank`` run and one of the ``cover`` run catch them. Each fault was written into a copy of the RTL
outside the checkout, and the bench was built from that copy with Verilator (``--binary --timing``) and
run with every entry of ``design.json``, as sign-off runs it; each copy fails the run named below, and the
unchanged RTL passes all twelve runs.

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
     - First failure
   * - Line 1073, ``response_source_busy`` with ``ingress_tag_b_valid |`` in place of ``&``
     - ``test=bank``, section ``debug at decision``
     - Result 44 has status ``SOURCE_BUSY`` in place of ``ADD_DONE``, and every later result is one beat
       off
   * - Line 508, ``run_total`` taking slot 1's bank total for both slots
     - ``test=bank``, section ``unequal pairs``
     - The later add of the first pair starts 123 cycles after the earlier one in place of 86,
       ``STALL_CYCLES`` reads 0x139 in place of 0x114, and the second pair's add starts early, which
       fails the engine's assertion ``add_reads_in_time``
   * - Line 957, the middle 1 field of an add's ingress entry enabled by ``pass_valid[0]`` in place of
       ``pass_valid[1]``
     - ``test=cover``, section ``one middle``
     - The read-back of the one-middle add's ingress entry has middle 20 in bits [21:15] in place of 0

The failing lines, one run each::

    line 1073, bank:  ERROR [59048025] cycle 8162 result 44: beat 0: got last 1 data 4001e8000000010d, expected last 0 data 0401e8000009010d
    line 508, bank:   ERROR [27399275] cycle 3787: headers 123 cycles apart, expected 86
                      ERROR [27533100] cycle 3806: APB read 03c: got 00000139, expected 00000114 mask ffffffff
                      %Error: rc_engine.sv:797: Assertion failed in barreleye_rc_tb.dut.u_engine.add_reads_in_time
    line 957, cover:  ERROR [202533100] cycle 27997: APB read 088: got a24a0001, expected a2400001 mask ffffffff

The fault of line 1073 makes every ingress-map read whose data returns in an add's decision cycle count as
a busy source. Only a debug read can return there, since the running add's own ingress read is made near
its start and the next request's after the decision. The section ``debug at decision`` makes 15
single-destination adds, each with a debug read of a connected source's ingress entry, whose valid bit is
set. The add is released 0 to 2 clk cycles after a pclk edge at a fixed phase, and the read is started 16
to 20 pclk cycles after that edge. The bench logs the clk cycles from the pclk edge that samples each
read's setup phase to the add's result header, and fails unless every count from 3 to 16 is seen. A probe
in a copy of the bench, which printed the cycles of the read's data and of the decision, showed that at a
count of 10 the data returns in the decision cycle. Over the section the data returns in every cycle from
6 before to 7 after the decision, except 3 after, because a read whose grant would fall in the decision
cycle waits one cycle.

The fault of line 508 changes the add start bound while the running slot is 0 and a walker still writes
the entries of slot 1: the bound then counts slot 1's destinations in that bank in place of the waiting
add's own, which shows only when the two totals differ. The section ``unequal pairs`` adds two pairs in
egress-map bank 3, with the later add in slot 0: 64 then 20 destinations, and 20 then 64. The later add's
result header must follow the earlier one's by 86 cycles (66 plus the model's excess of 20), and
``STALL_CYCLES`` is read after each pair.

The fault of line 957 writes the selector's held second middle into the ingress entry of a one-middle
add, where the interface specifies zero; it shows only on a one-middle add made after an add with a
second middle. The section ``one middle`` of the ``cover`` run makes a one-middle add from the restricted
ingress switch right after the run's two- and three-middle adds and reads back its availability words, its
egress entry and its ingress entry. The generator checks that the last two-middle add's second middle is
not zero.

``signoff run signoff/barreleye_rc.toml --only design,bench,coverage,mutants -j 2`` passed all four
checks in 5 minutes with these runs: lines 99.84%, branches 99.82%, mutants 30 of 30 and 18 of 20 in
control logic (survivors 97 and 110, as above). Its bench check gives 2.97 s of simulation for the twelve
runs together; ``bank`` simulates 66 us and ``cover`` 245 us. Mutants 22 and 31 of the section above are
still caught by ``test=cover``.

The protection-reserve revision's bench was run as ``eco/README.rst`` describes, on a copy of the sources
patched by ``eco/apply.sh`` outside the checkout, and passed all twelve runs. ``gen_cases.py --reserve``
leaves the base cases as they are, apart from the two reads of 0x040 in ``apb_commands.hex``.
``signoff/barreleye_rc_eco.toml`` reads the bench from the copy in ``build/barreleye_rc_eco/src``, which
``make eco_synth`` lays again from the checkout. The port trace was not rerun, since neither the RTL nor
the ``workload`` run changed. Gate-level simulation of the new sections was not run.

Antenna diodes at the memories and antennas on the GDS
------------------------------------------------------

The kit's antenna rules, measured on the GDS, add the wire inside an SRAM to the nets at its pins and count
a driver's or a diode's diffusion only from the metal layer that joins it; ``check_antennas`` in the flow
sees neither. Two own checks cover this.

``scripts/check_memory_diodes.tcl`` reads a layout and fails on each SRAM input, and each input that an
SRAM output drives, without an ``sg13g2_antennanp`` on its net or a tie cell driving it within 50 um of
the pin (the flow's reach, ``flow/barreleye_rc/macro_diodes.tcl``). On run 22's global placement, which
has no diodes yet, it fails, as CI checks on every landing::

    FIGURE memory_gate_pins 3200 SRAM inputs, 704 loads of SRAM outputs
    FIGURE memory_gate_pins_without_diode 2096
    check_memory_diodes: FAIL 2096 gate pins at the memories without a diode beside them

``scripts/antenna/check_antenna_gds.sh`` writes a copy of the kit's antenna deck at run time, outside the
checkout, in which no net counts as protected as a whole and each layer's metal counts as zero only where
diffusion is already joined at that layer, with the unprotected limit of 200 throughout, and runs it with
KLayout on a GDS. It fails on any marker, on a deck edit that did not take, on a run that did not finish and
on a report it cannot read. ``scripts/antenna/test_check_antenna_gds.sh``, in CI, runs it on three small
layouts that ``antenna_cases.py`` writes: one gate of 0.13 um2 with a 2 x 2 um Metal1 pad (passes), the
same with a 1 x 100 um Metal1 wire (fails), and that wire with a contacted n diffusion of 1.2 um2 at its
far end (passes)::

    test_check_antenna_gds: ok   good.gds: check_antenna_gds: PASS
    test_check_antenna_gds: ok   bad.gds: check_antenna_gds: FAIL 1 gates over a cumulative rule, 0 other markers
    test_check_antenna_gds: ok   diode.gds: check_antenna_gds: PASS

The bad layout's marker reads ``over Ant.b_Metal1 (Metal1), largest cumulative ratio 800.0``.

``scripts/antenna/gate_places.tcl`` names the instance at each marker's gate place, and fails on a place
that no instance holds (seen to fail on the places (1, 1) and (-50, -50) um).

On run 22's layout at ``2ff3683`` (``make check_antenna``) ``check_memory_diodes`` passes: 3,200
SRAM inputs and 704 loads of SRAM outputs, none without a diode or tie cell beside it. The GDS check
(992 s on 4 threads) finds no gate at a memory over a rule and fails on four gate places on two
instances, both over Ant.b on Metal4::

    FIGURE antenna_gds_gates_over_rule 4
    FIGURE antenna_gds_other_markers 0
    FIGURE antenna_gds_worst_ratio 200.5
    check_antenna_gds: FAIL 4 gates over a cumulative rule, 0 other markers

``gate_places.tcl`` puts them on ``_54614_`` (``sg13g2_o21ai_1``, ratio 200.5) and on
``u_map_manager.g_egress[2].tag_b_switch_q[1]`` (``sg13g2_sdfrbpq_1``, ratio 200.4); ``check_antennas``
and sign-off's antenna check pass both. ``check_antennas -verbose`` on that database reads the two
nets just below the rule on Metal4: ``net26480`` at ``_54614_/A2`` 199.92 and
``g_lane[5].u_lane.u_popcount.group_count[12]`` at the register's ``SCD`` 198.0, so the GDS measure reads
them 0.3% and 1.2% higher. In its measure 4 nets stand at or over 99% of a rule, 14 at or over 97.5% and
37 at or over 95%; the other two nets at or over 99% (199.14 and 198.25) are not over the rule on the GDS.
The revision on that base gave the same four places and ratios and passed ``check_memory_diodes``
(1,181 s). The two antenna rounds with a margin of 2.5% (``route_antenna_margin.tcl``, ``42b949e``) put
diodes on the 14 nets at or over 97.5%, and on the one net that the first round left over a rule. On run
22's final layout both checks pass, as on the revision built on it::

    FIGURE antenna_gds_gates_over_rule 0
    FIGURE antenna_gds_other_markers 0
    FIGURE antenna_gds_worst_ratio 0.0
    check_antenna_gds: PASS

(base 1,120 s, revision 1,027 s on 4 threads; ``check_memory_diodes`` PASS on both).
The same check on run 22's first detailed route, before any antenna round, found 1,007 gates over a rule
(worst ratio 1,398.5), none at an SRAM.
