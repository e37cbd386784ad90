# barreleye-rc

barreleye-rc is the multicast route computer of a SONET/OTN grooming switch. It takes connection adds and
drops from the connection manager, finds at most three middle switches of the strictly nonblocking Clos
core for each add, reserves their links, keeps the connection maps and sends the fabric settings east. It
is one flat block, `barreleye_rc`, in IHP SG13G2 at 138.24 MHz, with about 40,000 standard cells and 16
SRAM macros on a die of 1,449 x 2,166 um.

![Routed design of run 17: eight availability columns with their lane channels and the selector spine, the egress maps on the south edge and the ingress maps in the north corners; Metal5 crosses the columns](runs/images/final_layout_17.png)

The specification is in [doc/specification.rst](doc/specification.rst) (plan, floorplan and clocking) and
[doc/interface.rst](doc/interface.rst) (ports, formats, registers, resets). The review of the plan is in
[doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst).

## Status

The block is not signed off. Run 17 keeps run 16's placement, clock tree and first detailed route and
changes how the repair rounds route the nets they change ([runs/floorplan.rst](runs/floorplan.rst)).
Run 16's rounds had lengthened those nets (68, then 44 nets by more than 50 fF, up to fivefold), and its
worst setup path ran through one of them. The cause was the global router: on a routed database it routes
only the nets without wires, over a grid that it takes to be empty, and its congestion iterations pushed
those nets round the few gcells that their pins cannot avoid (on 1,924 nets, 298,094 um of guides against
195,328 um with no iterations). The rounds, the antenna stage and the ECO now route globally with no
congestion iterations, with the macros closed below Metal5 and a second pass for any net still guided
over one (`flow/barreleye_rc/reroute.tcl`). In run 17 no rerouted net grew by more than 50 fF, and the
first round's layout timed -0.788 ns at slow on its own extraction, against -8.683 ns in run 16.

Sign-off of run 17 (`signoff run signoff/barreleye_rc.toml --record -j 7`, 72 minutes) ended SIGNOFF
OPEN: 25 checks passed, DRC, LVS and routing among them; antenna, slack, clocks and electrical are open
under their rows of `signoff/pending`. Against run 16: setup -0.615 ns at slow (402 endpoints, TNS -71.8
ns; run 16: -2.912 ns, 688, -338.8 ns), on the debug read path `u_registers.debug_bank[1]` to
`debug_read_held[31]`, met at typical and fast and in mode `shift`; hold met at every corner (+0.046 ns);
10 slew and 33 capacitance violations at slow (67 and 56); clock-pin slew 230 ps on 10 pins at typical
(254 ps, worst on the same register), all on one leaf whose buffer the tree builder placed 800 um from its registers; one net over an
antenna rule (none), which the single antenna stage left. The own clock check on the final layout meets
every clock-gate enable at every corner, for the first time after routing, the kept intake progress gate included
(+0.056 ns at slow; run 16: -0.378 ns); core skew is 0.646, 0.573 and 0.503 ns at slow, typical and fast
(0.6 ns at most; run 16: 0.639, 0.569, 0.500). Idle power is 25.3%. Details are in
[runs/signoff.rst](runs/signoff.rst).

