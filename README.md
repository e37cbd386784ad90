# barreleye-rc

barreleye-rc is the multicast route computer of a SONET/OTN grooming switch. It takes connection adds and
drops from the connection manager, finds at most three middle switches of the strictly nonblocking Clos
core for each add, reserves their links, keeps the connection maps and sends the fabric settings east. It
is one flat block, `barreleye_rc`, in IHP SG13G2 at 138.24 MHz, with about 40,000 standard cells and 16
SRAM macros on a die of 1,449 x 2,166 um.

![Placed design of run 11: eight availability columns with their lane channels and the selector spine, the egress maps on the south edge and the ingress maps in the north corners](runs/images/place_layout_11.png)

The specification is in [doc/specification.rst](doc/specification.rst) (plan, floorplan and clocking) and
[doc/interface.rst](doc/interface.rst) (ports, formats, registers, resets). The review of the plan is in
[doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst).

## Status

The block is not signed off. This revision stands the availability banks as columns with a selector spine
(the second floorplan, [runs/floorplan.rst](runs/floorplan.rst)), after the first floorplan, with the banks
as strips, was routed twice and failed ([runs/route.rst](runs/route.rst), [runs/signoff.rst](runs/signoff.rst)).
The second floorplan has been placed, globally routed as a trial and given its clock tree. Its trial
global route still overflows in 473 gcells, all of them over the columns, where the global router counts
Metal5 as half blocked, and 1,452 once the tree and its hold buffers are in. Two rounds of detailed routing left
100,091 violations, more than the first floorplan's, and no sign-off run has been made on it. The RTL changes that the floorplan and the tree need are in (the spine moves of R12 and the registered clock-gate enables of R11 and R14), with the port trace still
equal to the first RTL release.

