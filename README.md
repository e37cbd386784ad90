# barreleye-rc

barreleye-rc is the multicast route computer of a SONET/OTN grooming switch. It takes connection adds and
drops from the connection manager, finds at most three middle switches of the strictly nonblocking Clos
core for each add, reserves their links, keeps the connection maps and sends the fabric settings east. It
is one flat block, `barreleye_rc`, in IHP SG13G2 at 138.24 MHz, with about 40,000 standard cells and 16
SRAM macros on a die of 1,449 x 2,166 um.

![Routed design of run 15: eight availability columns with their lane channels and the selector spine, the egress maps on the south edge and the ingress maps in the north corners; Metal5 crosses the columns](runs/images/final_layout_15.png)

The specification is in [doc/specification.rst](doc/specification.rst) (plan, floorplan and clocking) and
[doc/interface.rst](doc/interface.rst) (ports, formats, registers, resets). The review of the plan is in
[doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst).

## Status

The block is not signed off. Run 15 takes run 14's routed layout through two new stages, each a repair
round on the routed database with its own extraction ([runs/floorplan.rst](runs/floorplan.rst)). Run 14
had shown that the repair stage times the nets it changes on their old parasitics and the nets it creates
on none, which left its final layout at -5.863 ns of setup in sign-off. The first round repairs on the
layout's own extraction; its incremental rerouting stalled at the north-west corner of lane 3's SRAM (322
violations). The second times new and changed nets on placement estimates, the rest on the extraction,
and reroutes from a whole global route, which took its 737 nets to zero violations in five iterations.
Moving each clock gate's first buffer beside its gate was tried in the second round and left out: the
moved branches came up to 1.2 ns early. An antenna round after the whole global route stopped the router
on DRT-0352, so the second round counts antennas without repairing them.

Sign-off of run 15 (`signoff run signoff/barreleye_rc.toml --record`, 54 minutes) ended SIGNOFF OPEN:
25 checks passed, and antenna, slack, clocks and electrical are open, each under its row of
`signoff/pending`. Setup is -1.754 ns at slow (run 14: -5.863 ns), met at typical and fast, and hold
-0.116 ns at fast on 4 endpoints (run 14: -0.536 ns at slow). No net is without wires, and
the fanout limit is met. Routing is clean and LVS passes. The clock-pin slew is worse than run 14's (908.9
ps on 50 pins). So is the core skew after routing (2.091 ns at slow), both on one branch: the twin leaf
buffer that the first round added to the ingress map's clock for the fanout limit. What limits setup now
is the spread of the gated branches. Each `sg13g2_slgcp_1` drives up to 0.34 pF of routed wire to its
branch's first buffer, and the worst path runs between two gated branches 2.3 ns apart, which sizing
cannot make up. The protection-reserve revision on this base routed clean with 160 cells added and none
moved, and its final netlist is proved equal to its synthesis; its sign-off ended SIGNOFF FAIL, on two
pending rows that its run made stale (since removed) and otherwise open as the base plus its own
threshold-register path, which the ECO stage does not repair (-7.760 ns at slow). Details are in
[runs/signoff.rst](runs/signoff.rst) and [eco/README.rst](eco/README.rst).