The protection-reserve revision's stage now hangs its new flops only on clock leaves that drive flops
alone (run 16's `threshold_pending` had gone onto a net that feeds three clock gates, 0.8 ns early), and
puts diodes on every net over an antenna rule after its routing, base nets too (on run 16's revision, 7
base nets to 1 in one round). On run 17's base the revision added 191 cells and moved none,
its netlist is proved equal to the patched synthesis, no antenna is left, and its skew and clock-gate
enables are the base's (the new flops now sit on an ordinary leaf); its own timing is worse than the
base's, -1.343 ns at slow in the flow's reading, on the base's debug read path through a fanout buffer
that the ECO's repair put on a base net and that drives 0.388 pF once routed
([eco/README.rst](eco/README.rst)). Its sign-off (`signoff run signoff/barreleye_rc_eco.toml --record
-j 12`, 63 minutes) ended SIGNOFF OPEN: 27 checks passed, antenna and frozen among them; slack (setup
-1.931 ns and recovery -0.048 ns at slow), clocks (323 ps on 14 pins) and electrical (12 slew, 34
capacitance at slow) are open ([runs/signoff.rst](runs/signoff.rst)).

Figures in the table come from run 17 unless the table names another run: the flow at `0f718b7`, made by
`make gds` from run 16's antenna stage `5_route`, whose inputs are unchanged since run 16 (run 16's tree,
global route, first detailed route and antenna stage were made in a scratch folder with the scripts of
`eed802e` and taken into the build folder under their stamps; run 15's placement, made by `make gds` from
an empty build folder at `096e26f`, which a clean checkout of `9a6497d` rebuilt byte for byte through
placement); the RTL is that of `5f2c2ef`, unchanged since. The documents are at the commit that lands
them. A CI dry run of `d9654c8` on a clean clone with an empty HOME passed all five steps in 19 minutes
26 seconds, beside the revision's ECO stage. [runs/README.rst](runs/README.rst) lists every run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Add interval, back-to-back adds | at most 66 cycles | 66 | bench `workload` |
| Adds between two frame boundaries | at least 256 | 260 | bench `workload` |
| Refused adds in a full 1,024-connection map | 0 | 0 | bench `fullmap` |
| Lanes | 4 to 8 | 8 | runs/trial_synthesis.rst |
| Standard cells, synthesis (no buffers or ties) | about 40,000 planned, at most 62,000 | 39,866 (8,357 flops) | run 14 |
| Die area | 3,000,000 to 3,200,000 um2 | 3,137,667 um2 (1,448.64 x 2,165.94 um) | run 17, sign-off `goals` |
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
| Detailed route violations | 0 | 0 after the first route (11 iterations, run 16), the antenna stage, each repair round (2,185 and 557 nets, 8 and 7 iterations) and the final antenna stage (7); none in sign-off's count | run 17, runs/floorplan.rst |
| Setup after extraction, slow, typical, fast | not negative | -0.615 ns at slow (402 endpoints, TNS -71.8 ns), met at typical and fast and in mode `shift` (run 16: -2.912, TNS -338.8) | run 17, sign-off |
| Hold after extraction, slow, typical, fast | not negative | met at every corner in both modes, worst +0.046 ns | run 17, sign-off |
| Core skew over the flops after routing | at most 0.6 ns | 0.646, 0.573, 0.503 ns (run 16: 0.639, 0.569, 0.500) | run 17, scripts/check_clock_tree.tcl |
| Clock-pin slew at typical | at most 150 ps (sign-off) | 230 ps on 10 of 8,357 pins, one leaf whose buffer stands 800 um from its registers (run 16: 254 ps on 10, the worst on the same register); the port registers lie near their mean, which passes | run 17, sign-off `clocks` |
| Clock-gate enables after routing, every corner | not negative | every enable met, the kept intake progress gate of slot 0 the worst, +0.056 ns at slow at a lead of 1.416 ns (run 16: -0.378 ns) | run 17, scripts/check_clock_tree.tcl |
| Electrical limits at slow | none over | 10 pins over slew, 33 over capacitance, fanout met (run 16: 67, 56) | run 17, sign-off |
| Antennas | none over | one net, ratio 403 against 200 on Metal3, left by the single antenna stage (run 16: none) | run 17, sign-off |
| DRC, LVS | clean | clean: no DRC marker in the kit's deck (density not checked), LVS equal with the SRAMs as black boxes | run 17, sign-off |
| Idle standard-cell power | at most 15% of sustained-add power | 25.3% (12.58 of 49.74 mW; run 16: 25.3%) | run 17, scripts/power/idle_power.py |
| Static IR drop, each rail | at most 3% | 0.123% (1.48 mV) | run 17, sign-off |
| Scan-shift flush, four-state reset run, TopMetal2 empty | pass | pass (8 chains, 8,357 flops), pass, pass | run 17, the scripts of `make check_gates` and `make check_final` |
| Hand-off views of the base | build and read back | PASS (LEF, Liberty at three corners each in its own session, SDC of both modes, netlist with 8,357 scan flops and the chains alike, SPEF, GDS) | run 17, `make views` |
| Protection-reserve ECO: cells added and moved | at most 250 | 191 added, 0 removed, resized or moved; final netlist proved equal to the patched synthesis; routing clean, no antenna left | run 17 ECO, `make eco`, `make eco_equivalence`, eco/README.rst |
| ECO revision: setup and hold after extraction | not negative | setup -1.931 ns at slow (481 endpoints), on the base's debug read path through a fanout buffer that the ECO's repair added on a base net (0.388 pF); recovery -0.048 ns at slow on 12 reset pins; met at typical and fast; hold met at every corner (run 16 ECO: -2.952 ns, hold -0.044 ns) | run 17 ECO, sign-off |
| ECO revision: skew over the flops, enables after routing | at most 0.6 ns, not negative | 0.646, 0.573, 0.503 ns, as the base (run 16 ECO: 1.204 at slow, its new flop on a clock-gate net); every enable met, worst +0.057 ns at slow | run 17 ECO, scripts/check_clock_tree.tcl |
| ECO revision: scan flush, four-state run, TopMetal2, idle power | pass, pass, pass, at most 15% | pass (8,365 flops), pass, pass, 25.4% | run 17 ECO, the commands of `make signoff_eco` |
| ECO revision: sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 passed, antenna among them (run 16 ECO: open); slack (-1.931 ns setup, -0.048 ns recovery at slow), clocks (323.3 ps on 14 pins) and electrical (12 slew, 34 capacitance at slow) open | run 17 ECO, runs/signoff.rst |
| Hand-off views of the ECO revision | build and read back | PASS (LEF, Liberty at three corners each in its own session, SDC of both modes, netlist with 8,365 scan flops and the chains alike, SPEF, GDS) | run 17 ECO, `make views VIEW_SOURCE=build/barreleye_rc_eco` |

