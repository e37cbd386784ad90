Runs
====

Each row is a run that decided something. WNS and TNS are slow-corner setup in mode ``func``, hold is the
worst hold slack over the slow, typical and fast corners, and area is standard-cell area without macros.
Placement figures use estimated wire parasitics and ideal clocks, clock tree figures estimated wires with
the built tree. Overflow is that of the global route, DRC the detailed router's count after its last
round. The figures of runs 5 and 7 after routing are sign-off's, with extracted parasitics; run 12's routing row gives the flow's own timing of the extracted layout (``final.tcl``).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - :doc:`trial_synthesis`
     - c5272b2
     - synthesis
     -
     -
     -
     -
     -
     - 679,789
   * - :doc:`place` 1
     - c5272b2
     - placement, no setup repair
     - -19.77
     - -21,458
     - -0.71
     - not run
     - not run
     - 921,245
   * - :doc:`place` 2
     - 2922eb0
     - placement, timing-driven, setup repair
     - -1.08
     - -314
     - -0.72
     - not run
     - not run
     - 981,656
   * - :doc:`place` 3
     - a4e25e8
     - placement, timing-driven, setup repair
     - -0.364
     - -5.27
     - -0.73
     - not run
     - not run
     - 966,758
   * - :doc:`place` 4
     - a4e25e8
     - placement, setup repair, chained buffers removed
     - -0.126
     - -2.43
     - -0.73
     - not run
     - not run
     - 966,201
   * - :doc:`route`, regions trial
     - a4e25e8
     - placement with lanes fenced into their channels, trial global route, rejected
     - not timed
     - not timed
     - not timed
     - 34,668
     - not run
     - not measured
   * - :doc:`route` 5, clock tree
     - a4e25e8
     - clock tree, hold repair
     - -2.356
     - -229.5
     - -0.005
     - not run
     - not run
     - 1,167,225
   * - :doc:`route` 5
     - a4e25e8
     - final views and GDS, detailed routing stopped after two rounds, whole sign-off run (:doc:`signoff`)
     - -17.63
     - -12,420
     - -2.88
     - 6,393
     - 55,225
     - 1,167,225
   * - :doc:`route`, feedthrough trial
     - a4e25e8
     - global placement with every signal net split at the corridors, trial global route, rejected
     - not timed
     - not timed
     - not timed
     - 5,553
     - not run
     - not measured
   * - :doc:`route` 6
     - a4e25e8
     - run 5 tree, global route with less derating, detailed routing stopped after two rounds, rejected
     - -8.447 (global routes)
     - -7,432 (global routes)
     - -1.647 (global routes)
     - 2,937
     - 75,894
     - 1,167,225
   * - :doc:`route` 7, clock tree
     - a4e25e8
     - clock tree with the SRAMs 1 ns early, hold repair
     - -2.339
     - -226.7
     - 0.003
     - not run
     - not run
     - 1,123,462
   * - :doc:`route` 7
     - a4e25e8
     - final views and GDS, detailed routing stopped after two rounds, whole sign-off run (:doc:`signoff`)
     - -11.89
     - -11,340
     - -2.40
     - 6,219
     - 54,533
     - 1,123,462
   * - :doc:`floorplan` 8
     - a4e25e8
     - columns floorplan, placement, trial global route
     - -0.046
     - -0.152
     - -0.510
     - 22,415
     - not run
     - 999,074
   * - :doc:`floorplan` 9
     - 3716eb2
     - spine moves in RTL, TopMetal1 in the router's range, placement, trial global route
     - -0.162
     - -0.504
     - -0.566
     - 4,595
     - not run
     - 998,769
   * - :doc:`floorplan` 9, routability
     - 3716eb2
     - routability-driven placement, trial global route at the old derating, then Metal4 and Metal5 at 0
     - -0.097
     - -0.573
     - -0.540
     - 3,455, then 475
     - not run
     - 1,001,182
   * - :doc:`floorplan` 11
     - ef5d9c7
     - registered gate enables, routability placement, Metal4 and Metal5 at 0, trial global route
     - -0.167
     - -0.449
     - -0.450
     - 473
     - not run
     - 1,014,224
   * - :doc:`floorplan` 11, clock tree
     - ef5d9c7
     - clock tree from the north centre, SRAMs 1 ns early, hold repair, global route after the tree
     - -0.992
     - -133.0
     - -0.010
     - 1,452
     - not run
     - 1,167,350
   * - :doc:`floorplan` 11, routing trial
     - 5f2c2ef
     - global route without repair, two rounds of detailed routing, then stopped
     - not timed
     - not timed
     - not timed
     - 1,452
     - 100,091 (second round)
     - 1,167,350
   * - :doc:`floorplan` 12
     - 5f2c2ef
     - default vias named, Metal2 and Metal3 at 0.2, routability placement, trial global route
     - -0.309
     - -3.266
     - -0.471
     - 65
     - not run
     - 1,014,847
   * - :doc:`floorplan` 12, clock tree
     - 5f2c2ef
     - clock tree, SRAMs 1 ns early, setup sizing on the worst fifth, hold repair
     - -0.658
     - -47.9
     - 0.016
     - not run
     - not run
     - 1,167,886
   * - :doc:`floorplan` 12, routing
     - 5f2c2ef
     - global route after the tree (30 rounds, no repair), two detailed routing iterations, no antenna repair, repair stage stopped (DRT-1010), final views
     - -3.894
     - -2,104.3
     - -1.151
     - 760
     - 103,255
     - 1,167,886
   * - :doc:`floorplan` 13
     - 5f2c2ef
     - lane and selector registers and SRAM tie cells anchored at their bits for global placement, trial global route at 0.3/0.25/0.05/0.05
     - -0.002
     - -0.002
     - -0.689
     - 0
     - not run
     - 990,702
   * - :doc:`floorplan` 13, clock tree
     - 5f2c2ef
     - clock tree, SRAMs 1 ns early, setup sizing on the worst fifth, hold repair; global route after the tree
     - -0.383
     - -4.418
     - 0.022
     - 0
     - not run
     - 1,159,710
   * - :doc:`floorplan` 13, routing
     - 5f2c2ef
     - detailed routing to zero violations (10 iterations), antenna repair (821 diodes, 4 violations left after 8 rerouting iterations); repair stage stopped (DRT-1010); timing on the global routes
     - -1.019
     - -203.2
     - -0.633
     - 0
     - 0, then 4
     - 1,159,710
   * - :doc:`floorplan` 14
     - 5f2c2ef
     - run 13's flow from an empty build folder, through placement and the tree (identical to run 13's), global route after the tree
     - -0.383
     - -4.418
     - 0.022
     - 0
     - not run
     - 1,159,710
   * - :doc:`floorplan` 14, routing
     - 5f2c2ef
     - detailed routing to zero violations (6 iterations), antenna stage (774 diodes), repair stage (sizing, pin swaps, 559 hold buffers), rerouting stage; sign-off's timing of the final layout
     - -5.863
     - -758.8
     - -0.536
     - 0
     - 0
     - 1,184,558
   * - :doc:`floorplan` 15, round 1
     - 5f2c2ef
     - repair on run 14's final layout with its own extraction (3 clock buffers split, 14 buffers, sizing, swaps, hold), incremental rerouting of 650 nets; the flow's timing of round 1's extraction
     - -1.670
     - -436.4
     - -0.571
     - not read
     - 322
     - not read
   * - :doc:`floorplan` 15, round 2
     - 5f2c2ef
     - repair on round 1's extraction with new and changed nets estimated (11 buffers, sizing, swaps, 143 hold buffers), 737 nets rerouted from a whole global route; sign-off's timing of the final layout
     - -1.754
     - -609.6
     - -0.116
     - with congestion (GRT-0115)
     - 0
     - 1,190,468
   * - :doc:`floorplan` 16, tree
     - 5f2c2ef
     - run 15's placement; a driver beside each of the 131 clock gates before the tree, 402 spread leaves split with 504 buffers after it, SRAMs 1 ns early, setup sizing, 1,094 hold buffers
     - -0.400
     - -16.1
     - +0.013
     - 0
     - not run
     - 1,173,554
   * - :doc:`floorplan` 16, first detailed route
     - 5f2c2ef
     - detailed routing to zero violations (11 iterations); own clock check on its extraction: core skew 0.622 ns at slow (run 15's tree at the same stage: 1.317 ns)
     - not read
     - not read
     - not read
     - 0
     - 0
     - 1,173,554
   * - :doc:`floorplan` 16, final
     - 5f2c2ef
     - antenna stage (948 diodes), two repair rounds from a whole global route (2,185 and 681 nets rerouted), antenna stage after them (58 diodes, none left); sign-off's timing of the final layout
     - -2.912
     - -338.8
     - met
     - 0
     - 0
     - 1,195,180
   * - :doc:`floorplan` 17, first try
     - 5f2c2ef
     - run 16's tree and first routes; repair rounds and antenna stage rerouted with no congestion iterations (2,185 and 583 nets); 18 shorts left on one net guided over an ingress map; sign-off's timing group alone
     - -0.779
     - -88.1
     - +0.045
     - 393 in a 3% sample, local
     - 18
     - 1,194,984
   * - :doc:`floorplan` 17, final
     - 5f2c2ef
     - as the first try, with the macros closed below Metal5 to the rerouting global route and a second pass for the nets still guided over one (2,185 and 557 nets, none grown by over 50 fF), antenna stage (60 diodes, one net left); sign-off's timing of the final layout
     - -0.615
     - -71.8
     - +0.046
     - local, not counted
     - 0
     - 1,194,931
   * - :doc:`floorplan` 18
     - 5f2c2ef
     - run 17's first routes; repair rounds and final report at sign-off's corner capacitance (1.12 at slow, 0.88 at fast), 3,240 and 1,089 nets rerouted, antenna stage in two rounds (69 diodes, none left); sign-off's timing and antenna checks alone
     - -0.469
     - -3.41
     - -0.022
     - local, not counted
     - 0
     - 1,197,865
   * - :doc:`floorplan` 18, protection-reserve revision
     - 5f2c2ef
     - ECO stage on run 18's base with a new flop's input taken from the base (188 cells added, proved equal to its synthesis); sign-off's timing, antenna and frozen checks alone
     - -0.496
     - -7.98
     - -0.023
     - local, not counted
     - 0
     - 1,200,342
   * - Release 1.0
     - 5f2c2ef
     - ``make signoff`` on a clean clone of ``68e1569``: both revisions from the sources, both sign-offs, every own check, the views of both (5 h 42 min); every recorded figure equal to run 17's
     - -0.615
     - -71.8
     - +0.046
     - local, not counted
     - 0
     - 1,194,931
   * - :doc:`floorplan` 18, third round (trial)
     - 5f2c2ef
     - run 18's antenna stage; third repair round with buffering on every violating endpoint (681 nets rerouted), two antenna rounds (6 diodes); sign-off's timing and electrical checks alone, scratch folder
     - -0.235
     - -2.16
     - -0.018
     - local, not counted
     - 0
     - 1,199,933
   * - :doc:`floorplan` 18, fourth round (trial)
     - 5f2c2ef
     - the third round's layout; a fourth round of its kind (301 nets rerouted), two antenna rounds; the flow's final timing (rejected)
     - -0.772
     - -9.6
     - -0.061
     - local, not counted
     - 0
     - 1,200,910
   * - :doc:`floorplan` 18, hold stage (trial)
     - 5f2c2ef
     - the third round's layout; the last hold stage (6 hold buffers, 2 delay cells before endpoints, 54 nets rerouted), an antenna round; sign-off's timing and electrical checks alone, scratch folder
     - -0.235
     - -2.17
     - +0.043
     - local, not counted
     - 0
     - 1,200,062
   * - :doc:`floorplan` 19
     - 5f2c2ef
     - run 18's placement; the tree with the delay buffers that delayed only clock gates moved below them and those without loads removed (``c2b2ea1``), then every stage to the GDS, the third round and the hold stage included (resumed at ``ce235b9``); sign-off's timing, electrical and antenna checks alone: one net over an antenna rule, 4 slew and 31 capacitance misses at slow; own checks: idle power 18.6%, skew 0.802, 0.662, 0.546 ns, the four kept intake gates miss their enables (worst -0.282 ns)
     - -0.317
     - -7.27
     - +0.044
     - 0
     - 0
     - 1,197,382
   * - :doc:`floorplan` 19, skew stage (trial)
     - 5f2c2ef
     - run 19's antenna stage ``5_7_antenna``; the skew stage (``route_skew.tcl``) planned and timed on the extraction, scratch folder, not routed: skew 0.800 to 0.679 ns at slow with 48 cells (44 on the register tree); a root driver beside the clk pin, routed and extracted, 0.800 to 0.780 ns (left out)
     -
     -
     -
     -
     -
     -
   * - :doc:`floorplan` 20
     - 5f2c2ef
     - run 19's antenna stage; the skew stage (48 delay cells on the early clock branches, ``e482d9e``) before the third round, the antenna rounds, the hold stage (finished by recipe commands after the port fix of ``37e0119``) and the final stage; sign-off's timing, electrical and antenna checks alone: no antenna, 1 slew and 31 capacitance misses at slow; own checks: skew 0.689, 0.592, 0.494 ns, three kept intake gates miss (worst -0.168 ns), idle power 19.6%; the stage left out of the flow
     - -0.508
     - -8.03
     - +0.068
     - 0
     - 0
     - 1,200,779
   * - :doc:`floorplan` 19, clock-pin slew (trial)
     - 5f2c2ef
     - run 19's final layout; a buffer at the centre of the registers whose far leaf leaves them over 0.17 ns of clock slew at slow (4 nets, 19 registers, 74 nets routed again), then the final stage, scratch folder; sign-off's timing, clocks and electrical checks alone: every clock pin within its limit (worst 133 ps at typical), 4 slew and 30 capacitance misses at slow
     - -0.317
     - -7.34
     - +0.042
     - local, not counted
     - 0
     - 1,197,477
   * - :doc:`signoff`, run 19 rebuilt
     - 5f2c2ef
     - ``make gds`` at ``f666394`` from an empty build folder, the clock-slew stage in the chain: the same final layout as run 19 with the clock-slew stage; sign-off's timing, clocks, electrical and antenna checks alone, with ``signoff/pending`` keyed by the failing items
     - -0.317
     - -7.34
     - +0.042
     - 0
     - 0
     - 1,197,477
   * - :doc:`signoff`, run 19 whole sign-off and its revision
     - 5f2c2ef
     - ``signoff run --record -j 7 signoff/barreleye_rc.toml`` at ``9f437fb`` on the build folder of the ``make gds`` at ``f666394``: ``SIGNOFF OPEN``, 26 checks passed, antenna, slack and electrical open; ``make eco eco_equivalence`` on that base (193 cells added, proved equal) and the revision's timing, clocks, electrical, antenna and frozen checks alone: setup -0.397 ns at slow on 68 endpoints, 4 slew and 32 capacitance misses at slow, antenna, frozen and clocks pass
     - -0.317
     - -7.34
     - +0.042
     - 0
     - 0
     - 1,197,477
   * - :doc:`floorplan` 21, electrical stage (trial)
     - 5f2c2ef
     - run 19's ``5_13_slew``; the first form of ``route_electrical.tcl`` (102 drivers of drive 1 resized, 377 nets routed again), one antenna round and the final stage, scratch folder; sign-off's timing, clocks, electrical and antenna checks alone: every slew and capacitance item met, hold -0.023 ns at fast, 6 nets over an antenna rule (figures in this row); a second antenna round and the final stage: no net over a rule, no router violation, routing clean, setup -0.308 ns (57 endpoints, TNS -7.68 ns), hold -0.012 ns at fast on 2 endpoints, every slew and capacitance item met; the hold stage and the final stage after that: hold met (+0.058 ns), every slew and capacitance item met, routing clean, setup -0.308 ns (57 endpoints, TNS -7.64 ns), one net over an antenna rule
     - -0.323
     - -8.19
     - -0.023
     - local, not counted
     - 7
     - 1,197,776
   * - :doc:`floorplan` 21
     - 5f2c2ef
     - ``make gds`` at ``9f437fb`` in run 19's build folder, with the stage and Makefile targets that the next commit lands (then uncommitted; the stage's comments and the chain's end changed since): the second form of the stage (hold repair on estimates, 17 delay cells) and two antenna rounds before the final stage; sign-off's checks alone: every slew and capacitance item met, 3 nets over an antenna rule, 107 shorts and 33 spacing violations where lane 4's read-data nets cross the spine; out of the chain, the final stage rebuilt from ``5_13_slew``
     - -0.265
     - -5.31
     - -0.031
     - local, not counted
     - 202
     - 1,198,135
   * - :doc:`floorplan` 22
     - 5f2c2ef
     - ``make cts`` and ``make gds`` from synthesis with the scripts of ``90afa47``: a diode within 50 um of every SRAM input and every load of an SRAM output (2,080 after placement, 598 moved and 16 added after the tree, all held), resumed at ``710fcbf`` (an antenna round after the clock-slew stage, names that read as Verilog) and ``2ff3683`` (the hold stage again and one more antenna round); whole base sign-off at ``2ff3683``: 26 checks passed, no net over an antenna rule, 8 slew and 37 capacitance misses at slow, 7 at typical; GDS antenna check: none at a memory, 2 instances at 200.5 and 200.4 on Metal4; own checks: skew 0.685, 0.567, 0.458 ns, two intake progress gates miss their enables (worst -0.159 ns), idle power 19.0%
     - -0.319
     - -5.26
     - +0.048
     - 0
     - 0
     - 1,205,470
   * - :doc:`signoff`, run 22's revision
     - 5f2c2ef
     - ``make eco eco_equivalence`` at ``2ff3683`` on run 22's base (196 cells added, proved equal); sign-off's timing, clocks, electrical, antenna, frozen and routing checks alone: antenna, frozen, routing and clocks pass, the base's slew and capacitance misses; own checks: skew 0.692, 0.571, 0.462 ns, idle power 19.1%, the GDS antenna check the base's two instances
     - -0.418
     - -9.61
     - +0.047
     - local, not counted
     - 0
     - 1,208,006
   * - :doc:`floorplan` 22, margin antenna rounds
     - 5f2c2ef
     - ``make gds`` at ``42b949e`` from run 22's ``5_16_hold_antenna``: two antenna rounds that take a net within 2.5% of a rule as over it (14 diodes, then 2 on the one net the first left over a rule), the final stage and the GDS; whole base sign-off: ``SIGNOFF OPEN``, 27 checks passed, slack and electrical open (8 slew and 36 capacitance misses at slow, 7 at typical); both own antenna checks pass; own checks: skew 0.688, 0.568, 0.459 ns, two intake progress gates miss their enables (worst -0.161 ns), idle power 19.0%
     - -0.318
     - -5.18
     - +0.048
     - 0
     - 0
     - 1,205,600
   * - :doc:`signoff`, revision on run 22's final base
     - 5f2c2ef
     - ``make eco eco_equivalence`` at ``42b949e`` (194 cells added, proved equal); sign-off's timing, clocks, electrical, antenna, frozen and routing checks alone: antenna, frozen, routing and clocks pass, the base's slew and capacitance misses; own checks: skew 0.691, 0.571, 0.461 ns, idle power 19.1%, both antenna checks pass
     - -0.407
     - -8.73
     - +0.047
     - local, not counted
     - 0
     - 1,208,071
