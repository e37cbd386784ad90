# barreleye-rc

barreleye-rc is the multicast route computer of a SONET/OTN grooming switch. It takes connection adds and
drops from the connection manager, finds at most three middle switches of the strictly nonblocking Clos
core for each add, reserves their links, keeps the connection maps and sends the fabric settings east. It
is one flat block, `barreleye_rc`, in IHP SG13G2 at 138.24 MHz, with about 40,000 standard cells and 16
SRAM macros on a die of 1,446 x 2,162 um.

![Routed design of run 5, with the availability column, the egress maps on the south edge and the ingress maps in the north band](runs/images/final_layout.png)

The specification is in [doc/specification.rst](doc/specification.rst) (plan, floorplan and clocking) and
[doc/interface.rst](doc/interface.rst) (ports, formats, registers, resets). The review of the plan is in
[doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst).

## Status

The block is not signed off. It has been taken through the clock tree and routing to GDS once (run 5 in
[runs/route.rst](runs/route.rst)), and the whole sign-off command has run on that layout
([runs/signoff.rst](runs/signoff.rst)). That run ended `SIGNOFF FAIL` because `signoff/pending` still held
rows for checks that then passed, and those rows are removed since. The layout is not usable yet: the detailed router stopped after two
rounds with 55,225 violations. The figures come from the RTL of commit `a4e25e8`, unchanged since, the
flow of commit `be4cf2f`, and the runs named in the table.
[runs/README.rst](runs/README.rst) lists every run.

RTL freeze is declared at the RTL of commit `a4e25e8`, which the first run to GDS used and which matches the
first RTL release's trace. From here on an RTL change needs a reason from a report, a review or a failing
test. The first such reason is already known: the enables of clock gates whose loads spread over the core
(the map gate, the lane gates) miss setup by up to 2.36 ns once the tree is built, because the tree clocks
those gates early (runs/route.rst). It is to be solved in the clock tree first, and by an RTL change only if
that fails.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Add interval, back-to-back adds | at most 66 cycles | 66 | bench `workload` |
| Adds between two frame boundaries | at least 256 | 260 | bench `workload` |
| Refused adds in a full 1,024-connection map | 0 | 0 | bench `fullmap` |
| Lanes | 4 to 8 | 8 | runs/trial_synthesis.rst |
| Standard cells, synthesis (no buffers or ties) | about 31,000 | 39,905 | runs/place.rst, run 3 |
| Starting utilization | 46% | 45.99% | runs/place.rst, run 3 |
| Core outline | about 3:2, portrait | 1,426.08 x 2,139.48 um | runs/place.rst, run 3 |
| Setup at placement, slow corner, `clk` 7.233 ns | WNS no worse than -0.36 ns | -0.126 ns, TNS -2.43 ns | runs/place.rst, run 4 |
| Sustained port trace | equal to the first RTL release | equal, 37,986 cycles | scripts/trace/run_trace.sh |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7%, 90% | CI dry run of `5ff8bf7` |
| Line and branch coverage | 90% each | 99.8%, 99.8% (two unreachable branches excluded) | CI dry run of `5ff8bf7` |
| Core skew at the registers | at most 0.6 ns | 0.506, 0.575, 0.584 ns (slow, typical, fast, estimated wires) | runs/route.rst, run 5 clock tree |
| Global route overflow | 0 | 6,393 | runs/route.rst, run 5 |
| Setup after extraction, slow, typical, fast | not negative | -17.63, -7.35, -1.62 ns | runs/signoff.rst |
| Hold after extraction, slow, typical, fast | not negative | -2.88, -1.95, -1.35 ns | runs/signoff.rst |
| Core skew after routing | at most 0.6 ns | 3.65, 2.80, 2.22 ns (slow, typical, fast) | runs/signoff.rst |
| Idle standard-cell power | at most 15% of sustained-add power | 37.3% (16.22 of 43.46 mW) | runs/signoff.rst |
| Static IR drop, each rail | at most 3% | 0.19% VDD, 0.16% VSS | runs/signoff.rst |
| Detailed route violations | 0 | 55,225 after two rounds | runs/route.rst, run 5 |
| Antenna violations | 0 | 605 nets | runs/signoff.rst |
| DRC, LVS | clean | DRC 13 rules broken (8,371 Metal2 spacing markers and others), LVS 1,932 shorts | runs/signoff.rst |
| Scan chains, flushed on the final netlist | every bit | 8 chains, 8,265 flops, no error | runs/signoff.rst |
| Control outputs known after reset, four-state | all | all | runs/signoff.rst |
| TopMetal2 | empty | empty | runs/signoff.rst |