Closed: the specification and review table with R1 to R14, the reference model, the RTL at full size
with the spine moves and registered gate enables, the testbench and its port trace, the formal proof that
the walker mutant cannot be reached, the constraints by mode, the second floorplan as a script that finds
every object by query (columns in R90 and MXR90 on one bottom edge, lane channels and spine, ingress
stacks in the north corners, egress row, pins by the units that use them, `clk` at the north centre, Metal5
straps on the columns' supply pins) with its check in `make check`, the lanes' and selector's bit-sliced
registers anchored at their bits for placement, the trial global route without overflow, global routing
after the tree without overflow, detailed routing to zero violations and sign-off's `routing`, `lvs`,
`drc` and `parasitics` clean (run 17), rerouting in the repair rounds that keeps nets at their length
(run 17), hold at every corner in both modes, every clock-gate enable after routing at every corner (run
17), the fanout limit, the port registers' spread from their mean arrival, core skew after routing at
typical and fast, the protection-reserve revision's specification, RTL patch, model switch and bench (14
of 14 runs, 19 of 19 mutants of the changed logic caught), its sign-off configuration and its frozen
items, the ECO stage on the routed base with its cell count and equivalence proof, the hand-off view
recipe (built and read back from run 17's base and revision), and CI, which stops after global placement.

Open, each with its figure in `signoff/pending`: setup (-0.615 ns at slow, 402 endpoints), where
sign-off's slow corner takes the extraction's capacitance times 1.12 and the flow's repair does not (the
flow read -0.297 ns on the same layout); the electrical limits (10 slew and 33 capacitance violations at
slow); clock-pin slew (230 ps on 10 pins at typical); one net over an antenna rule; core skew after routing
at slow (0.646 ns against 0.6); idle power (25.3%); setup repair after the tree, held to sizing; no repair
on the global routes; the clock nets' non-default rules; the ECO revision, as its row says; and release
1.0.

