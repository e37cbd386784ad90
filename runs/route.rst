Clock tree and routing
======================

These runs take the placement of run 4 (RTL of ``a4e25e8``) through the clock tree, routing and the final
views. Each trial that decided a setting is listed first. Timing before extraction uses estimated wire
parasitics.

Placement regions, rejected
---------------------------

The trial route of run 4 overflowed mostly where nets cross the availability strips, which block Metal1
to Metal4. Flops keep their names through synthesis, so every cell can be given a unit by its flops and
the vote of its neighbours. A trial held each pair of lanes in its channel (reaching 100 um into both
corridors) and every other cell outside the channels.

Global placement could not hold the regions. It counts every macro of the core inside each region
(``GPL-0019`` gave a utilization of -14%) and diverged (``GPL-0307``) at densities 0.6 and 0.7. The trial
therefore legalized the cells into fences after an unconstrained global placement. That worked, with 14,670
cells moved and 0 cells in wrong regions, but the lanes then filled 52 to 62% of their channels and their
mouths. Global routing with Metal2 and Metal3 derated by 0.3 and the rest by 0.15 gave::

    run 4 placement:     Metal2 2,254  Metal3   196  Metal4  4,557  Metal5   248  total  7,255
    lanes in regions:    Metal2 8,403  Metal3 3,470  Metal4 20,560  Metal5 2,235  total 34,668

Regions were dropped. The demand across the strips comes from nets between the lanes, the selector and
the engine, which the plan places in the corridors and the centre channel. The placer has no model of a
wire that must go round the column.

Routing layer derating
----------------------

Three trial routes of the run 4 placement, each stopped after ten rounds of congestion repair (five for the
first), differ only in derating. Metal2 and Metal3 are the cells' access layers, and derating them moved
vertical demand onto Metal4, which the corridors then lacked::

    Metal2 0.65, Metal3 0.5, above 0.15:   17,584
    Metal2 0.3,  Metal3 0.3, above 0.15:    7,255
    Metal2 0.15, Metal3 0.15, above 0.1:    3,557

The routing stage uses the last.

Clock tree trials
-----------------

The first tree left the slow corner 3.2 ns short, on the enable of ``u_map_manager.u_map_gate``. The tree
builder had moved that clock gate from (585, 404) um to (706, 1030) um, the middle of its 746 loads, so its
enable wire grew from 5 fF to 133 fF. The clock stage now locks every clock gate before the tree is built.
With that, the worst path is -2.33 ns, still on the same gate::

    u_map_manager.drop_middle[8]/CLK       3.966 ns   behind u_context_gate
    u_map_manager.u_map_gate.u_cell/CLK    1.280 ns
    library setup time                     0.226 ns
    slack                                 -2.326 ns

The gate's loads spread over the egress band, the ingress band and the map manager, so the tree below it
is 8 to 9 levels deep and the builder clocks the gate 2.7 ns before the registers that compute its enable.
The clock gate of lane 5 misses by 1.43 ns on the same kind of path. A trial that copied every gate of over
40 loads once for each 40,
placed at the middle of its group (77 gates, 147 copies), shortened the mean insertion delay from 3.78 to
3.13 ns but left the copies of the map gate at -3.18 ns, since their enable now fans out over the core. It
was dropped. Setup repair after the tree moved the worst slack from -2.36 to -2.25 ns in 40 rounds and was
stopped. The clock stage therefore repairs hold only.

Run 5
-----

Run 5 is the first run to the final views. Its clock tree leaves::

    report: clock arrivals flops   8265 pins  min  1.008  mean  3.781  max  4.158 ns
    report: clock arrivals gates    122 pins  min  0.333  mean  2.822  max  3.449 ns
    report: clock arrivals srams     16 pins  min  3.845  mean  3.947  max  4.095 ns
    report: slow  setup WNS   -2.356 ns  TNS   -229.527 ns  hold WNS    0.040 ns
    report: typ   setup WNS    0.315 ns  TNS      0.000 ns  hold WNS    0.034 ns
    report: fast  setup WNS    1.440 ns  TNS      0.000 ns  hold WNS   -0.005 ns

Hold repair added 3,916 buffers, most of them on the SRAM inputs, whose hold reaches 1.15 ns at the slow
corner because the SRAM clock pins arrive 0.16 ns after the flops on average. The own clock check
(``scripts/check_clock_tree.tcl``, estimated parasitics) gives a core skew of 0.506, 0.575 and 0.584 ns at
the slow, typical and fast corners, inside the 0.6 ns target, and a mean insertion delay of 4.06, 2.77 and
2.05 ns. 44 register clock pins have a slew above 150 ps, the worst 0.50 ns on the core reset synchronizer,
on small gated nets that the tree builder left unbuffered.

