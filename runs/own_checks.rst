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