The next steps: repair on parasitics at sign-off's corners (the slow corner's capacitance times 1.12 and
the fast corner's times 0.88, in place of the nominal extraction at all three), which the setup miss and
most capacitance violations follow; the one leaf buffer that stands 800 um from its registers, for the
clock-pin slew; a second round in the antenna stage; in the ECO, fanout repair of a base net that moves only the patch's loads, so that no new buffer lands on a base path; the remaining idle power; and release 1.0, one `make
signoff` from a clean checkout, which takes about five and a half hours with the two sign-offs side by
side.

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
| `make cts`, `make grt`, `make route`, `make fix`, `make fix2`, `make antenna`, `make final`, `make gds` | Clock tree with a driver beside each clock gate, spread leaves split and the SRAMs clocked early, then setup sizing and hold repair; global routing and fill; detailed routing until clean (at most 24 iterations), then antenna repair and rerouting; two repair rounds on the routed database, each on its own extraction (slew, capacitance, setup by sizing and pin swaps, hold), with the changed nets and the nets left with violations rerouted from a global route with no congestion iterations and the macros closed below Metal5 (`reroute.tcl`); a diode beside each gate pin still over an antenna rule, its net rerouted the same way with the nets the second round left with violations; the final database, DEF, netlist and parasitics; and the GDS |
| `make eco`, `make eco_equivalence` | The protection-reserve revision: the patch applied to a copy of the RTL, synthesized, copied into the routed base database by script (new flops on clock leaves that drive flops alone), routed, antennas repaired on every net over a rule, its cells counted against the base, and its final netlist proved equal to its synthesis |
| `make views` | Hand-off views from the final database: LEF abstract, Liberty at each corner (one session each), SDC of each mode, netlist, SPEF, GDS, pin order and scan chains |
| `eco/run_bench.sh` | The protection-reserve revision's bench on a patched copy of the RTL |
| `scripts/formal/run_formal.sh` | The proof that the walker mutant cannot be reached |
| `make image_final` | Picture of the routed design |
| `make signoff` | Builds every result from the sources to GDS; then, side by side, `signoff run signoff/barreleye_rc.toml` with the base's own checks (`signoff_base`) and the ECO revision's stage, sign-off and own checks (`signoff_eco`), the base's sign-off on `SIGNOFF_JOBS` cores (7) beside the ECO stage and the revision's on `ECO_SIGNOFF_JOBS` (12) after it, both with `--record`; then the views of both revisions |
| `make check_final` | Own checks of the layout: TopMetal2 empty, skew over the flops, the SRAMs' clock lead, insertion delay and clock-pin slew at each corner |
| `make check_gates` | Own checks of the final netlist: scan-shift flush, four-state reset run, idle against sustained-add power |
| `signoff run signoff/barreleye_rc.toml --only design,bench --out build/bench` | The testbench alone |
| `scripts/trace/run_trace.sh` | Compares the workload run's ports with the first RTL release, cycle for cycle |
| `python3 model/gen_cases.py` | Regenerates `tests/cases/` from the reference model |
| `python3 scripts/spef_growth.py A.spef B.spef` | Nets whose capacitance grew by more than 50 fF from one extraction to another (how much rerouting lengthened them) |

Each flow stage keeps its database under `build/barreleye_rc/` and reruns only when the content of its
inputs changes. Keep `build/` out of the checkout, for example as a link to a folder under `/var/cache`.

## Releases

The first RTL release is the RTL of commit `c5272b2` (`LANES` = 8), whose trace was recorded in `acecc45`. Its workload port trace is
`tests/cases/release1_workload_trace.txt`, and every later RTL must match it cycle for cycle.

Release 1.0 is not declared. It needs both revisions, the base and the protection-reserve ECO, to pass
sign-off in one `make signoff` from a clean checkout. A clean checkout of `9a6497d` was started on `make
gds` (to be followed by `make signoff`) beside run 17's first try; it rebuilt synthesis, floorplan and
placement byte for byte (the stamps of synthesis to the tree equal to the build folder's) and was stopped in its first detailed route once the first try
showed that commit's repair rounds leaving 18 shorts. Run 17 was made by `make gds` from run 16's antenna
stage, and its sign-offs and own checks ran one by one, not as one `make signoff`. `make signoff` now runs
the two sign-offs side by side (about five and a half hours from an empty build folder, against about
seven one after the other, estimated from run 17's stage times). Neither configuration is free of open items (runs/signoff.rst), so
`signoff run --release` was not run.