Figures in the table come from run 15: the flow at `9697587` (every stage's inputs as committed there;
the stages up to `5_3_clean` are run 14's, made by `make gds` from an empty build folder at `096e26f`;
the RTL is that of `5f2c2ef`, unchanged since), unless the table names another run. The documents are at
the commit that lands them. A CI dry run of `9697587` on a clean clone with an empty HOME passed all five
steps in 14 minutes 6 seconds. [runs/README.rst](runs/README.rst) lists every run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Add interval, back-to-back adds | at most 66 cycles | 66 | bench `workload` |
| Adds between two frame boundaries | at least 256 | 260 | bench `workload` |
| Refused adds in a full 1,024-connection map | 0 | 0 | bench `fullmap` |
| Lanes | 4 to 8 | 8 | runs/trial_synthesis.rst |
| Standard cells, synthesis (no buffers or ties) | about 40,000 planned, at most 62,000 | 39,866 (8,357 flops) | run 14 |
| Die area | 3,000,000 to 3,200,000 um2 | 3,137,667 um2 (1,448.64 x 2,165.94 um) | run 15, sign-off `goals` |
| Starting utilization | 46% | 45.98% | run 14, `make check` |
| Placed density of lane channels and spine (R13) | at most about 65% | 59.1 to 64.6%, spine 54.5% | run 14, `make check` |
| Setup at placement, slow corner | WNS no worse than -0.36 ns | -0.002 ns, TNS -0.002 ns | run 14 |
| Clock-gate enables driven straight from a flop (R11) | every gate but the same-cycle ones | 124 of 131, 7 kept (R14) | scripts/check_gate_enables.py |
| Sustained port trace | equal to the first RTL release | equal, 37,986 cycles | scripts/trace/run_trace.sh |
| Mutants caught | 85% of 30, 70% of 20 in control | 100%, 90% (30 of 30, 18 of 20; one survivor proved unreachable, one argued equivalent) | bench mutants, commit `9d22610`, runs/own_checks.rst |
| Line and branch coverage | 90% each | 99.8%, 99.8% | bench coverage, commit `ef5d9c7` |
| Walker mutant (`walk_slot_started`) | caught or proved unreachable | proved unreachable (FORMAL PASS, 2 min) | scripts/formal/run_formal.sh |
| Trial global route overflow before the tree | 0 | 0 at the flow's derating, and up to 0.4/0.3/0.1/0.1 (run 12: 65) | trial 13 (run 14's placement is the same), `make trial_grt` |
| Clock-gate enables after the tree, every corner | not negative | every registered enable met; the kept intake progress gate misses at slow, -0.110 ns at a lead of 2.436 ns | run 14, scripts/check_clock_tree.tcl |
| Core skew over the flops, clock tree | at most 0.6 ns | 0.570, 0.543, 0.497 ns (slow, typical, fast, estimated wires) | run 13 (run 14's tree is the same; 0.570 at slow measured on it), scripts/check_clock_tree.tcl |
| Setup after the tree, slow | not negative | -0.383 ns, TNS -4.418 ns (hold met at every corner) | run 14 |
| Global route overflow after the tree | 0 | 0 (run 12: 760) | run 14 |
| Detailed route violations | 0 | 0 after the second repair round (737 nets from a whole global route, five iterations); none in sign-off's count; the first round's incremental rerouting stalled at 322 | run 15, runs/floorplan.rst |
| Setup after extraction, slow, typical, fast | not negative | -1.754 ns at slow (1,003 endpoints, TNS -609.6 ns), met at typical and fast (run 14: -5.863, -0.785) | run 15, sign-off |
| Hold after extraction, slow, typical, fast | not negative | met at slow and typical; -0.116 ns at fast on 4 endpoints (run 14: -0.536 ns at slow on 3) | run 15, sign-off |
| Core skew over the flops after routing | at most 0.6 ns | 2.091, 1.597, 1.283 ns (run 14: 1.426, 1.003, 0.739) | run 15, scripts/check_clock_tree.tcl |
| Clock-pin slew at typical | at most 150 ps (sign-off) | 908.9 ps on 50 of 8,357 pins (run 14: 492.6 ps on 37); the port registers lie near their mean, which passes | run 15, sign-off `clocks` |
| Clock-gate enables after routing, slow | not negative | two kept intake progress gates miss, worst -0.180 ns at a lead of 2.931 ns; every registered enable met | run 15, scripts/check_clock_tree.tcl |
| Electrical limits at slow | none over | 114 pins over slew, 85 over capacitance, fanout met (run 14: 117, 79, 1) | run 15, sign-off |
| Antennas | none over | 12 nets (run 14: 13) | run 15, sign-off |
| DRC, LVS | clean | clean: no DRC marker in the kit's deck (density not checked), LVS equal with the SRAMs as black boxes (run 12: 16,543 markers, 1,641 shorts) | run 15, sign-off |
| Idle standard-cell power | at most 15% of sustained-add power | 31.9% (16.41 of 51.37 mW; run 14: 32.2%) | run 15, scripts/power/idle_power.py |
| Static IR drop, each rail | at most 3% | 0.157% (1.89 mV) | run 15, sign-off |
| Scan-shift flush, four-state reset run, TopMetal2 empty | pass | pass (8 chains, 8,357 flops), pass, pass | run 15, the scripts of `make check_gates` and `make check_final` |
| Hand-off views of the base | build and read back | PASS (LEF, Liberty at three corners each in its own session, SDC of both modes, netlist with 8,357 scan flops and the chains alike, SPEF, GDS) | run 15, `make views` |
| Protection-reserve ECO: cells added and moved | at most 250 | 160 added, 0 moved; final netlist proved equal to the patched synthesis; routing clean | run 15, `make eco`, `make eco_equivalence`, eco/README.rst |
| ECO revision: setup and hold after extraction | not negative | setup -7.760 ns at slow, -1.462 ns at typical on the threshold register's write path (no timing repair in the ECO stage); hold -0.155 ns at fast on 4 endpoints | run 15 ECO, sign-off |
| ECO revision: skew over the flops, enables after routing | at most 0.6 ns, not negative | 2.366, 1.803, 1.401 ns; two kept intake gates miss at slow (worst -0.179 ns) | run 15 ECO, scripts/check_clock_tree.tcl |
| ECO revision: scan flush, four-state run, TopMetal2, idle power | pass, pass, pass, at most 15% | pass (8,365 flops), pass, pass, 32.0% | run 15 ECO, the scripts of `make signoff` |
| ECO revision: sign-off | SIGNOFF PASS | SIGNOFF FAIL: 25 passed; antenna (15 nets), slack (-7.760 ns at slow, -0.155 ns hold at fast), clocks and electrical open; frozen and record failed only on stale pending rows, since removed, so the same run would now end SIGNOFF OPEN | run 15 ECO, runs/signoff.rst |
| Hand-off views of the ECO revision | build and read back | PASS (LEF, Liberty at three corners each in its own session, SDC of both modes, netlist with 8,365 scan flops and the chains alike, SPEF, GDS) | run 15 ECO, `make views VIEW_SOURCE=build/barreleye_rc_eco` |

Closed: the specification and review table with R1 to R14, the reference model, the RTL at full size
with the spine moves and registered gate enables, the testbench and its port trace, the formal proof that
the walker mutant cannot be reached, the constraints by mode, the second floorplan as a script that finds
every object by query (columns in R90 and MXR90 on one bottom edge, lane channels and spine, ingress
stacks in the north corners, egress row, pins by the units that use them, `clk` at the north centre, Metal5
straps on the columns' supply pins) with its check in `make check`, the lanes' and selector's bit-sliced
registers anchored at their bits for placement, the trial global route without overflow, global routing
after the tree without overflow, detailed routing to zero violations and sign-off's `routing`, `lvs` and
`parasitics` clean (run 15), the fanout limit, the port registers' spread from their mean arrival, the
protection-reserve revision's specification, RTL patch, model switch and bench (14 of 14 runs, 19 of 19
mutants of the changed logic caught), its sign-off configuration and its frozen items, the ECO stage on
the routed base with its cell count (160) and equivalence proof, routed clean, the hand-off view recipe
(built and read back from run 15's base), and CI, which stops after global placement.

Open, each with its figure in `signoff/pending`: setup (-1.754 ns at slow) and hold (-0.116 ns at fast
on 4 endpoints), limited by the spread of the gated clock branches; the electrical limits (114 slew and 85
capacitance violations at slow); antennas (12 nets); clock-pin slew (908.9 ps on 50 pins) and core skew
after routing (2.09, 1.60 and 1.28 ns), both worst on the ingress map's twin leaf buffer, and the clock
gates that drive their routed wire to their branch's first buffer; the kept intake progress gates'
enables (-0.180 ns); idle power (31.9%); setup repair after the tree, held to sizing; no repair on the
global routes; the clock nets' non-default rules; the ECO revision's timing, which its stage does not
repair (-7.760 ns at slow on the new threshold register's write path); and release 1.0.

The next steps are a clock tree built with the gates' routed wires in view: each gate's first buffer
beside its gate before the tree is balanced, so that the builder balances what routing will give, and
leaf splits that keep a twin's registers together; setup repair by buffering in the routed rounds; an
antenna round that works after a whole global route; and timing repair of the ECO's new cells after they
are legalized, inside the 90 cells left of its budget.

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
sign-off in one `make signoff` from a clean checkout. Run 15 built both revisions stage by stage (`make
fix2`, `make gds`, `make eco eco_equivalence`, `make views` for each) and ran both sign-off configurations
with `--record` and the own checks' scripts one by one, not as one `make signoff`; neither configuration
is free of open items (runs/signoff.rst), so `signoff run --release` was not run. Run 12 was the last
attempt at one `make signoff`, with stages moved on and patched by hand.
