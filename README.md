# barreleye-rc

barreleye-rc is the multicast route computer of a SONET/OTN grooming switch. It takes connection adds and
drops from the connection manager, finds at most three middle switches of the strictly nonblocking Clos
core for each add, reserves their links, keeps the connection maps and sends the fabric settings east. It
is one flat block, `barreleye_rc`, in IHP SG13G2 at 138.24 MHz, with about 40,000 standard cells and 16
SRAM macros on a die of 1,446 x 2,162 um.

![Routed design of run 7, with the availability column, the egress maps on the south edge and the ingress maps in the north band](runs/images/final_layout.png)

The specification is in [doc/specification.rst](doc/specification.rst) (plan, floorplan and clocking) and
[doc/interface.rst](doc/interface.rst) (ports, formats, registers, resets). The review of the plan is in
[doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst).

## Status

The block is not signed off. It has been taken through the clock tree and routing to GDS twice, in runs 5
and 7 ([runs/route.rst](runs/route.rst)), and the whole sign-off command has run on both layouts
([runs/signoff.rst](runs/signoff.rst)). The run on run 7 ended `SIGNOFF OPEN`, with 22 checks passed and
routing, antenna, DRC, LVS, slack, clocks and electrical open. Neither layout is usable, since the detailed
router stops after two rounds with about 55,000 violations, most of them under the strips, where the
global routes overflow. The figures below come from the RTL of commit `a4e25e8`, unchanged since, and from
run 7, made by the flow of commit `e60ea80` from the placement of run 4 and measured by the own checks of
commit `1b60bb2`, unless the table names another run.
[runs/README.rst](runs/README.rst) lists every run.

RTL freeze is declared at the RTL of commit `a4e25e8`, which both runs to GDS used and which matches the
first RTL release's trace. From here on an RTL change needs a reason from a report, a review or a failing
test. The first such reason is known: the enables of clock gates whose loads spread over the core (the
map gate, the lane gates) miss setup by up to 2.34 ns once the tree is built, because the tree clocks
those gates early (runs/route.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Add interval, back-to-back adds | at most 66 cycles | 66 | bench `workload` |
| Adds between two frame boundaries | at least 256 | 260 | bench `workload` |
| Refused adds in a full 1,024-connection map | 0 | 0 | bench `fullmap` |
| Lanes | 4 to 8 | 8 | runs/trial_synthesis.rst |
| Standard cells, synthesis (no buffers or ties) | about 40,000 planned, at most 62,000 | 39,905 | runs/place.rst, run 3 |
| Starting utilization | 46% | 45.99% | runs/place.rst, run 3 |
| Core outline | about 3:2, portrait | 1,426.08 x 2,139.48 um | runs/place.rst, run 3 |
| Setup at placement, slow corner, `clk` 7.233 ns | WNS no worse than -0.36 ns | -0.126 ns, TNS -2.43 ns | runs/place.rst, run 4 |
| Sustained port trace | equal to the first RTL release | equal, 37,986 cycles | scripts/trace/run_trace.sh |
| Mutants caught | 85% of 30, 70% of 20 in control | 100%, 95% (the survivor cannot be reached from the ports) | runs/signoff.rst, run 7 |
| Line and branch coverage | 90% each | 99.8%, 99.8% (two unreachable branches excluded) | runs/signoff.rst, run 7 |
| Core skew over the flops, clock tree | at most 0.6 ns | 0.523, 0.575, 0.584 ns (slow, typical, fast, estimated wires), SRAMs 1 ns early at slow | runs/route.rst, run 7 clock tree |
| Hold buffers after the clock tree | | 1,236 (3,916 in run 5) | runs/route.rst, run 7 clock tree |
| Global route overflow | 0 | 6,219 | runs/route.rst, run 7 |
| Setup after extraction, slow, typical, fast | not negative | -11.89, -4.14 ns, met at fast | runs/signoff.rst, run 7 |
| Hold after extraction, slow, typical, fast | not negative | -2.40, -1.64, -1.13 ns | runs/signoff.rst, run 7 |
| Core skew over the flops after routing | at most 0.6 ns | 2.89, 2.41, 1.99 ns (slow, typical, fast) | runs/signoff.rst, run 7 |
| Idle standard-cell power | at most 15% of sustained-add power | 37.3% (16.29 of 43.65 mW) | runs/signoff.rst, run 7 |
| Static IR drop, each rail | at most 3% | 0.21% VDD, 0.18% VSS | runs/signoff.rst, run 7 |
| Detailed route violations | 0 | 54,533 after two rounds | runs/route.rst, run 7 |
| Antenna violations | 0 | 664 nets | runs/signoff.rst, run 7 |
| DRC, LVS | clean | DRC 12 rules broken (8,332 Metal2 spacing markers and others), LVS 1,778 shorts | runs/signoff.rst, run 7 |
| Scan chains, flushed on the final netlist | every bit | 8 chains, 8,265 flops, no error | runs/signoff.rst, run 7 |
| Control outputs known after reset, four-state | all | all | runs/signoff.rst, run 7 |
| TopMetal2 | empty | empty | runs/signoff.rst, run 7 |

Closed: the specification and review table, the reference model, the RTL at full size, the testbench
(twelve runs, all passing, mutants and coverage above their bars, every survivor answered), the first RTL
release and its trace, RTL freeze, the constraints by mode, a flow that runs from synthesis to GDS with
scan chains and the SRAMs clocked early against their hold time (its layout still fails, see below), the
checks that pass on that layout (equivalence and RTL match, gate-level simulation, crossings, structure,
grid, macros, power and IR drop), and the own checks (floorplan and scan targets, constraints, TopMetal2,
skew, SRAM clock lead and insertion delay, scan-shift flush, four-state reset run, idle power), each seen
to fail on a damaged input (runs/own_checks.rst). CI runs the function checks with coverage and mutants,
the trace, the flow through placement and `signoff run --early`. It passed in 19 minutes 13 seconds on the
landing of `2cbe26f` and in 20 minutes 43 seconds in a dry run of `d0834da` on a clean clone, against its
aim of 20.

Open, each with its figure in `signoff/pending`: the layout itself. No signal can cross a strip, and the
nets between the centre channel, the lane channels and the egress band need more vertical tracks in the
corridors than the detailed router can use beside the cells' pins. Global routing of run 7 leaves 6,219
overflows on the strips of the lower half. With less derating it left 2,937, but the detailed router then
did worse (run 6). Moving lanes into their channels, and splitting nets at the corridors with buffers,
both made the routes worse (runs/route.rst). Detailed routing leaves 54,533 violations after two rounds,
the detours break setup by up to 11.9 ns and the slew, capacitance and antenna limits, and the routed
clock spreads to 2.9 ns of skew over the flops. Before routing, the enables of clock gates with spread
loads already miss setup by 2.34 ns (`clock_gate_enables`). Idle power is 37% of sustained-add power
against 15%. The clock tree is the tree builder's from the `clk` pin, not the planned trunk, and the pin
sits 153 um west of the north centre. The planned size is about 40,000 cells, as corrected by the
trial synthesis against the first estimate of 31,000 (runs/trial_synthesis.rst). The protection-reserve ECO and the hand-off views are not done.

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
| `make cts`, `make grt`, `make route`, `make final`, `make gds` | Clock tree with the SRAMs clocked early and hold repair, global routing with fill, detailed routing, the final database, DEF, netlist and parasitics, and the GDS |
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
