Sign-off runs
=============

Release 1.0
-----------

``make signoff`` on a clean clone of ``68e1569`` with an empty build folder, 07:52 to 13:35: the base's
flow to GDS (3 hours), then its sign-off (``signoff run --record -j 7 signoff/barreleye_rc.toml``, 62
minutes, the DRC deck 61 of them) beside the revision's ECO stage (90 minutes to its equivalence proof),
then the revision's sign-off (``-j 12``, 51 minutes), the own checks and the views of both. Both ended ``SIGNOFF OPEN``, the base with
24 checks passed and antenna, slack, clocks and electrical open, the revision with 26 passed and slack,
clocks and electrical open. ``lock`` was not applicable in the clone, which has no ``../shared/lock``
beside it (run 17 counted it among its passes). Every figure that the two runs recorded in
``runs/signoff.csv`` equals run 17's, and every item's text below is run 17's; the sections on run 17 give
them.

Run 19, whole sign-off; its revision, timing, electrical, antenna and frozen checks
--------------------------------------------------------------------------------------

``signoff run --record -j 7 signoff/barreleye_rc.toml`` at ``9f437fb`` on the build folder of the ``make
gds`` at ``f666394`` (run 19 with the clock-slew stage), 32 minutes (``drc`` the last to end), beside
the revision's ECO stage: ``SIGNOFF OPEN``, 26 checks passed, and antenna, slack and electrical open with
the items and figures of the section below, each under its row. ``drc`` (3 of 3), ``lvs`` (12 of 12),
``ir`` (2 of 2), ``routing``, ``parasitics``, ``gatesim``, ``equiv``, ``mutants`` and the others pass. The
figures it wrote to ``runs/signoff.csv`` for the base are run 19's: setup -0.3172 ns, hold +0.0421 ns,
power 52.96 mW, wire 6,167,800 um, cell area 1,197,480 um2. Its own checks (``make check_final
check_gates``) were not run in this session; their run 19 figures stand (``runs/floorplan.rst``).

``make eco eco_equivalence`` at ``9f437fb`` built the revision on that base in 90 minutes: 193 cells added,
none removed, resized or moved (``eco_diff`` PASS against 250), the final netlist proved equal to the
patched synthesis. ``signoff run signoff/barreleye_rc_eco.toml --only
slack,clocks,electrical,antenna,frozen -j 6 --out build/signoff/eco_keyed``, 4 minutes, no sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - Items
     - Failing items
   * - antenna, frozen, clocks
     - 1 of 1, 11 of 11, 16 of 16 pass
     - None. No net over a rule, the base's frozen items unchanged, every clock pin within its slew limit
   * - slack
     - 38 of 40 pass
     - ``setup/func/slow_1p08V_125C``: -0.3967 ns from ``u_registers.debug_write`` to
       ``u_registers.bridge_rdata[5]``, 68 of 18,229 endpoints, 9.344 ns in all (on run 18's base -0.496
       ns, 45). Hold met in both modes at every corner; its pending row, from run 18's revision, had
       nothing under it and is removed
   * - electrical
     - 11 of 19 pass
     - The base's: ``slew/MODE/slow_1p08V_125C`` (4 pins, worst ``_80803_/A2`` 2.554 ns against 2.507),
       ``capacitance/MODE/slow_1p08V_125C`` (32 pins, worst 396.0 fF), ``typ`` (6, 356.1 fF), ``fast``
       (1, 316.4 fF), modes ``func`` and ``shift`` alike

The revision's own checks, by the recipe commands of ``signoff_eco`` on the same files: TopMetal2 empty
(PASS), scan flush of 8 chains and 8,365 flops (PASS), four-state run (PASS), idle power 18.7% (8.78 of
46.94 mW, FAIL against 15%), and the clock-tree check at slow, typical and fast: core skew 0.787, 0.647
and 0.534 ns, the four kept intake gates miss their enables at slow (worst -0.284 ns), as the base's; the
check also lists the 3 drivers without parasitics that the base's SPEF shares. ``signoff/pending`` now
keys the revision's rows to these items.

Run 19 rebuilt, timing, electrical and antenna checks with rows keyed by item
-----------------------------------------------------------------------------

``make gds`` at ``f666394`` from an empty build folder (08:24 to 12:45) rebuilt run 19's final layout
with the clock-slew stage: the tree's report (setup -0.193 ns, TNS -7.342 ns, hold +0.043 ns), the
second round's (176 cells, 659 nets routed again), the slew stage's (4 buffers for 19 registers) and the
final stage's (-0.478 ns, TNS -12.838 ns in the flow's own timing; 66,176 cells, 1,197,477 um2) equal
those recorded for run 19. ``signoff run signoff/barreleye_rc.toml --only slack,clocks,electrical,antenna
-j 12`` (own ``--out``, 4 minutes) then gave the same figures as the run on run 19's build folder:

.. list-table::
   :header-rows: 1

   * - Check
     - Items
     - Failing items
   * - slack
     - 38 of 39 pass
     - ``setup/func/slow_1p08V_125C``: -0.3172 ns, ``req_valid`` to ``u_result.entry_enable[3]``, 56 of
       18,213 endpoints, 7.338 ns in all. Hold +0.042 ns
   * - electrical
     - 11 of 19 pass
     - ``slew/MODE/slow_1p08V_125C`` (4 pins, worst 0.6375 ns against 0.5952 at an ingress macro's
       ``A_REN``), ``capacitance/MODE/slow_1p08V_125C`` (30 pins, worst 394.6 fF),
       ``capacitance/MODE/typ_1p20V_25C`` (6, 354.9 fF), ``capacitance/MODE/fast_1p32V_m40C`` (1, 315.3
       fF), each in modes ``func`` and ``shift`` alike
   * - antenna
     - 0 of 1 pass
     - ``nets``: ``net36900`` on Metal3 at ``place33034/A``, ratio 263.96 against 200
   * - clocks
     - 16 of 16 pass
     -

