# barreleye-rc

barreleye-rc is the multicast route computer of a SONET/OTN grooming switch. It takes connection adds and
drops from the connection manager, finds at most three middle switches of the strictly nonblocking Clos
core for each add, reserves their links, keeps the connection maps and sends the fabric settings east. It
is one flat block, `barreleye_rc`, in IHP SG13G2 at 138.24 MHz, with about 40,000 standard cells and 16
SRAM macros on a die of 1,449 x 2,166 um.

![Routed design of run 16: eight availability columns with their lane channels and the selector spine, the egress maps on the south edge and the ingress maps in the north corners; Metal5 crosses the columns](runs/images/final_layout_16.png)

The specification is in [doc/specification.rst](doc/specification.rst) (plan, floorplan and clocking) and
[doc/interface.rst](doc/interface.rst) (ports, formats, registers, resets). The review of the plan is in
[doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst).

## Status

The block is not signed off. Run 16 rebuilds the layout from run 15's placement with a new clock tree
stage and a shorter repair sequence ([runs/floorplan.rst](runs/floorplan.rst)). Run 15 had left its setup
misses between gated clock branches 2.3 ns apart, for two faults of the tree it built: each clock gate
drove the long wire to its branch's first buffer, and 379 of 1,827 leaves spread their registers over more
than 150 um. The tree stage now puts an `sg13g2_buf_16` beside each of the 131 gates before the tree is
built and splits spread leaves after it. On the extracted first detailed route, before any repair, the
core skew over the flops fell from 1.317 to 0.622 ns at slow (run 15's tree at the same stage). The repair
is now two rounds on the routed database, each on its own extraction and rerouting from a whole global
route, and an antenna stage after them that places its own diodes.

Sign-off of run 16 (`signoff run signoff/barreleye_rc.toml --record -j 7`, 60 minutes) ended SIGNOFF
FAIL: 25 checks passed; slack, clocks and electrical are open under their rows of `signoff/pending`; the
antenna check failed only on its pending row, which the antenna stage had emptied, and passed once the
row was removed (`--only antenna`). Against run 15: no antenna left (12), hold met at every corner
(-0.116 ns at fast), clock-pin slew 254 ps on 10 pins (908.9 ps on 50), 67 slew and 56 capacitance
violations at slow (114 and 85), core skew after routing 0.639, 0.569 and 0.500 ns (2.091, 1.597 and
1.283), setup TNS -338.8 ns (-609.6 ns), idle power 25.3% (31.9%). Setup WNS is worse, -2.912 ns at slow
(-1.754 ns): each repair round routes the nets it changes again from a whole global route, and some of
them detour (68 nets grew by more than 50 fF in the first round, 44 in the second, up to fivefold); the
worst path runs through one of them, a `sg13g2_nor3_2` whose net grew from 0.175 to 0.491 pF. The worst
setup path and the worst slew are on such nets, not on the clock tree. Details are in
[runs/signoff.rst](runs/signoff.rst).

The protection-reserve revision of run 15's base had missed setup by 7.760 ns at slow on its own
threshold-register path, since the ECO stage repaired no timing. The stage now sizes and buffers its patch
twice, on estimates after legalization and on the routed revision's own extraction, with every base cell
and base net held (on run 15's base, as a trial, -6.699 to -1.652 ns in the flow's timing). On run 16's
base it added 196 cells and moved none, its netlist is proved equal to the patched synthesis, and its
sign-off (`signoff run signoff/barreleye_rc_eco.toml --record`, 60 minutes) ended SIGNOFF OPEN: 26
checks passed, frozen, routing, DRC and LVS among them, and antenna, slack, clocks and electrical are open;
setup -2.952 ns at slow is the base's own worst path. What the revision adds
is a new flop on a clock net that feeds three clock gates, 0.8 ns early (skew 1.204 ns, one hold miss of
0.044 ns at fast), and 7 base nets over an antenna rule that its routing moved
([eco/README.rst](eco/README.rst), [runs/signoff.rst](runs/signoff.rst)).

Figures in the table come from run 16: the flow at `eed802e` (every stage's inputs as committed there;
the tree, global route, first detailed route and antenna stage were made in a scratch folder with the same
scripts and taken into the build folder under their stamps; run 15's placement, made by `make gds` from an
empty build folder at `096e26f`; the RTL is that of `5f2c2ef`, unchanged since; the ECO revision's stage
at `637c2ec`), unless the table names another run. The documents are at the commit that lands them. A CI dry run of `637c2ec` on a clean clone
with an empty HOME passed all five steps in 18 minutes 14 seconds, beside the revision's ECO stage and sign-off.
[runs/README.rst](runs/README.rst) lists every run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Add interval, back-to-back adds | at most 66 cycles | 66 | bench `workload` |
| Adds between two frame boundaries | at least 256 | 260 | bench `workload` |
| Refused adds in a full 1,024-connection map | 0 | 0 | bench `fullmap` |
| Lanes | 4 to 8 | 8 | runs/trial_synthesis.rst |
| Standard cells, synthesis (no buffers or ties) | about 40,000 planned, at most 62,000 | 39,866 (8,357 flops) | run 14 |
| Die area | 3,000,000 to 3,200,000 um2 | 3,137,667 um2 (1,448.64 x 2,165.94 um) | run 16, sign-off `goals` |
| Starting utilization | 46% | 45.98% | run 14, `make check` |
| Placed density of lane channels and spine (R13) | at most about 65% | 59.1 to 64.6%, spine 54.5% | run 14, `make check` |
| Setup at placement, slow corner | WNS no worse than -0.36 ns | -0.002 ns, TNS -0.002 ns | run 14 |
| Clock-gate enables driven straight from a flop (R11) | every gate but the same-cycle ones | 124 of 131, 7 kept (R14) | scripts/check_gate_enables.py |
| Sustained port trace | equal to the first RTL release | equal, 37,986 cycles | scripts/trace/run_trace.sh |
| Mutants caught | 85% of 30, 70% of 20 in control | 100%, 90% (30 of 30, 18 of 20; one survivor proved unreachable, one argued equivalent) | bench mutants, commit `9d22610`, runs/own_checks.rst |
| Line and branch coverage | 90% each | 99.8%, 99.8% | bench coverage, commit `ef5d9c7` |
| Walker mutant (`walk_slot_started`) | caught or proved unreachable | proved unreachable (FORMAL PASS, 2 min) | scripts/formal/run_formal.sh |
| Trial global route overflow before the tree | 0 | 0 at the flow's derating, and up to 0.4/0.3/0.1/0.1 (run 12: 65) | trial 13 (run 14's placement is the same), `make trial_grt` |
| Clock-gate enables after the tree, every corner | not negative | every registered enable met; the kept intake progress gate misses at slow, -0.519 ns (estimated wires) | run 16, scripts/check_clock_tree.tcl |
| Core skew over the flops, clock tree | at most 0.6 ns | 1.002, 0.911, 0.826 ns (slow, typical, fast, estimated wires at the flow's clock wire resistance; run 15's tree: 0.570 at slow); after routing it is lower, below | run 16, scripts/check_clock_tree.tcl |
| Setup after the tree, slow | not negative | -0.400 ns, TNS -16.08 ns (hold met at every corner) | run 16 |
| Global route overflow after the tree | 0 | 0 (run 12: 760) | run 16 |
| Detailed route violations | 0 | 0 after the first route (11 iterations), the antenna stage, each repair round (2,185 and 681 nets from a whole global route) and the final antenna stage; none in sign-off's count | run 16, runs/floorplan.rst |
| Setup after extraction, slow, typical, fast | not negative | -2.912 ns at slow (688 endpoints, TNS -338.8 ns), met at typical and fast (run 15: -1.754, TNS -609.6) | run 16, sign-off |
| Hold after extraction, slow, typical, fast | not negative | met at every corner in both modes, worst +0.049 ns (run 15: -0.116 ns at fast) | run 16, sign-off |
| Core skew over the flops after routing | at most 0.6 ns | 0.639, 0.569, 0.500 ns (run 15: 2.091, 1.597, 1.283) | run 16, scripts/check_clock_tree.tcl |
| Clock-pin slew at typical | at most 150 ps (sign-off) | 254 ps on 10 of 8,357 pins (run 15: 908.9 ps on 50); the port registers lie near their mean, which passes | run 16, sign-off `clocks` |
| Clock-gate enables after routing, slow | not negative | the kept intake progress gate of slot 0 misses, -0.378 ns at a lead of 1.416 ns; every registered enable met | run 16, scripts/check_clock_tree.tcl |
| Electrical limits at slow | none over | 67 pins over slew, 56 over capacitance, fanout met (run 15: 114, 85) | run 16, sign-off |
| Antennas | none over | none (run 15: 12 nets) | run 16, sign-off `--only antenna` after the row was removed |
| DRC, LVS | clean | clean: no DRC marker in the kit's deck (density not checked), LVS equal with the SRAMs as black boxes | run 16, sign-off |
| Idle standard-cell power | at most 15% of sustained-add power | 25.3% (12.59 of 49.84 mW; run 15: 31.9%) | run 16, scripts/power/idle_power.py |
| Static IR drop, each rail | at most 3% | 0.126% (1.51 mV) | run 16, sign-off |
| Scan-shift flush, four-state reset run, TopMetal2 empty | pass | pass (8 chains, 8,357 flops), pass, pass | run 16, the scripts of `make check_gates` and `make check_final` |
| Hand-off views of the base | build and read back | PASS (LEF, Liberty at three corners each in its own session, SDC of both modes, netlist with 8,357 scan flops and the chains alike, SPEF, GDS) | run 16, `make views` |
| Protection-reserve ECO: cells added and moved | at most 250 | 196 added, 0 removed, resized or moved; final netlist proved equal to the patched synthesis; routing clean | run 16 ECO, `make eco`, `make eco_equivalence`, eco/README.rst |
| ECO revision: setup and hold after extraction | not negative | setup -2.952 ns at slow (744 endpoints, the base's own worst path), met at typical and fast; hold -0.044 ns at fast and -0.005 ns at typical on one scan path from the new `threshold_pending` flop (run 15 ECO: -7.760 ns at slow) | run 16 ECO, sign-off |
| ECO revision: skew over the flops, enables after routing | at most 0.6 ns, not negative | 1.204, 0.909, 0.719 ns, from the new `threshold_pending` flop on a clock net 0.8 ns early; the kept intake gate misses at slow, -0.383 ns | run 16 ECO, scripts/check_clock_tree.tcl |
| ECO revision: scan flush, four-state run, TopMetal2, idle power | pass, pass, pass, at most 15% | pass (8,365 flops), pass, pass, 25.3% | run 16 ECO, the scripts of `make signoff` |
| ECO revision: sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 passed; antenna (7 base nets that its routing moved), slack (-2.952 ns at slow, -0.044 ns hold at fast on one path), clocks (254.3 ps on 10 pins) and electrical (113 slew, 70 capacitance at slow) open | run 16 ECO, runs/signoff.rst |
| Hand-off views of the ECO revision | build and read back | PASS (LEF, Liberty at three corners each in its own session, SDC of both modes, netlist with 8,365 scan flops and the chains alike, SPEF, GDS) | run 16 ECO, `make views VIEW_SOURCE=build/barreleye_rc_eco` |

Closed: the specification and review table with R1 to R14, the reference model, the RTL at full size
with the spine moves and registered gate enables, the testbench and its port trace, the formal proof that
the walker mutant cannot be reached, the constraints by mode, the second floorplan as a script that finds
every object by query (columns in R90 and MXR90 on one bottom edge, lane channels and spine, ingress
stacks in the north corners, egress row, pins by the units that use them, `clk` at the north centre, Metal5
straps on the columns' supply pins) with its check in `make check`, the lanes' and selector's bit-sliced
registers anchored at their bits for placement, the trial global route without overflow, global routing
after the tree without overflow, detailed routing to zero violations and sign-off's `routing`, `lvs`,
`drc`, `parasitics` and `antenna` clean (run 16), hold at every corner in both modes (run 16), the fanout
limit, the port registers' spread from their mean arrival, core skew after routing at typical and fast
(run 16), the protection-reserve revision's specification, RTL patch, model switch and bench (14 of 14
runs, 19 of 19 mutants of the changed logic caught), its sign-off configuration and its frozen items, the
ECO stage on the routed base with its cell count and equivalence proof, the hand-off view recipe (built and
read back from run 16's base), and CI, which stops after global placement.

Open, each with its figure in `signoff/pending`: setup (-2.912 ns at slow, 688 endpoints), limited by the
nets that the repair rounds route again and that detour; the electrical limits (67 slew and 56
capacitance violations at slow); clock-pin slew (254 ps on 10 pins at typical); core skew after routing at
slow (0.639 ns against 0.6); the kept intake progress gate's enable (-0.378 ns); idle power (25.3%);
setup repair after the tree, held to sizing; no repair on the global routes; the clock nets' non-default
rules; the ECO revision's timing and electrical limits, as its row says; and release 1.0.

The next steps are rerouting that keeps a repaired net near its length: the repair rounds route their
nets again from a whole global route whose guides do not see the wires that stay, so a fix at one end
becomes a detour at the other; an incremental global route of the changed nets with the kept wires'
usage, or a last round that buffers only, would break that loop. Then setup repair by buffering in the
routed rounds, and the remaining idle power.

The block is flat, so flat timing across a hierarchy does not apply.

## Using it

You need the installed tools of this machine: Yosys with read_slang, OpenROAD, Verilator, Icarus, KLayout,
the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command `signoff`, which this project depends on for
every sign-off check. Only SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command. Runs what CI runs: lock, design, bench, coverage and mutants through `signoff`, the port trace, the flow through global placement with its own checks, and `signoff run --early` on the placed database |
| `make global_place`, `make place` | Synthesis, floorplan with scan flops and grid, global placement with scan chains, then placement repair |
| `make trial_grt` | Trial global route of the placed design with overflow by layer and the nets across each column and channel edge, failing on any overflow |
| `make check` | The flow's own checks of the placed design (constraints, macros, supplies, floorplan and scan targets) |
| `make cts`, `make grt`, `make route`, `make fix`, `make fix2`, `make antenna`, `make final`, `make gds` | Clock tree with a driver beside each clock gate, spread leaves split and the SRAMs clocked early, then setup sizing and hold repair; global routing and fill; detailed routing until clean (at most 24 iterations), then antenna repair and rerouting; two repair rounds on the routed database, each on its own extraction (slew, capacitance, setup by sizing and pin swaps, hold), with the changed nets and the nets left with violations rerouted from a whole global route; a diode beside each gate pin still over an antenna rule, its net rerouted the same way; the final database, DEF, netlist and parasitics; and the GDS |
| `make eco`, `make eco_equivalence` | The protection-reserve revision: the patch applied to a copy of the RTL, synthesized, copied into the routed base database by script, routed, its cells counted against the base, and its final netlist proved equal to its synthesis |
| `make views` | Hand-off views from the final database: LEF abstract, Liberty at each corner (one session each), SDC of each mode, netlist, SPEF, GDS, pin order and scan chains |
| `eco/run_bench.sh` | The protection-reserve revision's bench on a patched copy of the RTL |
| `scripts/formal/run_formal.sh` | The proof that the walker mutant cannot be reached |
| `make image_final` | Picture of the routed design |
| `make signoff` | Builds every result from the sources to GDS, runs `signoff run signoff/barreleye_rc.toml` and every own check, then the ECO revision, its sign-off and own checks, and the views of both revisions |
| `make check_final` | Own checks of the layout: TopMetal2 empty, skew over the flops, the SRAMs' clock lead, insertion delay and clock-pin slew at each corner |
| `make check_gates` | Own checks of the final netlist: scan-shift flush, four-state reset run, idle against sustained-add power |
| `signoff run signoff/barreleye_rc.toml --only design,bench --out build/bench` | The testbench alone |
| `scripts/trace/run_trace.sh` | Compares the workload run's ports with the first RTL release, cycle for cycle |
| `python3 model/gen_cases.py` | Regenerates `tests/cases/` from the reference model |

Each flow stage keeps its database under `build/barreleye_rc/` and reruns only when the content of its
inputs changes. Keep `build/` out of the checkout, for example as a link to a folder under `/var/cache`.

## Releases

The first RTL release is the RTL of commit `c5272b2` (`LANES` = 8), whose trace was recorded in `acecc45`. Its workload port trace is
`tests/cases/release1_workload_trace.txt`, and every later RTL must match it cycle for cycle.

Release 1.0 is not declared. It needs both revisions, the base and the protection-reserve ECO, to pass
sign-off in one `make signoff` from a clean checkout. Run 16 built both revisions stage by stage: the
base's tree, global route, first detailed route and antenna stage in a scratch folder with the committed
scripts, taken into the build folder under their stamps, then `make gds`; the revision by `make eco
eco_equivalence`, with its repair on the routed revision and that repair's routing run by hand under the
committed scripts after a fix; and both sign-off configurations ran with `--record` and the own checks'
scripts one by one, not as one `make signoff`. Neither configuration is free of open items
(runs/signoff.rst), so `signoff run --release` was not run. Run 12 was the last attempt at one `make
signoff`, with stages moved on and patched by hand.