Figures in the table come from run 11, made from the RTL of commit `5f2c2ef` (unchanged since) with the
flow of commit `16a3e04`, unless the table names another run (run 7 is the last layout of the first
floorplan, RTL `a4e25e8`, flow `e60ea80`).
[runs/README.rst](runs/README.rst) lists every run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Add interval, back-to-back adds | at most 66 cycles | 66 | bench `workload` |
| Adds between two frame boundaries | at least 256 | 260 | bench `workload` |
| Refused adds in a full 1,024-connection map | 0 | 0 | bench `fullmap` |
| Lanes | 4 to 8 | 8 | runs/trial_synthesis.rst |
| Standard cells, synthesis (no buffers or ties) | about 40,000 planned, at most 62,000 | 39,866 (8,357 flops) | run 11 |
| Die area | 3,000,000 to 3,200,000 um2 | 3,137,688 um2 (1,448.64 x 2,165.94 um) | run 11 |
| Starting utilization | 46% | 45.98% | run 11 |
| Placed density of lane channels and spine (R13) | at most about 65% | 45.0 to 51.9% | run 11, `make check` |
| Setup at placement, slow corner | WNS no worse than -0.36 ns | -0.167 ns, TNS -0.449 ns | run 11 |
| Clock-gate enables driven straight from a flop (R11) | every gate but the same-cycle ones | 124 of 131, 7 kept (R14) | scripts/check_gate_enables.py |
| Sustained port trace | equal to the first RTL release | equal, 37,986 cycles | scripts/trace/run_trace.sh |
| Mutants caught | 85% of 30, 70% of 20 in control | 100%, 90% (30 of 30, 18 of 20; one survivor proved unreachable, one argued equivalent) | bench mutants, commit `9d22610`, runs/own_checks.rst |
| Line and branch coverage | 90% each | 99.8%, 99.8% | bench coverage, commit `ef5d9c7` |
| Walker mutant (`walk_slot_started`) | caught or proved unreachable | proved unreachable (FORMAL PASS, 2 min) | scripts/formal/run_formal.sh |
| Trial global route overflow before the tree | 0 | 473 (Metal4 195, Metal5 269), all over the columns | run 11, `make trial_grt` |
| Global route overflow after the tree | 0 | 1,452 (Metal2 334, Metal4 841, Metal5 272) | run 11 |
| Clock-gate enables after the tree, slow | not negative | registered enables met (worst +4.26 ns at the selector's input gate); four same-cycle intake gates -1.035 to -0.068 ns | run 11, scripts/check_clock_tree.tcl |
| Core skew over the flops, clock tree | at most 0.6 ns | 0.656, 0.671, 0.613 ns (slow, typical, fast, estimated wires) | run 11, scripts/check_clock_tree.tcl |
| Global route overflow, first floorplan | 0 | 6,219 | runs/route.rst, run 7 |
| Detailed route violations | 0 | 122,265 after the first round, 100,091 after the second (run 7: 89,718 and 54,533) | run 11, runs/floorplan.rst |
| Setup after extraction, slow, typical, fast | not negative | not measured (-11.89, -4.14 ns, met in run 7) | runs/signoff.rst |
| Hold after extraction, slow, typical, fast | not negative | not measured (-2.40, -1.64, -1.13 ns in run 7) | runs/signoff.rst |
| Core skew over the flops after routing | at most 0.6 ns | not measured (2.89 ns at slow in run 7) | runs/signoff.rst |
| Idle standard-cell power | at most 15% of sustained-add power | not measured (37.3% in run 7) | runs/signoff.rst |
| Static IR drop, each rail | at most 3% | not measured (0.21% VDD, 0.18% VSS in run 7) | runs/signoff.rst |
| DRC, LVS | clean | not run on the second floorplan | runs/signoff.rst |
| Protection-reserve ECO: cells added and moved | at most 250 | not run on a routed base | eco/README.rst |

Closed: the specification and review table with R1 to R14, the reference model, the RTL at full size
with the spine moves and registered gate enables, the testbench and its port trace, the formal proof that
the walker mutant cannot be reached, the constraints by mode, the second floorplan as a script that finds
every object by query (columns in R90 and MXR90 on one bottom edge, lane channels and spine, ingress
stacks in the north corners, egress row, pins by the units that use them, `clk` at the north centre, Metal5
straps on the columns' supply pins) with its check in `make check`, the trial global route with its counts,
the protection-reserve revision's specification, RTL patch, model switch and bench (14 of 14 runs, 19 of
19 mutants of the changed logic caught), the sign-off configuration of the ECO revision, and the scripts
for the hand-off views (`make views`), tried on the run 7 database, the physical ECO stage (`make eco`,
`make eco_diff`, `make eco_equivalence`), tried on the run 7 database (158 cells added, none moved, the
ECO netlist proved equal to the patched synthesis), and CI, which stops after global placement and passed
a dry run of `6d4b190` on a clean clone in 15 minutes 50 seconds (a second dry run, of `85d99c4`, passed
in 25 minutes 24 seconds while detailed routing held 14 of the machine's 15 cores).

Open, each with its figure in `signoff/pending`: the trial route's remaining overflow over the columns,
and with it everything after the clock tree on the second floorplan (detailed routing, antennas, DRC, LVS,
extracted timing, electrical limits, clock skew and slew after routing, idle power, IR drop, the whole
sign-off run); setup repair after the tree, which stalls on the enable of a same-cycle intake gate; the
clock nets' non-default rules, taken off before global routing because the router otherwise loops;
repair on the global routes, whose first pass did not finish in 25 minutes; the ECO on a routed base, its equivalence proof and
sign-off; the views of both revisions from a final database; and release 1.0.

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
| `make cts`, `make grt`, `make route`, `make repair`, `make final`, `make gds` | Clock tree with the SRAMs clocked early and hold repair, global routing with repair, antenna diodes and fill, detailed routing with antenna repair, repair with extracted parasitics, the final database, DEF, netlist and parasitics, and the GDS |
| `make views` | Hand-off views from the final database: LEF abstract, Liberty at each corner (one session each), SDC of each mode, netlist, SPEF, GDS, pin order and scan chains |
| `eco/run_bench.sh` | The protection-reserve revision's bench on a patched copy of the RTL |
| `scripts/formal/run_formal.sh` | The proof that the walker mutant cannot be reached |
| `make image_final` | Picture of the routed design |
| `make signoff` | Builds every result from the sources to GDS, runs `signoff run signoff/barreleye_rc.toml` and every own check |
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
sign-off in one `make signoff` from a clean checkout, and the base has not yet been routed clean on the
second floorplan.
