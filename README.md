# barreleye-rc

barreleye-rc is the multicast route computer of a SONET/OTN grooming switch. It takes connection adds and
drops from the connection manager, finds at most three middle switches of the strictly nonblocking Clos
core for each add, reserves their links, keeps the connection maps and sends the fabric settings east. It
is one flat block, `barreleye_rc`, in IHP SG13G2 at 138.24 MHz, with about 40,000 standard cells and 16
SRAM macros on a die of 1,449 x 2,166 um.

![Routed design of run 14: eight availability columns with their lane channels and the selector spine, the egress maps on the south edge and the ingress maps in the north corners; Metal5 crosses the columns](runs/images/final_layout_14.png)

The specification is in [doc/specification.rst](doc/specification.rst) (plan, floorplan and clocking) and
[doc/interface.rst](doc/interface.rst) (ports, formats, registers, resets). The review of the plan is in
[doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst).

## Status

The block is not signed off. Run 14 is the first layout of the second floorplan that the flow takes, by
`make gds` from an empty build folder, through every routing stage with nothing skipped or patched by hand:
the anchored placement (no overflow in global routing since trial 13), detailed routing to zero violations
in six iterations, antenna repair with 774 diodes, repair with extracted parasitics, and a new rerouting
stage for the nets that the repair stage leaves with violations or without wires
([runs/floorplan.rst](runs/floorplan.rst)). The repair stage's rerouting no longer stops on DRT-1010: the
cause was extraction in the same session, which rewrites every wire in terminal order, and extraction now
runs in a session of its own.

Run 14 also showed where the repair stage goes wrong, and that is what is open now. The session keeps the
extracted parasitics of every net that repair changes, and the nets it creates have none: timed that way,
setup at slow ended at -0.139 ns with hold met, but once the new nets were routed the final layout misses
setup by 5.863 ns at slow in sign-off (927 endpoints, through fanout buffers of `sg13g2_buf_1` that drive
up to 0.83 pF) and hold by 0.536 ns on three endpoints (a read-data net that repair split became 1.35 ns
faster). Its incremental global routing also left the 1,172 new nets without guides, so without wires,
which sign-off's parasitics check caught and the rerouting stage now routes from a whole global route. The
next step is a repair stage that times the nets it changes on their new routes: repair, route, extract and
repair again until the figures hold, starting from the repair of run 14's final layout, whose
`repair_design` alone took slow setup from -5.203 to -3.359 ns in a trial.

The whole sign-off run on run 14 (`--record`, 60 minutes) ended SIGNOFF FAIL ([runs/signoff.rst](runs/signoff.rst)):
22 checks passed, antenna, slack, clocks and electrical are open as listed, and routing, DRC and LVS failed
only because the pending list of run 12 still held their rows: sign-off found no routing violation, no DRC
marker and no LVS difference, and asked for the rows to be removed, which they have been since. With the
list as it now stands the same run would end SIGNOFF OPEN; it has not been run again. The run wrote run
14's figures to `runs/signoff.csv`.