The non-default rules that the tree builder gives its clock nets made the global router drop the rule of a
few congested clock nets after each set of 20 rounds and start again, for over 40 minutes. The routing
stage now takes the rules off the 385 clock nets first. Global routing then leaves, after 12 rounds::

    Metal2  1,619   Metal3  327   Metal4  3,944   Metal5  503   total 6,393 overflow, 8,873,424 um of wire

The overflow (below, summed over 28.8 um tiles, full red at 40) lies on the four lower strips, worst on
the strip below the centre channel. Those are nets between the centre channel and the egress band, which
cross the strips instead of going round the column through the corridors. The upper half of the column
carries almost none.

.. image:: images/route_overflow.png

Antenna repair on these routes found 577 violations, inserted 457 diodes and 437 jumpers, and then
rerouted 1,263 nets for over 25 minutes without an end while the overflow stayed. It was stopped and the
stage leaves antennas to ``check_antennas`` after detailed routing.

Timing on the global routes shows what the detours cost. Nets that placement estimated as straight now run
round the column behind buffers sized for the straight wire::

    report: slow  setup WNS  -12.621 ns  TNS  -8178.736 ns  hold WNS   -2.415 ns
    report: typ   setup WNS   -5.567 ns  TNS   -348.591 ns  hold WNS   -2.017 ns
    report: fast  setup WNS   -1.378 ns  TNS     -3.518 ns  hold WNS   -1.830 ns

The worst path runs from ``u_map_manager.drop_k[0]`` in the egress band to the clock gate of lane 5. No
repair was made on the global routes in this run, since incremental rerouting with overflow did not end.

Detailed routing was first given 64 rounds, then 10. Its first round alone takes about 25 minutes on 14
threads, and had 36,393 violations at 70% of that round. The stage now stops after two rounds (rounds 0
and 1; ``-droute_end_iter 1`` includes round 1) and reports what remains::

    round 0:  92,027 violations
    round 1:  55,225 violations, 21.5 minutes

    Viol/Layer        Via1 Metal2   Via2 Metal3 Metal4   Via4 Metal5
    Cut Spacing          1      0      1      0      0    258      0
    Metal Spacing        0  11780      0    248   1938      0    168
    Short                0  28909      2   3566   6992      0   1360

    Total wire length = 7400095 um, vias 554,949, nothing on TopMetal1 or TopMetal2
    check_antennas: 605 net violations, 677 pin violations

Most violations are Metal2 shorts and spacing, under the overflowed strips and their mouths. The routed
design is not usable as it stands; it serves the first whole sign-off run, which shows every check that the
layout fails.

The final stage writes the database, DEF and netlist, extracts parasitics with the kit's rules and times
the design in mode ``free``::

    report: slow  setup WNS  -15.613 ns  TNS -15703.110 ns  hold WNS   -2.545 ns
    report: typ   setup WNS   -7.405 ns  TNS  -1224.521 ns  hold WNS   -1.999 ns
    report: fast  setup WNS   -2.524 ns  TNS    -11.486 ns  hold WNS   -1.593 ns
    report: 65504 cells, cell area 1167225 um2, macro area 714375 um2, utilization 61.7%
    gds: 177372 instances, 603016 vias and 242 port labels match the DEF (42 s)

The picture below is the routed design. The sign-off run on these views is recorded in :doc:`signoff`.

.. image:: images/final_layout.png

.. list-table:: Before and after routing, slow corner
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Core skew (ns)
   * - Placement, run 4, ideal clocks
     - -0.126
     - -0.725
     -
   * - Clock tree with hold repair, estimated wires
     - -2.356
     - 0.040
     - 0.506
   * - Global routes, estimated from the routes
     - -12.621
     - -2.415
     -
   * - Detailed routes, extracted (sign-off, func)
     - -17.634
     - -2.879
     - 3.651

Not run in this pass: setup or hold repair after the tree or on the global routes, antenna repair, and any
round of detailed routing after the second.

Run 6: routing round the column
===============================

Run 6 keeps the placement and clock tree of run 5 and changes only the routing stages. The trials below,
each a trial global route of ten rounds unless stated, decided that.

Where the overflow of run 5 lay
-------------------------------

Each overflowed cell of the global routing grid was sorted by whether it lies over the column or in a
corridor and whether its capacity is zero. In a trial route of the unconstrained global placement, legalized
(the placement that run 4 repaired), with Metal2 and Metal3 derated by 0.15 and the rest by 0.1::

    vertical, over the strips (capacity 0):   2,632 of 3,076
    vertical, in the corridors:                   2
    horizontal, anywhere:                       442