``signoff/pending`` then replaced its rows ``barreleye_rc*:slack``, ``barreleye_rc*:electrical`` and
``barreleye_rc*:antenna``, which covered every item of both revisions, with one row for each failing item
above and one for each item that the revision's latest layout (run 18's base) missed, whose record gives
no mode for the hold and electrical misses, so those rows cover both modes. The same command with the
keyed rows, in its own ``--out``, ended with each failing item under its row and nothing else failing. The
revision's rows were not checked against a layout: the revision is not yet rebuilt on run 19's base (its
ECO stage takes about 90 minutes and did not fit in the time left), and run 18's revision, whose figures
they carry, was built on a machine whose build folder is no longer available.

Run 20, timing, electrical and antenna checks alone
---------------------------------------------------

``signoff run signoff/barreleye_rc.toml --only slack,clocks,electrical,antenna -j 4 --out
build/signoff/run20_timing`` in a scratch checkout of ``beebebe`` whose build folder links run 20's final
files (:doc:`floorplan`, run 20: the skew stage before the third round, not in the flow); 7 minutes. A run
with ``--only`` is no sign-off. It ended ``SIGNOFF FAIL``: antenna failed only because the pending row
``barreleye_rc*:antenna``, written for run 19's one net, had nothing under it; slack, clocks and electrical
were open on their rows.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures
   * - antenna
     - fail on the pending row only
     - no net over a rule
   * - slack
     - open (38 of 39 items passed)
     - setup -0.508 ns at slow in mode ``func`` on 79 of 18,213 endpoints, 8.034 ns in all,
       ``u_selector.g_pass[1].middle_held[2]`` to ``u_engine.debug_delay[0]``; hold met in both modes at every
       corner, worst +0.068 ns
   * - electrical
     - open (13 of 19 items passed)
     - at slow 1 pin over its slew limit (``u_map_manager.g_ingress[1].u_ingress.u_macro/A_REN``, 0.637 ns
       against 0.595 ns) and 31 over capacitance (worst ``g_lane[4].u_lane.u_bank.read_data[10]/Q``, 370.1 fF);
       5 over capacitance at typical; the same in mode ``shift``
   * - clocks
     - open (14 of 16 items passed)
     - clock-pin slew at typical 246.6 ps on 19 of 8,357 pins, worst
       ``u_map_manager.g_egress[2].tag_b_switch_q[4]/CLK``, in both modes

Run 19, timing, electrical and antenna checks alone
---------------------------------------------------

``signoff run signoff/barreleye_rc.toml --only slack,clocks,electrical,antenna -j 4 --out
build/signoff/run19_timing`` on run 19's final layout (:doc:`floorplan`, run 19), from the working
checkout at ``ce235b9``, whose ``signoff/pending`` held run 18's rows; 8 minutes. A run with
``--only`` is no sign-off. It ended ``SIGNOFF FAIL``: antenna failed, since ``signoff/pending`` had no
antenna row then (one was added after it); slack, clocks and electrical were open on their rows.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures
   * - antenna
     - fail
     - one net over a rule: ``net36900`` on Metal3 at ``place33034/A``, ratio 263.96 against 200
   * - slack
     - open (38 of 39 items passed)
     - setup -0.317 ns at slow in mode ``func`` on 56 of 18,213 endpoints, 7.267 ns in all, ``req_valid`` to
       ``u_result.entry_enable[3]``; hold met in both modes at every corner, worst +0.044 ns
   * - electrical
     - open (11 of 19 items passed)
     - at slow 4 pins over their slew limit (worst ``u_map_manager.g_ingress[1].u_ingress.u_macro/A_REN``,
       0.638 ns against 0.595 ns) and 31 over capacitance (worst ``g_lane[3].u_lane.u_bank.read_data[56]/Q``,
       394.8 fF against 300 fF); 6 over capacitance at typical, 1 at fast; the same in mode ``shift``
   * - clocks
     - open (14 of 16 items passed)
     - clock-pin slew at typical 245.9 ps on 19 of 8,357 pins, worst
       ``u_map_manager.g_egress[2].tag_b_switch_q[4]/CLK``, in both modes; the port registers' spread met

Trials after run 18: the third repair round and the last hold stage, timing and electrical checks alone
--------------------------------------------------------------------------------------------------------

``signoff run signoff/barreleye_rc.toml --only slack,clocks,electrical -j 3 --out ...`` in scratch
checkouts (of ``5facd23``, and of the working tree that ``8b20fec`` commits, which differs from it in
comments only) whose build folders hold the trial's ``6_final.odb`` and run 18's
``1_synth.v``, at a lower priority beside run 19; about 12 minutes each. There is no GDS in either, so no
antenna check, and a run with ``--only`` is no sign-off (:doc:`floorplan`, run 18 and run 19 sections).

