Placement runs
==============

Each run is ``make place``: synthesis, the floorplan with scan flops and the grid, global placement, scan
stitching by placement, port buffering, ``repair_design``, ``repair_timing`` and legalization. Timing is
read at the slow corner (1.08 V, 125 C) in mode ``func``, with 5% derates, 0.22 ns of setup uncertainty,
estimated wire parasitics and ideal clocks. The floorplan is the planned one, shown in the README: a
portrait core of 1,423 x 2,136 um sized at 46% utilization, the availability column in four pairs with
their lane channels, the egress maps on the south edge and the ingress maps in two rows of two in the north
band, with a 580 um opening by the APB pins.

Run 1: the first RTL release
----------------------------

The first placement of the released RTL missed the clock by almost three periods. Global placement was
not timing-driven and the flow had no setup repair, so high-fanout nets were buffered by chains of
``sg13g2_buf_1``. The worst path ran from the egress-map walker's slot select through the selection of the
next destination address::

    Startpoint: u_map_manager.g_egress[3].walk_slot_q$_DFFE_PN0P_
    Endpoint: u_map_manager.g_egress[3].entry_value_q[7]$_DFFE_PN0P_
       0.70    1.72 v fanout13673/X (sg13g2_buf_1)
       ...
      26.44   data arrival time
     -19.77   slack (VIOLATED)
    report: slow  setup WNS  -19.765 ns  TNS -21458.368 ns  hold WNS   -0.707 ns

An estimate of the same netlist with ideal wires put the worst logic at -1.91 ns, so about 18 ns came
from wires and buffering of a few signals with hundreds of loads: the walker's slot select (about 1,200
loads), the engine's intake slot select (256) and the reset of the lanes.

The RTL was changed at the cause. The walker keeps a mask of walked entries and searches it in two one-hot
levels of eight, the intake marks the egress-map bank of each destination as it arrives, and the engine
keeps a registered copy of the started slot for the selector and the result header. The flow turned on
timing-driven global placement and ``repair_timing``. Every bench run and the first release's port trace
still pass.

Run 2
-----

::

    report: slow  setup WNS   -1.079 ns  TNS   -314.465 ns  hold WNS   -0.719 ns
    report: typ   setup WNS    0.812 ns  TNS      0.000 ns  hold WNS   -0.447 ns
    report: fast  setup WNS    1.706 ns  TNS      0.000 ns  hold WNS   -0.298 ns
    report: 59606 cells, cell area 981656 um2, macro area 714375 um2, utilization 55.8%

991 endpoints fail, against a target of -0.36 ns. The worst groups, by start and end:

.. list-table::
   :header-rows: 1

   * - Worst slack (ns)
     - Endpoints
     - From
     - To
   * - -1.08
     - 8
     - egress walker slot select
     - walker entry register
   * - -0.90
     - 192
     - engine slot select (``run_slot``)
     - lane write masks
   * - -0.79
     - 192
     - drop middles
     - walker state
   * - -0.77
     - 48
     - ``init_done``
     - debug write data
   * - -0.74
     - 72
     - ingress tag bank
     - ingress-map write data
   * - -0.43
     - 52
     - ``req_valid``
     - selector cover registers

The second round of RTL work took the high-fanout selects off these paths: the walker searches both intake
slots in full and picks the result last, its next state is formed for both outcomes of the drop decision,
the engine keeps registered copies of the started request, and the register block holds debug read data
before loading it. In the ideal-wire estimate these groups gained 1.0 to 1.8 ns. The bench and the release
trace still pass.

Run 3
-----

::

    floorplan: cells 688686 um2, macros 714375 um2, core 1426.08 x 2139.48 um, die 1446.24 x 2162.16 um, utilization 45.99%
    report: slow  setup WNS   -0.364 ns  TNS     -5.360 ns  hold WNS   -0.725 ns
    report: typ   setup WNS    1.354 ns  TNS      0.000 ns  hold WNS   -0.451 ns
    report: fast  setup WNS    1.980 ns  TNS      0.000 ns  hold WNS   -0.301 ns
    report: 58670 cells, cell area 966758 um2, macro area 714375 um2, utilization 55.1%
    check_flow_place: func setup WNS -0.364 ns, TNS -5.267 ns at slow (ideal clocks)

The slow corner misses by 0.364 ns, 4 ps beyond the target of -0.36 ns (5% of the period), on ten
endpoints::

    u_map_manager.g_egress[1].walk_passed_q[49]$_DFF_PN0_/D    -0.36 (VIOLATED)
    u_selector.g_pass[1].cover_held[61]$_DFF_P_/D             -0.28 (VIOLATED)
    u_selector.g_pass[1].cover_held[56]$_DFF_P_/D             -0.28 (VIOLATED)
    u_selector.g_pass[1].cover_held[32]$_DFF_P_/D             -0.22 (VIOLATED)

The remaining paths are the walker's search from the intake's group marks and the selector's pass record,
whose cover bitmaps cross from the lanes to the corridors. The typical and fast corners meet setup with
1.35 and 1.98 ns to spare. The density map shows the lane channels and corridors at about half density, and
the RUDY map shows no hot spot outside the macros, which read full because they block Metal1 to Metal4.

Run 4
-----

Run 3's log shows that ``repair_timing`` strung small ``rebuffer`` cells behind one another on side paths of
the egress walk, each string costing more delay than it saved. The placement stage now removes every
rebuffer cell that drives another, then repairs again by sizing and pin swaps only. The RTL is that of run
3. ::

    report: 89 chained rebuffer cells removed
    report: slow  setup WNS   -0.126 ns  TNS     -2.434 ns  hold WNS   -0.725 ns
    report: typ   setup WNS    1.405 ns  TNS      0.000 ns  hold WNS   -0.451 ns
    report: fast  setup WNS    1.980 ns  TNS      0.000 ns  hold WNS   -0.301 ns
    check_flow_place: func setup WNS -0.126 ns, TNS -2.432 ns at slow (ideal clocks)

Setup at placement is now inside the -0.36 ns target. The ten failing endpoints are availability bank
addresses, whose path runs from the intake's slot through the egress-map start check into the start of an
add::

    g_lane[6].u_lane.u_bank.address[4]$_DFF_P_/D    -0.13 (VIOLATED)
    g_lane[4].u_lane.u_bank.address[1]$_DFF_P_/D    -0.11 (VIOLATED)

.. list-table:: Before and after
   :header-rows: 1

   * - Run
     - Slow WNS (ns)
     - Slow TNS (ns)
     - Failing endpoints
   * - 1
     - -19.77
     - -21,458
     - 3,061
   * - 2
     - -1.08
     - -314
     - 991
   * - 3
     - -0.364
     - -5.27
     - 10
   * - 4
     - -0.126
     - -2.43
     - 10

Hold is not repaired at placement. The SRAM inputs' hold of up to 1.06 ns is met at the clock-tree stage.
A trial global route of run 4's database (adjustments 0.65 on Metal2, 0.5 on Metal3 and 0.15 above,
stopped after five congestion iterations) left 17,584 overflows, 13,438 of them vertical on Metal4, inside
the column's width between y = 400 and 1,000 um, in the lower lane channels and the centre channel. A run of
50 iterations did not end within 25 minutes. The routing stage is not part of the flow yet, so this trial is
not a flow stage. The density map (first) and the RUDY map (second) below are
those of run 4.

.. image:: images/place_density.png

.. image:: images/place_rudy.png
