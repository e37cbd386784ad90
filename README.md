# barreleye-rc

barreleye-rc is the multicast route computer of a SONET/OTN grooming switch. It takes connection adds and
drops from the connection manager, finds at most three middle switches of the strictly nonblocking Clos
core for each add, reserves their links, keeps the connection maps and sends the fabric settings east. It
is one flat block, `barreleye_rc`, in IHP SG13G2 at 138.24 MHz, with about 40,000 standard cells and 16
SRAM macros on a die of 1,446 x 2,162 um.

![Placed design, with the availability column, the egress maps on the south edge and the ingress maps in the north band](runs/images/place_layout.png)

The specification is in [doc/specification.rst](doc/specification.rst) (plan, floorplan and clocking) and
[doc/interface.rst](doc/interface.rst) (ports, formats, registers, resets). The review of the plan is in
[doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst).

## Status

The block is not signed off. It is placed, not yet routed. The figures come from the RTL of commit `a4e25e8`
and the runs named in the table. [runs/README.rst](runs/README.rst) lists every run.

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
| Mutants caught | 85% of 30, 70% of 20 in control | 93%, 85% | CI dry run of commit `f461fae` |
| Setup, hold, skew, IR drop, DRC, LVS, idle power | see the specification | not run (no routed layout yet) | |

Closed: the specification and review table, the reference model, the RTL at full size, the testbench
(twelve runs, all passing), mutants (three survivors still need better tests), the first RTL release and its trace, the constraints by mode, and
the flow through placement with scan chains, checked in CI.

Open: a trial global route overflows in the lower lane channels (17,584, runs/place.rst), the `clk` pin
sits 153 um west of the north centre, and the clock tree, routing, GDS, the hand-off views, the
whole sign-off run, coverage, RTL freeze and the protection-reserve ECO are not done. The synthesized size
is 29% above the planned 31,000 cells (runs/trial_synthesis.rst). CI takes about 27 minutes, above its aim
of 20, mostly in synthesis and placement. `signoff/pending` lists each miss. The block is flat, so flat
timing across a hierarchy does not apply.

## Using it

You need the installed tools of this machine: Yosys with read_slang, OpenROAD, Verilator, Icarus, KLayout,
the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command `signoff`, which this project depends on for
every sign-off check. Only SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command. Runs what CI runs: lock, design, bench and mutants through `signoff`, the port trace, the flow through placement with its own checks, and `signoff run --early` on the placed database |
| `make place` | Synthesis, floorplan with scan flops and grid, placement with scan chains and repair |
| `make check` | The flow's own checks of the placed design (constraints, macros, supplies, floorplan and scan targets) |
| `signoff run signoff/barreleye_rc.toml --only design,bench --out build/bench` | The testbench alone |
| `scripts/trace/run_trace.sh` | Compares the workload run's ports with the first RTL release, cycle for cycle |
| `python3 model/gen_cases.py` | Regenerates `tests/cases/` from the reference model |

Each flow stage keeps its database under `build/barreleye_rc/` and reruns only when the content of its
inputs changes. Keep `build/` out of the checkout, for example as a link to a folder under `/var/cache`.

## Releases

The first RTL release is the RTL of commit `c5272b2` (`LANES` = 8), whose trace was recorded in `acecc45`. Its workload port trace is
`tests/cases/release1_workload_trace.txt`, and every later RTL must match it cycle for cycle.