Figures in the table come from run 14, made by `make gds` from an empty build folder with the flow at
`096e26f` (every stage's inputs as committed there; the RTL is that of `5f2c2ef`, unchanged since), unless
the table names another run. The protection-reserve revision's rows still give run 12's figures: its
stage on run 14's base (`make eco` at `4c44633`) had not finished when they were written (eco/README.rst). The documents are at the commit that lands them; a CI dry run of `ea79359` on a clean clone
with an empty HOME passed all five steps in 18 minutes 35 seconds.
[runs/README.rst](runs/README.rst) lists every run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Add interval, back-to-back adds | at most 66 cycles | 66 | bench `workload` |
| Adds between two frame boundaries | at least 256 | 260 | bench `workload` |
| Refused adds in a full 1,024-connection map | 0 | 0 | bench `fullmap` |
| Lanes | 4 to 8 | 8 | runs/trial_synthesis.rst |
| Standard cells, synthesis (no buffers or ties) | about 40,000 planned, at most 62,000 | 39,866 (8,357 flops) | run 14 |
| Die area | 3,000,000 to 3,200,000 um2 | 3,137,667 um2 (1,448.64 x 2,165.94 um) | run 14, sign-off `goals` |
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
| Detailed route violations | 0 | 0 after six iterations; 0 after the antenna, repair and rerouting stages; none in sign-off's count | run 14, runs/floorplan.rst |
| Setup after extraction, slow, typical, fast | not negative | -5.863 (927 endpoints), -0.785, met ns; the repair stage's buffers, once routed | run 14, sign-off |
| Hold after extraction, slow, typical, fast | not negative | -0.536, -0.345, -0.245 ns on 3 endpoints (run 12: about 1,000 to 1,200) | run 14, sign-off |
| Core skew over the flops after routing | at most 0.6 ns | 1.426, 1.003, 0.739 ns | run 14, scripts/check_clock_tree.tcl |
| Clock-pin slew at typical | at most 150 ps (sign-off) | 492.6 ps on 37 of 8,357 pins; the port registers lie within 0.338 ns of their mean, which passes | run 14, sign-off `clocks` |
| Clock-gate enables after routing, slow | not negative | the kept intake progress gate misses, -0.164 ns at a lead of 2.821 ns; every registered enable met | run 14, scripts/check_clock_tree.tcl |
| Electrical limits at slow | none over | 117 pins over slew, 79 over capacitance, 1 clock buffer over the fanout of 8 | run 14, sign-off |
| Antennas | none over | 13 nets (run 13 before repair: 421) | run 14, sign-off |
| DRC, LVS | clean | clean: no DRC marker in the kit's deck (density not checked), LVS equal with the SRAMs as black boxes (run 12: 16,543 markers, 1,641 shorts) | run 14, sign-off |
| Idle standard-cell power | at most 15% of sustained-add power | 32.2% (16.40 of 50.96 mW; run 12: 30.1%) | run 14, scripts/power/idle_power.py |
| Static IR drop, each rail | at most 3% | 0.157% (1.88 mV) | run 14, sign-off |
| Scan-shift flush, four-state reset run, TopMetal2 empty | pass | pass (8 chains, 8,357 flops), pass, pass | run 14, `make check_gates`, `make check_final` |
| Hand-off views of the base | build and read back | PASS (LEF, Liberty at three corners, SDC of both modes, netlist, SPEF, GDS) | run 12, `make views` |
| Protection-reserve ECO: cells added and moved | at most 250 | 159 added, 0 moved; final netlist proved equal to the patched synthesis | run 12, `make eco`, `make eco_equivalence`, eco/README.rst |
| ECO revision: setup and hold after extraction (flow's timing) | not negative | setup -4.754 ns at slow, -0.278 ns at typical; hold -1.149, -0.787, -0.548 ns | run 12 ECO, eco/README.rst |
| ECO revision: skew over the flops, enables after routing | at most 0.6 ns, not negative | 1.884, 1.241, 0.878 ns; two kept intake gates miss at slow (worst -0.220 ns) | run 12 ECO, scripts/check_clock_tree.tcl |
| ECO revision: scan flush, four-state run, TopMetal2, idle power | pass, pass, pass, at most 15% | pass (8,365 flops), pass, pass, 30.2% | run 12 ECO, `make signoff` |
| ECO revision: sign-off | SIGNOFF PASS | SIGNOFF FAIL: 21 passed; routing, antenna, drc (17,584), lvs (1,567 shorts), slack (-5.877 ns), clocks, electrical as the base, frozen (an exception that matched nothing, since taken out) and record (no recorded row yet) | run 12 ECO, runs/signoff.rst |
| Hand-off views of the ECO revision | build and read back | PASS (8,365 scan flops in the netlist and the chains) | run 12 ECO, `make views VIEW_SOURCE=build/barreleye_rc_eco` |

Closed: the specification and review table with R1 to R14, the reference model, the RTL at full size
with the spine moves and registered gate enables, the testbench and its port trace, the formal proof that
the walker mutant cannot be reached, the constraints by mode, the second floorplan as a script that finds
every object by query (columns in R90 and MXR90 on one bottom edge, lane channels and spine, ingress
stacks in the north corners, egress row, pins by the units that use them, `clk` at the north centre, Metal5
straps on the columns' supply pins) with its check in `make check`, the lanes' and selector's bit-sliced
registers anchored at their bits for placement, the trial global route without overflow, global routing
after the tree without overflow, detailed routing to zero violations and sign-off's `routing` and `lvs`
clean (run 14), the repair stage's rerouting (DRT-1010 traced to extraction in the same session and
removed), the port registers' spread from their mean arrival, the protection-reserve revision's
specification, RTL patch, model switch and bench (14 of 14 runs, 19 of 19 mutants of the changed logic
caught), its sign-off configuration, the ECO stage on a routed base with its cell count and equivalence
proof, the hand-off view recipe (built and read back from run 12's layouts), and CI, which stops after
global placement.

Open, each with its figure in `signoff/pending`: extracted timing and the electrical limits (the repair
stage times its changed and new nets without their new routes: setup -5.863 ns at slow, hold -0.536 ns on
three endpoints, 117 slew and 79 capacitance violations); antennas (13 nets); DRC; clock-pin slew on long
leaves (37 pins) and core skew after routing (1.43, 1.00 and 0.74 ns), both from clock gates and leaf
buffers that the tree builder leaves far from their registers; the kept intake progress gate's enable
(-0.164 ns); idle power (32.2%); setup repair after the tree, held to sizing; no repair on the global
routes; the clock nets' non-default rules; the ECO revision's timing and sign-off on run 14's base; and
release 1.0.

The next steps are a repair stage that repairs, routes, extracts and repairs again until its figures hold
on the routes (a trial of `repair_design`, sizing and hold repair on run 14's final parasitics reached
-0.233 ns at slow with hold met, before routing), an antenna round after the rerouting stage, and a
clock tree whose gates and leaf buffers stand by their registers, balanced with them.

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
| `make cts`, `make grt`, `make route`, `make repair`, `make clean_route`, `make fix`, `make fix2`, `make final`, `make gds` | Clock tree with the SRAMs clocked early, setup sizing and hold repair; global routing and fill; detailed routing until clean (at most 24 iterations), then antenna repair and rerouting; repair with extracted parasitics (slew, capacitance, setup by sizing and pin swaps, hold) with its rerouting and a second antenna round; rerouting of the nets left with violations or without wires; two rounds of repair on the routed database, each on its own extraction, with rerouting and an antenna round (the second times new and changed nets on estimates and reroutes from a whole global route); the final database, DEF, netlist and parasitics; and the GDS |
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
sign-off in one `make signoff` from a clean checkout. Run 12 was the last such attempt, moved on and
patched by hand at several stages, and both revisions ended SIGNOFF FAIL. Run 14 built the base from an
empty build folder with no hand step, and its sign-off still has the open items above; the ECO revision
was built on it but not signed off. `signoff run --release` was not run, since neither configuration is
free of open items.
