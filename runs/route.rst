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