Closed: the specification and review table, the reference model, the RTL at full size, the testbench
(twelve runs, all passing, mutants and coverage above their bars), the first RTL release and its trace,
RTL freeze, the constraints by mode, a flow that runs from synthesis to GDS with scan chains (its layout
still fails, see below), the checks that pass on that layout (equivalence and RTL match, gate-level
simulation, crossings, structure, grid, macros, power and IR drop), and the own checks (floorplan and
scan targets, constraints, TopMetal2, skew and insertion delay, scan-shift flush, four-state reset run,
idle power), each seen to fail on a damaged input (runs/own_checks.rst). CI runs the function checks with
coverage and mutants, the trace, the flow through placement and `signoff run --early`.

Open, each with its figure in `signoff/pending`: the layout itself. Global routing leaves 6,393 overflows
on the four lower strips, where nets between the centre channel and the egress band cross the strips
instead of going round the column. Detailed routing then leaves 55,225 violations, the detours break
setup by up to 17.6 ns and the slew, capacitance and antenna limits, and the routed clock spreads to 3.7 ns
of skew. Before routing, the enables of clock gates with spread loads already missed setup by 2.36 ns
(`clock_gate_enables`). Idle power is 37% of sustained-add power against 15%. The clock tree is the tree
builder's from the `clk` pin, not the planned trunk, and the pin sits 153 um west of the north centre. The
synthesized size is 29% above the planned 31,000 cells (runs/trial_synthesis.rst). The protection-reserve
ECO and the hand-off views are not done. CI took 20 minutes 17 seconds on a clean clone of `5ff8bf7` and 26
minutes for `0e96364` beside a sign-off run, above its aim of 20, with 5 of 5 steps passing both times.

The block is flat, so flat timing across a hierarchy does not apply.

## Using it

You need the installed tools of this machine: Yosys with read_slang, OpenROAD, Verilator, Icarus, KLayout,
the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command `signoff`, which this project depends on for
every sign-off check. Only SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command. Runs what CI runs: lock, design, bench, coverage and mutants through `signoff`, the port trace, the flow through placement with its own checks, and `signoff run --early` on the placed database |
| `make place` | Synthesis, floorplan with scan flops and grid, placement with scan chains and repair |
| `make check` | The flow's own checks of the placed design (constraints, macros, supplies, floorplan and scan targets) |
| `make cts`, `make grt`, `make route`, `make final`, `make gds` | Clock tree with hold repair, global routing with fill, detailed routing, the final database, DEF, netlist and parasitics, and the GDS |
| `make image_final` | Picture of the routed design |
| `make signoff` | Builds every result from the sources to GDS, runs `signoff run signoff/barreleye_rc.toml` and every own check |
| `make check_final` | Own checks of the layout: TopMetal2 empty, skew, insertion delay and clock-pin slew at each corner |
| `make check_gates` | Own checks of the final netlist: scan-shift flush, four-state reset run, idle against sustained-add power |
| `signoff run signoff/barreleye_rc.toml --only design,bench --out build/bench` | The testbench alone |
| `scripts/trace/run_trace.sh` | Compares the workload run's ports with the first RTL release, cycle for cycle |
| `python3 model/gen_cases.py` | Regenerates `tests/cases/` from the reference model |

Each flow stage keeps its database under `build/barreleye_rc/` and reruns only when the content of its
inputs changes. Keep `build/` out of the checkout, for example as a link to a folder under `/var/cache`.

## Releases

The first RTL release is the RTL of commit `c5272b2` (`LANES` = 8), whose trace was recorded in `acecc45`. Its workload port trace is
`tests/cases/release1_workload_trace.txt`, and every later RTL must match it cycle for cycle.