The corridors beside the strips carried almost no vertical overflow. The global router sends the nets
that it cannot fit into the corridors straight across the strips instead. Counting, for each strip, the
nets with pins both above and below it gives the vertical demand that the two corridors must carry::

    strip      0     1     2     3     4     5     6     7
    nets     876 1,362 1,398 1,511 1,174 1,137 1,026   615

Every cell was given a unit, flops by name and logic by the vote of its neighbours. The intake, which
holds about 15,000 cells along the whole west corridor, is the largest source, about 300 nets at each
strip; each lane contributes 50 to 320 where its cells lie on both sides of a strip.

Trials that moved cells, rejected
---------------------------------

Two ways of keeping the lanes in their channels were tried on the same global placement::

    lanes spread over their channels by rank, fenced (reaching 80 um into the corridors):  16,626
    only the 4,866 lane cells on the wrong side of their strip moved into their channel:     10,753
    unchanged placement:                                                                      3,076

Both moves raised the demand across the strips (to about 2,000 nets at strips 1 to 3 for the first),
since the lanes' other connections then crossed instead. A second global placement of the remaining cells
with the lanes held fixed did not converge (its overflow stayed between 0.27 and 0.31 for 2,000 rounds, at
densities 0.6 and 0.7). With Metal2 and Metal3 derated by 0.05 and the rest not at all, moving only the
2,640 cells of lanes 3 and 4 out of the centre channel into their own channels gave 3,688 overflows
against 806 for the unchanged placement, with 8% more wire.

Another trial split every signal net at the corridors: for each zone of the column (the egress band, the
lane channels, the centre channel, the ingress band) that held loads of a net other than the driver's own,
a buffer in the corridor at that zone's mouth took those loads, so that each piece of the net stays within
one zone or one corridor. It split 3,550 nets with 4,073 buffers, and made the routes no better::

    derating 0.15 / 0.15 / 0.1 / 0.1:   5,553 with the buffers,  3,076 without
    no derating:                          593 with the buffers,    469 without, 7.99 against 7.33 m of wire

The global router still took many of the split nets across the strips, on two-pin pieces whose other
bend runs in a corridor. It was dropped.

The same split applied to the clock was tried twice on run 5. Splitting the built tree's nets raised the
mean insertion delay from 3.78 to 4.98 ns and the latest register to 6.65 ns, since the tree had been
balanced on straight wires. Splitting the clock nets before the tree was built left 161 nets crossing a
strip, against 395, but the tree builder no longer balanced the zones against each other: the own clock
check gave a core skew of 1.04 ns at the slow corner, against 0.51. Both were dropped. The planned trunk
(spines in the corridors, branches into each channel from both ends) remains open.

The global router's second engine (``global_route -use_cugr``) finished in 11 seconds with 54,540 units
of wire overflow and was not pursued.

Derating
--------

The trials above point at derating. With Metal2 and Metal3 derated by 0.15 and the rest by 0.1, the
corridors' vertical tracks fell short of the demand; with none, nearly all of it fitted. Run 6 therefore
derated Metal2 and Metal3 by 0.05, the layers through which the cells' pins are reached, and Metal4 and
Metal5 not at all.

Global routing of run 6 leaves, after 12 rounds::

    Metal2  768   Metal3  213   Metal4  1,575   Metal5  381   total 2,937 overflow, 8,704,627 um of wire

against 6,393 in run 5. With no derating at all, a trial of the same clock tree left 2,181. Before the clock
tree, the same placement had left 469, so the tree's nets and the 3,916 hold buffers beside the SRAM pins
add most of what remains. The overflow lies on the strip below the centre channel and, more thinly, on the
other strips of the lower half.

Timing on these routes::

    report: slow  setup WNS   -8.447 ns  TNS  -7432.252 ns  hold WNS   -1.647 ns
    report: typ   setup WNS   -2.857 ns  TNS   -182.004 ns  hold WNS   -1.453 ns
    report: fast  setup WNS   -0.176 ns  TNS     -0.344 ns  hold WNS   -1.284 ns

The worst paths end on the lanes' clock gates, from the map manager, through gates sized for a straight
wire that now drive up to 235 fF round the column. A trial repair on the global routes (``repair_design``
with incremental global routing) stopped at once with ``GRT-0183`` (heap underflow in 3D maze routing) on
the enable net of lane 7's write gate, so the routes go to the detailed router unrepaired.

Detailed routing of run 6 was given six rounds and stopped after two, since each took about 40 minutes
and the count fell more slowly than in run 5::

    round 0:  113,739 violations  (run 5:  92,027)
    round 1:   75,894 violations  (run 5:  55,225)

    Viol/Layer        Via1 Metal2   Via2 Metal3 Metal4   Via4 Metal5
    Cut Spacing          2      0      0      0      0     63      0
    Metal Spacing        0  15979      0    485   1330      0    270
    Short                0  42792      6   7609   4947      3   2398