.. list-table::
   :header-rows: 1

   * - Check
     - Third round (on run 18's ``5_7_antenna``)
     - Hold stage (on the third round's ``5_10_antenna``)
   * - slack
     - open: setup -0.235 ns at slow on 34 of 18,213 endpoints, TNS -2.16 ns, from
       ``u_map_manager.g_egress[0].entry_value_q[3]`` to ``u_map_manager.g_egress[0].u_egress.write_data[0]``;
       hold -0.018 ns at fast on ``u_intake.g_slot[1].g_beat[9].group_held[15]``, both modes
     - open: setup -0.235 ns at slow on 34 endpoints, TNS -2.17 ns, the same path; hold met in both modes at
       every corner, worst +0.043 ns at fast (36 and 38 of 39 items passed)
   * - electrical
     - open: 6 pins over slew and 29 over capacitance at slow, 9 over capacitance at typical, worst
       ``u_selector.g_pass[2].cover_held[21]`` at 364.6 fF
     - open: the same
   * - clocks
     - open: clock-pin slew 233.7 ps at typical on the same 10 pins as run 18
     - open: the same

Run 18, timing and antenna checks alone
---------------------------------------

``signoff run signoff/barreleye_rc.toml --only slack,clocks,electrical,antenna -j 4 --out
build/signoff/run18_timing`` on run 18's final layout (:doc:`floorplan`; ``make gds`` at ``52bb36a`` from
run 17's ``5_route``), at a lower priority beside the release run; 19 minutes. A run with ``--only`` is no
sign-off. Its antenna check found no net over a rule and failed only on the pending row
``barreleye_rc:antenna``, which run 17 needed and which is now removed.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures
   * - antenna
     - no net over a rule
     - run 17: one net, ratio 403
   * - slack
     - open
     - Setup -0.469 ns at slow on 33 of 18,213 endpoints, TNS -3.41 ns, from ``u_selector.best_count[5]`` to
       ``u_selector.g_pass[2].cover_held[44]`` (run 17: -0.615 ns, 402, -71.8 ns); +1.113 at typical, +1.814
       at fast, +0.637 in ``shift`` at slow. Hold -0.022 ns at fast on one endpoint in both modes,
       ``u_intake.beat_data[19]`` to ``u_intake.g_slot[1].g_beat[9].group_held[15]`` (run 17: +0.046 ns);
       +0.166 at slow, +0.082 at typical. Recovery +0.261 ns, output hold +0.043 ns at fast
   * - electrical
     - open
     - 6 pins over slew and 30 over capacitance at slow (run 17: 10, 33), worst
       ``u_selector.g_pass[2].cover_held[21]`` at 369.4 fF; 10 over capacitance at typical (15); none at
       fast (2); fanout met
   * - clocks
     - open
     - Clock-pin slew 234.6 ps at typical on the same 10 pins as run 17; port registers within 0.261 ns of
       their mean at slow; sign-off's clock skew 0.702 ns (run 17: 0.689)

Run 18, protection-reserve revision, timing, antenna and frozen checks alone
---------------------------------------------------------------------------

``signoff run signoff/barreleye_rc_eco.toml --only slack,clocks,electrical,antenna,frozen -j 4 --out
build/signoff/run18_eco_timing`` on the revision built on run 18's base (eco/README.rst), at a lower
priority beside the release run; 7 minutes. No sign-off.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures
   * - antenna, frozen
     - pass
     - No net over a rule; the frozen items of the base unchanged
   * - slack
     - open
     - Setup -0.496 ns at slow on 45 of 18,229 endpoints, TNS -7.98 ns, from ``u_registers.debug_write`` to
       ``u_registers.bridge_rdata[2]`` (run 17's revision: -1.931 ns, 481); recovery +0.147 ns (-0.048 ns);
       hold -0.023 ns at fast on the base's endpoint ``u_intake.g_slot[1].g_beat[9].group_held[15]``
   * - electrical
     - open
     - 6 slew and 33 capacitance misses at slow, 10 capacitance at typical, none at fast
   * - clocks
     - open
     - Clock-pin slew 229.4 ps at typical on 14 pins of the same leaf; sign-off's clock skew 0.700 ns

Run 17
------

``signoff run signoff/barreleye_rc.toml --record -j 7`` (``build/signoff/barreleye_rc``) on run 17's
final layout (:doc:`floorplan`; ``make gds`` at ``0f718b7`` from run 16's antenna stage, whose inputs are
unchanged), in modes ``func`` and ``shift`` at the slow, typical and fast corners with extracted
parasitics, beside the protection-reserve revision's ECO stage. The pending list had the row
``barreleye_rc:antenna`` added and ``barreleye_rc_eco:antenna`` removed before the run. The run took 72
minutes (the DRC deck most of it, its result at 67 minutes) and ended ``SIGNOFF OPEN``: 25 checks passed; antenna, slack, clocks
and electrical are open under their rows. ``record`` wrote run 17's figures to ``runs/signoff.csv``:
setup -0.615 ns, hold +0.046 ns, power 55.87 mW of which clock 34.85 mW, wire 6.16 m (run 16: 6.33 m),
509,459 vias, 66,167 placed cells, static drop 0.123%, sign-off's clock skew 0.689 ns, port skew 0.300 ns.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - What it found
   * - lock, design, size, bench, coverage, mutants, rtl, gatesim, equiv
     - pass
     - As in run 16
   * - structure, placement, macros, grid, parasitics, corners, crossings, sdc, constrained, exceptions,
       routing, lvs, power, ir, drc, goals
     - pass
     - No routing violation by sign-off's count, the layout matches the netlist (the SRAMs as the kit's
       black boxes), no DRC marker, static drop 0.123%
   * - antenna
     - open
     - One net over a rule, ``g_lane[2].u_lane.g_quarter[0].word[57]``, ratio 403 against 200 on Metal3
       at ``_63344_/A1``, the net the antenna stage's own check left (the stage repairs once)
   * - slack
     - open
     - Setup -0.615 ns at slow (402 of 18,213 endpoints, TNS -71.8 ns; run 16: -2.912 ns, 688, -338.8
       ns), from ``u_registers.debug_bank[1]`` to ``u_registers.debug_read_held[31]``, the debug read
       path; met at typical (+1.032) and fast (+1.765), and in mode ``shift`` at every corner (+0.676 at
       slow). Hold met at every corner in both modes, worst +0.046 ns at fast. The flow's own timing of
       the same layout read -0.297 ns: sign-off's slow corner takes the extraction's capacitance times
       1.12, which the flow's repair does not
   * - clocks
     - open
     - The registers at ports lie near their mean arrival at every corner (pass); clock-pin slew at
       typical 230.3 ps on 10 of 8,357 pins against 150 ps (run 16: 254 ps on 10, the worst on the same register). Their leaf,
       ``clknet_5_22_0_clkdrv_net_83``, is driven by a ``sg13g2_buf_16`` at y = 1,087 um that the tree
       builder placed 800 um south of its 5 egress-map tag registers at y = 1,865 to 1,903 um
   * - electrical
     - open
     - At slow, 10 pins over their slew limit (worst 2.93 ns against 2.51 at ``place30669/A``) and 33 over
       capacitance (worst 404.5 fF against 300 at ``place33028/X``, then a lane's SRAM read-data register
       ``g_lane[2].u_lane.u_bank.read_data[27]`` at 378 fF); 15 over capacitance at typical and 2 at
       fast (run 16: 67 and 56 at slow)

Run 17, protection-reserve revision
-----------------------------------

``signoff run signoff/barreleye_rc_eco.toml --record -j 12`` (``build/signoff/barreleye_rc_eco``) on the
revision made from run 17's base (``make eco eco_equivalence`` at ``0f718b7``, eco/README.rst), with the
pending list holding run 17's base rows (the project's own rows ``clock_gate_enables`` and
``eco_revision``, and the texts of the base's rows, were edited during the run; no key of a check). It took 63 minutes
(the DRC deck most of it) and ended ``SIGNOFF OPEN``: 27 checks passed, frozen, antenna, routing, DRC, LVS,
equivalence and the bench among them; slack, clocks and electrical are open under their rows.
``record`` wrote the revision's figures to ``runs/signoff.csv``: setup -1.931 ns, hold +0.045 ns, power
55.98 mW of which clock 34.87 mW, wire 6.21 m, 514,064 vias, 66,358 placed cells, static drop 0.120%,
sign-off's clock skew 0.689 ns, port skew 0.298 ns.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - What it found
   * - frozen
     - pass
     - 11 of 11 items of the ``[frozen]`` table against the routed base (the clock tree's exception allows
       8 changes, the new flops)
   * - antenna
     - pass
     - No net over a rule: the stage's repair over the whole design took the base's one net and the 8
       that its routing broke to none (run 16's revision: 7 base nets open)
   * - slack
     - open
     - Setup -1.931 ns at slow (481 of 18,230 endpoints, TNS -119.4 ns) on the base's debug read path,
       ``u_registers.debug_bank[1]`` to ``u_registers.debug_read_held[25]``, through ``fanout37831``, the
       ``sg13g2_buf_1`` that the ECO's repair put on the base net ``net30726`` for the fanout limit
       (0.388 pF); recovery -0.048 ns at slow on 12 reset pins of ``u_registers.counter[1]`` from the reset
       synchronizer (the base: +0.304 ns on that path; the cause is not traced); met at typical and fast;
       hold met at every corner in both modes (run 16's revision: -0.044 ns at fast)
   * - clocks
     - open
     - Clock-pin slew at typical 323.3 ps on 14 of 8,365 pins, the worst
       ``u_map_manager.g_egress[1].tag_a_switch_q[4]``, registers of the base's long leaf (base: 230.3 ps
       on 10)
   * - electrical
     - open
     - At slow, 12 pins over their slew limit (worst 2.93 ns at ``place30669/A``, the base's) and 34 over
       capacitance (worst 403 fF at ``place33028/X``, the base's, then ``fanout37831/X`` at 388 fF); 15
       over capacitance at typical

Run 16
------

``signoff run signoff/barreleye_rc.toml --record -j 7 --out build/signoff/barreleye_rc`` on run 16's
final layout (:doc:`floorplan`), the flow at ``eed802e`` (the tree, global route, first detailed route
and antenna stage made in a scratch folder with the same scripts and taken into the build folder under
their stamps; the repair rounds, antenna stage, final and GDS by ``make gds``), in modes ``func`` and
``shift`` at the slow, typical and fast corners with extracted parasitics, beside the protection-reserve
revision's ECO stage. It ran with run 15's pending list. The run took 60 minutes (the DRC deck most of
it) and ended ``SIGNOFF FAIL``: 25 checks passed; slack, clocks and electrical are open under their rows
of ``signoff/pending``; antenna failed only because its pending row had nothing left under it ("remove
the row"). The row was removed and ``--only antenna`` run again (below). ``record`` wrote run 16's
figures to ``runs/signoff.csv``: setup -2.912 ns, hold +0.049 ns, power 55.97 mW of which clock 34.89 mW,
wire 6.33 m, 510,639 vias, 66,165 placed cells, static drop 0.126%, sign-off's clock skew 0.676 ns, port
skew 0.310 ns.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - What it found
   * - lock, design, size, bench, coverage, mutants, rtl, gatesim, equiv
     - pass
     - As in run 15
   * - structure, placement, macros, grid, parasitics, corners, crossings, sdc, constrained, exceptions,
       routing, lvs, power, ir, drc, goals
     - pass
     - No routing violation by sign-off's count, the layout matches the netlist (the SRAMs as the kit's
       black boxes), no DRC marker, static drop 0.126%
   * - antenna
     - pass (rerun)
     - No net over a rule (run 15: 12 nets); the run failed the check on its pending row, which the
       antenna stage after the repair rounds had emptied
   * - slack
     - open
     - Setup -2.912 ns at slow (688 of 18,213 endpoints, TNS -338.8 ns), from ``u_engine.run_drop`` to
       ``g_lane[7].u_lane.u_bank.write_mask[3]``, through a ``sg13g2_nor3_2`` driving 0.50 pF on a net
       that the repair rounds routed again (0.175 pF before them); met at typical and fast. Hold met at
       every corner in both modes (run 15: -0.116 ns at fast)
   * - clocks
     - open
     - The registers at ports lie near their mean arrival at every corner (pass); clock-pin slew at
       typical 254 ps on 10 of 8,357 pins against 150 ps (run 15: 908.9 ps on 50), the worst
       ``u_map_manager.g_egress[1].tag_b_switch_q[3]``
   * - electrical
     - open
     - At slow, 67 pins over their slew limit (worst 5.39 ns at ``place29788/A``, on that rerouted net)
       and 56 over capacitance (worst 479 fF on a lane's SRAM read-data register); 6 and 29 at typical,
       13 over capacitance at fast (run 15: 114 and 85 at slow)

Run 16, protection-reserve revision
-----------------------------------

``signoff run signoff/barreleye_rc_eco.toml --record -j 10 --out build/signoff/barreleye_rc_eco`` on the
revision made from run 16's base (eco/README.rst), with the pending list of ``637c2ec`` and the row
``barreleye_rc_eco:antenna`` added before the run. It took 60 minutes (the DRC deck most of it) and ended
``SIGNOFF OPEN``: 26 checks passed, frozen, routing, DRC, LVS, equivalence and the bench among them;
antenna, slack, clocks and electrical are open under their rows; ``record`` wrote the revision's figures
to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - What it found
   * - frozen
     - pass
     - 11 of 11 items of the ``[frozen]`` table against the routed base (the clock tree's exception allows
       8 changes, the new flops)
   * - antenna
     - open
     - 7 base nets over a rule, ratios 205 to 540 against 200 (``net26829`` on Metal3 and four lanes'
       words, a walker and a selector register): the revision's detailed routing moved their wires round
       the patch's nets, and the stage repairs antennas only on the nets it touches
   * - slack
     - open
     - Setup -2.952 ns at slow (744 of 18,230 endpoints, TNS -415.6 ns), the base's own worst path
       (``u_engine.run_drop`` to lane 7's write mask); hold -0.044 ns at fast and -0.005 ns at typical on
       one scan path, from the new ``u_registers.threshold_pending`` to a counter register's scan input:
       the ECO hung that flop on a clock net that drives three clock gates (``delaynet_49_clk``), whose
       arrival is 0.8 ns earlier than the flops' mean, and its hold is not repaired
   * - clocks
     - open
     - Clock-pin slew at typical 254.3 ps on 10 of 8,365 pins, as in the base
   * - electrical
     - open
     - At slow, 113 pins over their slew limit (worst 5.43 ns at ``place29788/A``, the base's) and 70 over
       capacitance (worst 503 fF on ``u_selector.g_pass[2].cover_held[44]``); the base has 67 and 56

Run 15
------

``signoff run signoff/barreleye_rc.toml --record -j 7`` on run 15's final layout (:doc:`floorplan`), the
flow at ``9697587`` (``make gds``; the stages up to ``5_3_clean`` are run 14's), in modes ``func`` and
``shift`` at the slow, typical and fast corners with extracted parasitics, beside the protection-reserve
revision's ECO stage. It ran with the pending list of run 14, whose rows then matched every open item.
The run took 54 minutes (``-j 7``, the DRC deck most of it) and ended ``SIGNOFF OPEN``: 25 checks passed;
antenna, slack, clocks and electrical are open, each under its row of ``signoff/pending``; ``record``
wrote run 15's figures to ``runs/signoff.csv`` (setup -1.754 ns, hold -0.116 ns, power 57.48 mW of which
clock 36.35 mW, wire 6.35 m, 509,652 vias, 66,503 placed cells, static drop 0.157%, sign-off's clock skew
2.250 ns, port skew 0.347 ns).

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - What it found
   * - lock, design, size, bench, coverage, mutants, rtl, gatesim, equiv
     - pass
     - As in run 14
   * - structure, placement, macros, grid, parasitics, corners, crossings, sdc, constrained, exceptions,
       routing, lvs, power, ir
     - pass
     - Every loaded net carries parasitics; no routing violation by sign-off's count; the layout matches
       the netlist (the SRAMs as the kit's black boxes)
   * - antenna
     - open
     - 12 nets over a rule, the worst 282 against 200 on Metal4 (``net32203``); the second repair round
       routes from a whole global route and counts antennas without repairing them
   * - slack
     - open
     - Setup -1.754 ns at slow (1,003 of 18,213 endpoints, TNS -609.6 ns), from
       ``u_map_manager.ingress_tag_b_bank[1]`` to ``u_map_manager.g_egress[1].entry_value_q[2]``, two
       gated branches 2.3 ns apart; met at typical and fast. Hold met at slow and typical, -0.116 ns at
       fast on 4 endpoints between the ingress map's tag registers, in both modes
   * - clocks
     - open
     - The registers at ports lie near their mean arrival at every corner (pass); clock-pin slew at
       typical 908.9 ps on 50 of 8,357 pins against 150 ps, the worst
       ``u_map_manager.ingress_tag_b_bank[1]``, below the twin leaf buffer of the ingress map's clock
   * - electrical
     - open
     - At slow, 114 pins over their slew limit (worst 4.29 ns at ``place30669/A``) and 85 over
       capacitance (worst 533 fF on the lanes' SRAM read-data registers); the fanout limit is met
   * - drc
     - pass
     - No marker in the kit's deck (density not checked, the SRAMs as the kit's black boxes)
   * - goals
     - pass
     - Die 3,137,667 um2 inside the outline goal

Run 15, protection-reserve revision
-----------------------------------

``signoff run signoff/barreleye_rc_eco.toml --record -j 8 --out build/signoff/barreleye_rc_eco`` on the
revision's final layout (``make eco eco_equivalence`` on run 15's base, eco/README.rst), in both modes at
every corner, beside the base's sign-off for its first half. It ran with the pending list as it stood
after the base's run. The run took 58 minutes and ended ``SIGNOFF FAIL``: 25 checks passed; antenna,
slack, clocks and electrical are open; frozen and record failed only on stale rows of the pending list
(``barreleye_rc_eco:frozen`` and ``barreleye_rc_eco:record``, both removed since: the frozen items all
held, and ``record`` wrote the revision's first 20 figures to ``runs/signoff.csv``). With the list as it
now stands the same run would end ``SIGNOFF OPEN``; it has not been run again.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - What it found
   * - lock, design, size, bench, coverage, mutants, rtl, gatesim, equiv, structure, placement, macros,
       grid, parasitics, corners, crossings, sdc, constrained, exceptions, routing, lvs, drc, power, ir,
       goals
     - pass
     - The patched design and bench; routing clean, LVS equal, no DRC marker (density not checked);
       the goal on cells added and moved met (160 of 250)
   * - record
     - fail, on a stale row only
     - 20 figures written to ``runs/signoff.csv`` (setup -7.760 ns, hold -0.155 ns, power 57.64 mW, wire
       6.43 m); the pending row that said the revision had none is removed since
   * - frozen
     - fail, on a stale row only
     - Ports, pins, pin order, outline, placement and clock tree kept against the routed base (the
       clock tree with its 8 allowed changes, the threshold flops' leaves); the item failed only because
       the pending list still held ``barreleye_rc_eco:frozen``, which sign-off wants removed and which
       is removed since
   * - antenna
     - open
     - 15 nets over a rule, the base's 12 among them
   * - slack
     - open
     - Setup -7.760 ns at slow (1,053 endpoints, TNS -766.7 ns) and -1.462 ns at typical (10 endpoints),
       from ``u_registers.command_address[5]`` to the new ``u_registers.threshold[5]``: the patch's own
       path, which the ECO stage does not repair; hold -0.155 ns at fast on 4 endpoints (the base's) and
       -0.008 ns at typical on 1
   * - clocks
     - open
     - Clock-pin slew at typical 924.9 ps on 50 of 8,365 pins, as the base
   * - electrical
     - open
     - At slow, 200 pins over their slew limit (worst 6.60 ns at the new ``eco_cell_18/B1``, driven by
       ``eco_cell_17``) and 100 over capacitance

Run 14
------

``signoff run signoff/barreleye_rc.toml --record -j 8`` on run 14's final layout (:doc:`floorplan`), made by
``make gds`` from an empty build folder with the flow at ``096e26f``, in modes ``func`` and ``shift`` at the
slow, typical and fast corners with extracted parasitics. It ran with the pending list of run 12, so the
rows of items that run 14 closed (routing among them) failed as rows with nothing under them; the list has
been brought up to date since, and the run has not been repeated with it. The run took 60 minutes (``-j 8``,
the DRC deck most of it) and ended ``SIGNOFF FAIL``: 22 checks passed; antenna, slack, clocks and electrical
are open; routing, DRC and LVS failed only on their stale rows; ``record`` wrote run 14's figures to
``runs/signoff.csv`` (setup -5.863 ns, hold -0.536 ns, power 57.07 mW of which clock 36.00 mW, wire 6.25 m,
505,323 vias, 66,209 placed cells at 62.0%, static drop 0.157%, sign-off's clock skew 1.526 ns, port skew
0.338 ns).

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - What it found
   * - lock, design, size, bench, coverage, mutants, rtl, gatesim, equiv
     - pass
     - Mutants: the one survivor in control logic is the walker mutant proved unreachable
       (``scripts/formal/run_formal.sh``)
   * - structure, placement, macros, grid, parasitics, corners, crossings, sdc, constrained, exceptions
     - pass
     - Every loaded net carries parasitics (a first run on the layout before the rerouting stage routed
       the repair stage's new nets failed here: 1,172 of 66,188 nets had no wires)
   * - ir
     - pass
     - Static drop 0.157% (1.88 mV) on each rail against 3%, supplies on TopMetal1
   * - routing, lvs
     - pass, listed as failed
     - No routing violation by sign-off's count, and the layout matches the netlist (the SRAMs as the
       kit's black boxes); both checks failed only because the pending list still held their rows, which
       sign-off wants removed
   * - antenna
     - open
     - 13 nets over a rule, ratios 211 to 541 against 200 on Metal2 to Metal4 (6 after the repair
       stage's second antenna round; the worst are nets that the rerouting stage routed for the first
       time, with no antenna round after it)
   * - slack
     - open
     - Setup -5.863 ns at slow (927 of 18,213 endpoints, TNS -758.8 ns; the worst through
       ``fanout37335``, a ``sg13g2_buf_1`` that the repair stage inserted and that drives 0.83 pF once
       routed), -0.785 ns at typical (26 endpoints), met at fast; hold -0.536, -0.345 and -0.245 ns at
       slow, typical and fast on 3 endpoints in lane 2 (``u_bank.read_data`` to ``cover_bits``), in both
       modes
   * - clocks
     - open
     - The registers at ports lie near their mean arrival at every corner (pass); clock-pin slew at
       typical 492.6 ps on 37 of 8,357 pins against 150 ps, the worst ``u_map_manager.debug_issued``
   * - electrical
     - open
     - At slow, 117 pins over their slew limit (worst 6.0 ns at the inputs behind ``fanout37335``), 79
       over capacitance (worst 834 fF on ``fanout37335``), and ``clkbuf_0_u_result.output_clk`` drives
       16 loads against 8
   * - drc
     - pass, listed as failed
     - No marker in the kit's deck (density not checked, the SRAMs as the kit's black boxes); failed only
       on its stale row
   * - power, goals
     - pass
     - Workload power 57.07 mW; die 3,137,667 um2 inside the outline goal

Run 12
------

``signoff run signoff/barreleye_rc.toml`` ran from ``make signoff`` on the final views of run 12 (the
second floorplan, :doc:`floorplan`), in modes ``func`` and ``shift`` at the slow, typical and fast corners
with extracted parasitics. The layout is far from clean: the detailed router was bounded to two iterations
and left 103,255 violations, antenna repair was skipped, and the repair stage did not run (its rerouting
stopped on DRT-1010). The run took 45 minutes, 44 of them in the DRC deck, and ended ``SIGNOFF FAIL``: 21
checks passed, routing, antenna, drc, lvs, slack, clocks and electrical are open (each a row of
``signoff/pending``), and ``record`` failed because the figures differ from run 7's in
``runs/signoff.csv``. A second run with ``--record`` (``-j 6``, its own ``--out``, 50 minutes) found the same items and
ended ``SIGNOFF OPEN`` with ``record`` not applicable, and wrote run 12's figures to ``runs/signoff.csv``
(setup -4.614 ns, hold -1.235 ns, power 56.16 mW, wire 7.76 m, 64,857 placed cells).

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - What it found
   * - design, size, bench, coverage, mutants, rtl, gatesim, equiv
     - pass
     - Lines 99.84%, branches 99.82%, mutants 100% and 90% in control logic, add interval 66 cycles, 260
       adds a frame
   * - placement, macros, grid, structure, crossings, parasitics, corners, sdc, constrained, exceptions
     - pass
     - 84 crossings, each with its listed scheme
   * - power, ir
     - pass
     - Workload power 56.16 mW (clock 34.18 mW); static drop 0.14% (1.72 mV) against 3%
   * - goals
     - pass
     - Die 3,137,667 um2 (1,448.64 x 2,165.94 um) inside the outline goal of 3,000,000 to 3,200,000 um2
   * - routing
     - open
     - 36,544 violations by sign-off's count, 17,306 of them Metal2 spacing
   * - antenna
     - open
     - 833 nets, worst ratio 210 on Metal3 against 200
   * - drc
     - open
     - 16,543 markers: M2.b 14,228, M4.b 1,587, M3.b 513, M5.b 92, M2.a 75, M5.e 19 and a few via
       width and space markers
   * - lvs
     - open
     - 1,641 shorts, the SRAMs as black boxes
   * - slack
     - open
     - Setup -4.614 ns at slow (2,441 of 18,213 endpoints, worst through an ``a22oi_1`` driving a
       0.38 pF detoured net), +0.299 ns at typical, +1.823 ns at fast; hold -1.235, -0.746 and
       -0.460 ns at slow, typical and fast; shift met for setup
   * - clocks
     - open
     - Skew 1.643 ns; port-register spread 0.961 ns at slow and 0.630 ns at typical against 0.5 ns;
       clock-pin slew 777 ps at typical on 119 pins against 150 ps
   * - electrical
     - open
     - At slow 385 pins over their slew limit, 203 over capacitance, 8 clock buffers over the fanout
       of 8 (an SRAM output at 438 fF against 64 fF)
   * - record
     - fail
     - Figures differ from run 7's: setup -4.614 against -11.886 ns, hold -1.235 against -2.400 ns,
       cell area, wire length, power and excepted endpoints

The own checks of ``make signoff`` on run 12: ``check_topmetal2`` PASS; the clock check (one corner a
session, extracted parasitics) FAIL, with skew over the flops of 1.553, 1.063 and 0.776 ns at slow,
typical and fast, 11 drivers without parasitics in the SPEF, and the two kept intake progress gates
missing their enable setup at slow (-0.206 and -0.082 ns, leads 1.36 and 1.26 ns). ``check_gates``: scan-shift flush PASS (8 chains, 8,357 flops, 8,887 bits, no error); four-state
reset run PASS (no control output unknown in 301 ``clk`` and 110 ``pclk`` samples); idle power FAIL,
14.91 mW idle against 49.48 mW of sustained-add standard-cell power, 30.1% against 15% (run 7: 37.3%).

Run 12, protection-reserve ECO
------------------------------

``signoff run signoff/barreleye_rc_eco.toml -j 6`` ran outside ``make signoff`` (whose own call stopped at
once: the configuration named the patched copy at ``build/eco/src``, where ``eco/apply.sh`` lays it by
default, while ``make eco_synth`` lays it in ``build/barreleye_rc_eco/src``; for this run a link joined
the two, and the configuration now names the second). It took 53 minutes and ended ``SIGNOFF FAIL``:
21 checks passed; routing, antenna, drc, lvs, slack, clocks and electrical failed as in the base (the
pending rows then named only the base; they now cover both revisions), and so did ``frozen`` and
``record`` (no row for the revision in ``runs/signoff.csv`` yet; a run with ``--record`` is needed).
Workload power 56.32 mW, static drop 0.15%, 65,016 placed cells.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - What it found
   * - design, size, bench, coverage, mutants, rtl, gatesim, equiv, placement, macros, grid, structure,
       crossings, parasitics, corners, sdc, constrained, exceptions, power, ir
     - pass
     - The patched bench and its coverage; the ECO's final netlist equal to the patched RTL
   * - frozen
     - fail
     - 10 of 11 items: the exception for the lane flops (``g_lane*$_*``) matched no change, since the ECO
       moved no cell; it is taken out of the configuration since
   * - slack
     - fail
     - Setup -5.877 ns at slow, from ``u_intake.g_slot[0].flags_held[4]`` (the protection flag) to
       ``g_lane[7].u_lane.eligible``; -0.235 ns at typical on the same path (the base meets typical);
       hold as the base
   * - electrical
     - fail
     - 427 pins over their slew limit at slow, the worst on the ECO's own cells (``eco_cell_68/A`` at
       6.63 ns): the flag and threshold reach the eight lanes unbuffered
   * - antenna, routing, lvs, clocks
     - fail
     - 806 antenna nets, 1,567 shorts, port-register spread 0.833 ns at slow, as in the base
   * - drc
     - fail
     - 17,584 markers, M2.b 14,881

The own checks of the ECO layout from ``make signoff``: TopMetal2 PASS; clock check FAIL (skew over the
flops 1.884, 1.241 and 0.878 ns, the two kept intake progress gates missing at slow, worst -0.220 ns);
scan-shift flush PASS with the 8 new flops on the chains (8,365 flops, 8,977 bits); four-state reset run
PASS; idle power FAIL at 30.2%.

Run 7
-----

``signoff run signoff/barreleye_rc.toml -j 11 --record`` ran on the final views of run 7 (:doc:`route`),
built from the RTL of ``a4e25e8`` by the flow of commit ``e60ea80``, in modes ``func`` and ``shift`` at the
slow, typical and fast corners with extracted parasitics. The layout is still dirty, since the detailed
router stops after two rounds. Every failing item is a row of ``signoff/pending`` with its figure, and the
run ended ``SIGNOFF OPEN``, with 22 checks passed and routing, antenna, drc, lvs, slack, clocks and
electrical open. It took 53 minutes, most of them in the DRC deck, and wrote its figures to
``runs/signoff.csv``, among them a workload power of 49.73 mW.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - What it found
   * - lock, design, size, bench, coverage, mutants
     - pass
     - Lines and branches 99.8%, mutants 30 of 30 and 19 of 20 in control logic
   * - placement, macros, grid, structure, crossings
     - pass
     - Every crossing has its listed scheme
   * - equiv, rtl
     - pass
     - Compared with ``scan_en`` at 0, ``scan_out`` left out
   * - gatesim
     - pass
     - Every run on the synthesized and the final netlist
   * - parasitics, corners, sdc, constrained, exceptions
     - pass
     -
   * - power, ir
     - pass
     - Static drop 0.21% on VDD and 0.18% on VSS against 3%, fed at the 19 TopMetal1 pin shapes of each net
   * - antenna
     - open
     - 664 nets over the ratio
   * - electrical
     - open
     - 1,953 pins over their slew limit at slow, 666 over capacitance, 17 clock buffers with 16 loads
   * - slack
     - open
     - Setup -11.89 and -4.14 ns at slow and typical and met at fast, hold -2.40, -1.64 and -1.13 ns
   * - clocks
     - open
     - Clock-pin slew 1,011 ps at typical against 150 ps, port registers up to 1.41 ns from the mean arrival
   * - routing
     - open
     - 11,791 Metal2 spacing, 1,739 Metal4 spacing and other markers
   * - drc
     - open
     - 8,332 Metal2 spacing, 728 Metal4 spacing, 238 M4.e, 234 Metal3 spacing, 130 Via4 spacing, 115 Metal5 spacing, 67 Metal2 width, 31 M5.e and single markers of four more rules. The deck ran for 53 minutes
   * - lvs
     - open
     - 1,778 shorts, VDD and VSS among them. Opens, ports and devices pass, and no wire touches a macro's inner metal

The own checks on the same views, from ``make check_final`` and ``make check_gates``::

    check_topmetal2: PASS
    scan_shift: PASS 8 chains, 8265 flops, 8797 bits compared, no error (76 s)
    four_state: PASS no control output unknown in 301 clk and 110 pclk samples after both resets of 80 ns (16 s)
    FIGURE clock_skew_ns_slow 2.888
    FIGURE clock_skew_ns_typ 2.406
    FIGURE clock_skew_ns_fast 1.992
    check_clock_tree: FAIL 17 drivers have no parasitics and 0 have some missing in build/barreleye_rc/6_final.spef
    idle_power: FAIL idle 16.2856 mW is 37.3% of busy 43.6454 mW, limit 15%

Against run 5, setup at the slow corner improved from -17.63 to -11.89 ns and the skew over the flops from
3.65 to 2.89 ns. The only change between the two runs is the SRAMs' early clock and the 2,680 hold
buffers that it saved. The 17 drivers without parasitics have not been examined.

Run 5
-----

``signoff run signoff/barreleye_rc.toml -j 10 --record`` ran on the final views of run 5
(:doc:`route`), built from the RTL of ``a4e25e8`` by the flow of commit ``be4cf2f``, in modes ``func`` and
``shift`` at the slow, typical and fast corners with extracted parasitics. The layout is dirty, since the
detailed router stopped after two rounds, so the run shows every check that the layout fails. Each failing
item is a row of ``signoff/pending`` with its figure.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - What it found
   * - lock, design, size, bench, coverage, mutants
     - pass
     - Lines and branches 99.8%, mutants 96.7% and 90%
   * - placement, macros, grid, structure, crossings
     - pass
     - Every crossing has its listed scheme
   * - equiv, rtl
     - pass
     - Compared with ``scan_en`` at 0, ``scan_out`` left out
   * - gatesim
     - pass
     - Every run on the synthesized and the final netlist, from three random starts and from all ones
   * - parasitics, corners
     - pass
     - The kit's extraction rules are nominal only, with max and min RC at 1.12 and 0.88 of their capacitance
   * - sdc, constrained, exceptions
     - pass
     -
   * - power, ir
     - pass
     - Static drop 0.19% on VDD and 0.16% on VSS against 3%, fed at the 19 TopMetal1 pin shapes of each net
   * - antenna
     - open
     - 605 nets over the ratio, worst 358 against 200
   * - electrical
     - open
     - 1,850 pins over their slew limit at slow, 669 over capacitance, 17 clock buffers with 16 loads
   * - slack
     - open
     - Setup -17.63, -7.35 and -1.62 ns at slow, typical and fast, hold -2.88, -1.95 and -1.35 ns
   * - clocks
     - open
     - Clock-pin slew 874 ps at typical against 150 ps, port registers up to 1.89 ns from the mean arrival
   * - routing
     - open
     - 11,598 Metal2 spacing and 11,001 Metal2 short markers, and others
   * - drc
     - open
     - 8,371 Metal2 spacing, 757 Metal4 spacing, 235 M4.e, 215 Metal3 spacing, 128 Via4 spacing, 104 Metal5 spacing and smaller counts; front end, wells and the extra rules are clean but one M2.d. The deck ran for 68 minutes
   * - lvs
     - open
     - 1,932 shorts, VDD and VSS among them, and one wire on the inner Metal2 of an egress map. Opens, ports and devices pass

The own checks ran in ``make check_final`` and ``make check_gates`` on the same views::

    check_topmetal2: PASS
    scan_shift: PASS 8 chains, 8265 flops, 8797 bits compared, no error (71 s)
    four_state: PASS no control output unknown in 301 clk and 110 pclk samples after both resets of 80 ns (19 s)
    FIGURE clock_skew_ns_slow 3.651
    FIGURE clock_skew_ns_typ 2.800
    FIGURE clock_skew_ns_fast 2.224
    idle_power: FAIL idle 16.2191 mW is 37.3% of busy 43.4624 mW, limit 15%

The skew before routing was 0.51 to 0.58 ns (:doc:`route`). The routed clock nets, without their
non-default rules and with detours round the column, spread the arrivals to 2.2 to 3.7 ns. The idle power
comes mostly from the tree above the clock gates, which runs in every cycle, and from the 3,916 hold
buffers. Neither has been examined further yet.

The run took 69 minutes and ended ``SIGNOFF FAIL``, with 10 checks passed, 13 failed and 6 open. Each of
the 13 failures was the same finding: a row of ``signoff/pending`` written before the run (such as "no final
layout yet") under which nothing failed, so the check asks for the row's removal. Those rows have been
removed since, which leaves the open checks above and makes the verdict of the same results ``SIGNOFF
OPEN``. That has not been confirmed by a second run. The run wrote its figures to ``runs/signoff.csv``,
among them a workload power of 49.55 mW.

What the next run must change follows from these figures. Placement must keep the nets between the centre
channel and the egress band in the corridors, the clock gates with spread loads must be clocked no earlier
than their enables allow, and timing must be repaired on the global routes, before detailed routing.