(The Metal1 and Via3 columns, with at most 2 markers each, are left out.)

The global routes of run 6 had filled Metal2 and Metal3 further than the detailed router can use beside
the cells' pins, so less derating moved the problem from the global to the detailed router. The routing
stage is back at the derating of run 5, and run 6 produced no final views.

Run 7: SRAMs clocked early
==========================

The hold buffers of run 5 sat beside the SRAM pins in the lane channels, where Metal2 and Metal3 are
fullest. The clock stage now moves each SRAM clock pin up its branch to the first net that arrives at least
1 ns earlier and still has a free load. In a trial on the run 5 placement::

    report: clock arrivals srams     16 pins  min  3.844  mean  3.937  max  4.092 ns   (balanced)
    report: clock arrivals srams     16 pins  min  2.732  mean  2.910  max  3.084 ns   (moved)
    [INFO RSZ-0032] Inserted 1236 hold buffers.                                      (run 5: 3,916)
    report: slow  setup WNS   -2.339 ns  TNS   -226.712 ns  hold WNS    0.047 ns
    report: 62824 cells, cell area 1123462 um2, macro area 714375 um2, utilization 60.2%

Setup at the slow corner is unchanged (the clock gates' enables still bind), and 43,800 um2 of hold
buffers are gone. With run 6's derating, the trial's global route left 2,801 overflows against 2,937.

Run 7 runs the committed flow from the placement of run 4 with the SRAMs clocked early and the routing
settings of run 5. Its clock stage repeats the trial's figures exactly. Global routing leaves::

    Metal2  1,755   Metal3  337   Metal4  3,646   Metal5  481   total 6,219 overflow, 8,820,554 um of wire

    report: slow  setup WNS   -7.842 ns  TNS  -6984.776 ns  hold WNS   -1.980 ns
    report: typ   setup WNS   -2.814 ns  TNS   -285.021 ns  hold WNS   -1.704 ns
    report: fast  setup WNS   -0.164 ns  TNS     -0.240 ns  hold WNS   -1.479 ns

against 6,393 overflows and -12.621 ns at the slow corner in run 5. The overflow still lies on the strips
of the lower half, worst below the centre channel (below, summed over 28.8 um tiles, full red at 40).

.. image:: images/route_overflow_7.png

Detailed routing of run 7 stops after two rounds, as in run 5::

    round 0:  89,718 violations  (run 5:  92,027)
    round 1:  54,533 violations, 19.9 minutes  (run 5:  55,225)

    Viol/Layer      Metal2   Via2 Metal3 Metal4   Via4 Metal5
    Cut Spacing          0      1      0      0    264      0
    Metal Spacing    11964      0    257   1647      0    179
    Short            28772      0   3488   6594      1   1362

    Total wire length = 7380756 um, vias 542,760
    check_antennas: 664 net violations, 738 pin violations

The final stage times the extracted design in mode ``free``::

    report: slow  setup WNS  -10.236 ns  TNS -14744.139 ns  hold WNS   -2.123 ns
    report: typ   setup WNS   -4.202 ns  TNS  -1076.945 ns  hold WNS   -1.684 ns
    report: fast  setup WNS   -0.693 ns  TNS     -3.032 ns  hold WNS   -1.350 ns
    report: 62824 cells, cell area 1123462 um2, macro area 714375 um2, utilization 60.2%
    gds: 178127 instances, 590827 vias and 242 port labels match the DEF (34 s)

.. list-table:: Runs 5 and 7, slow corner unless stated
   :header-rows: 1

   * - Figure
     - Run 5
     - Run 7
   * - Hold buffers
     - 3,916
     - 1,236
   * - Cell area (um2)
     - 1,167,225
     - 1,123,462
   * - Global route overflow
     - 6,393
     - 6,219
   * - Setup WNS on the global routes (ns)
     - -12.621
     - -7.842
   * - Violations after two rounds of detailed routing
     - 55,225
     - 54,533
   * - Setup WNS after extraction, mode free (ns)
     - -15.613
     - -10.236
   * - Hold WNS after extraction, mode free (ns)
     - -2.545
     - -2.123

The layout is still not usable, for the same reason as run 5: the nets that cross the column do not fit
the corridors at the derating that the detailed router needs. Not run in this pass: setup or hold repair
after the tree or on the global routes, antenna repair, and any round of detailed routing after the
second. The sign-off run on these views is recorded in :doc:`signoff`.
