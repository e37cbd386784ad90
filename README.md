# barreleye-rc

barreleye-rc is the multicast route computer of a SONET/OTN grooming switch. It takes connection adds and
drops from the connection manager, finds at most three middle switches of the strictly nonblocking Clos
core for each add, reserves their links, keeps the connection maps and sends the fabric settings east. It
is one flat block, `barreleye_rc`, in IHP SG13G2 at 138.24 MHz, with about 40,000 standard cells and 16
SRAM macros on a die of 1,449 x 2,166 um.

![Routed design of release 1.0 (run 17's layout): eight availability columns with their lane channels and the selector spine, the egress maps on the south edge and the ingress maps in the north corners; Metal5 crosses the columns](runs/images/final_layout_17.png)

The specification is in [doc/specification.rst](doc/specification.rst) (plan, floorplan and clocking) and
[doc/interface.rst](doc/interface.rst) (ports, formats, registers, resets). The review of the plan is in
[doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst).

## Status

The block is not signed off. Release 1.0 is declared ([Releases](#releases)): one `make signoff` from a
clean checkout of `68e1569` built both revisions from the sources, ran both sign-off configurations and
every own check, and built the views of both. The base ended SIGNOFF OPEN with antenna, slack, clocks and
electrical open; the protection-reserve revision ended SIGNOFF OPEN with slack, clocks and electrical
open. Every figure of that run equals run 17's, which had been built stage by stage with the same scripts:
the figures that the two sign-offs record (19 for the base, 20 for the revision) are the same to the last
digit.

After the release, run 18 changed how the flow reads its corners: sign-off writes each corner's SPEF from
one extraction with the capacitance unit set to 1.12 pF at slow and 0.88 pF at fast, while the flow had
timed all three at nominal (run 17's final layout read -0.297 ns at slow in the flow and -0.615 ns in
sign-off). The repair rounds, the final report, the ECO's repair, the clock-tree check and the views now
read each corner at sign-off's capacitance (`flow/barreleye_rc/parasitics.tcl`). Trials on run 18's layout
then decided the flow's last stages: a third repair round with buffering on every violating endpoint
(`8131dbf`), and a last hold stage (`route_hold.tcl`, `8b20fec`) that times each pass on the extraction
read again and puts a delay cell before each endpoint still missing, since the rounds' hold repair had left
the nets it tried on placement estimates and hidden the miss. For idle power, `clock_delay.tcl`
(`c2b2ea1`) removes the tree's delay buffers that drive nothing and moves those that delay only clock
gates below the gates, where they stop with the gate's clock.

Run 19 (`make gds` from run 18's placement: the tree at `c2b2ea1`, resumed at `ce235b9` from its antenna stage
to the GDS) is the first full run with all of these. Sign-off's timing, electrical and antenna checks on its
final layout (`--only`, no sign-off) read setup -0.317 ns at slow on 56 endpoints (run 18: -0.469 ns on 33;
release 1.0: -0.615 ns on 402), led by a `req_valid` path, hold met in both modes at every corner (+0.044 ns),
4 slew and 31 capacitance misses at slow, clock-pin slew 245.9 ps at typical on 19 pins, and one net over an
antenna rule (each antenna round took one net below the rule and left another over it). Its own checks: idle
power 18.6% (8.72 of 46.80 mW; release 1.0: 25.3%), scan flush, four-state run and TopMetal2 pass, core skew
0.802, 0.662 and 0.546 ns, and the kept same-cycle intake gates (R14) miss their enables at slow by up to
0.282 ns. The skew is wider than run 18's (0.734 ns) on the same tree because the clk port drives the register
tree near the pin and, over 1,100 um of unbuffered wire, the root buffer of the gated tree at the centre: that
wire was routed to 0.29 pF in run 19 against 0.21 pF, and every gated flop came 0.19 ns later. A skew stage on
the routed database (`route_skew.tcl`) delays the branches whose flops arrive early, without taking launch
slack from the registers below them. Run 20 (`make gds` at `e482d9e` from run 19's antenna stage, finished
from its hold stage by recipe commands after a fix to the hold stage) ran it before the third round, with 48
cells. On its final layout core skew is 0.689, 0.592 and 0.494 ns (met at typical and fast), only three kept
intake gates miss (worst -0.168 ns), no net is over an antenna rule and the electrical misses are 1 slew and
31 capacitance at slow; but sign-off's setup at slow is -0.508 ns on 79 endpoints (TNS -8.03 ns) and idle
power 19.6%. The repair rounds, which time mode `free` (`func` with the test inputs open), read TNS -109.6 ns
after it against -12.8 ns in run 19, and spent their repair there. The stage is out of the chain (`make skew`
builds it for trials). A last stage before the final one puts a buffer at the centre of the registers that a
far leaf drives (`route_clock_slew.tcl`, `make slew`); as a trial on run 19's final layout it took sign-off's
clock-pin slew at typical from 246 ps on 19 pins to within the limit everywhere (worst 133 ps), setup and hold
as before. `make gds` at `dca0c44` then ran it in run 19's build folder with the same result, and sign-off's
clocks check passed on every item (its pending row is removed). A `make gds` at `f666394` from an empty build folder rebuilt
the same final layout in 4 hours 21 minutes: the tree's, the second round's and the final stage's report
lines equal run 19's record, and sign-off's timing, clocks, electrical and antenna checks give the same
figures (setup -0.317 ns on 56 endpoints, TNS -7.34 ns, hold +0.042 ns, 4 slew and 30 capacitance misses
at slow, net36900), read with `signoff/pending` keyed by the items that miss. The whole base sign-off
(`signoff run --record -j 7`, at `9f437fb`, 32 minutes) on that build folder ended SIGNOFF OPEN with 26 checks
passed (DRC, LVS, IR and the rest) and antenna, slack and electrical open, each failing item under its row.
The protection-reserve revision, rebuilt on that base (`make eco eco_equivalence` at `9f437fb`, 193 cells added,
proved equal), passes sign-off's antenna, frozen and clocks checks and keeps setup -0.397 ns at slow on 68
endpoints and the base's slew and capacitance misses; its own checks give the base's skew and enables and idle
power 18.7%.

Run 21 tried a stage after the clock-slew stage for the slew and capacitance misses
(`route_electrical.tcl`): they lie on nets that the router took round a macro, longer than the Steiner
estimate that `repair_design` buffers along, and mostly on drivers of drive 1, whose Liberty limit is half
that of drive 2. The stage gave 102 such drivers the stronger master. Sign-off then met every slew and
capacitance item in both modes at every corner, and setup at slow came to -0.265 ns on 45 endpoints; but the
detailed router left 107 shorts where lane 4's read-data nets cross the spine, 3 nets came out over an
antenna rule and a scan input missed hold by 0.031 ns at fast. The stage's first form (every net of a resized
cell routed again, no hold repair on estimates), tried in a scratch folder with two antenna rounds, left
none of that: sign-off met every slew and capacitance item, found no net over an antenna rule and clean
routing, setup -0.308 ns at slow, and one scan input 0.012 ns short of hold at fast behind a register that
had to be resized; the hold stage after it met hold everywhere (+0.058 ns) and left setup as it was and one
net over an antenna rule, so on that layout only setup and that net stay open. The stage is out of the chain for now (`make antenna3` builds run 21's form for trials),
and the final stage reads the clock-slew stage again; `make gds` rebuilt run 19's final
layout from it with the same report. Details are in [runs/floorplan.rst](runs/floorplan.rst) and
[runs/signoff.rst](runs/signoff.rst).

Run 22 puts a diode beside every gate at the memories. Measured on the GDS with a copy of the kit's antenna
deck that counts a driver's or a diode's diffusion only from the metal layer that joins it, and with the
metal inside the SRAMs, two SRAM address nets of the chain's earlier layout were over the rule (ratios 237
and 228 on Metal4, against 200), which `check_antennas` cannot see, since it takes an SRAM pin at its LEF
area and does not count the wire inside the macro. The flow now puts a diode within 50 um of each SRAM
input and of each input that an SRAM output drives, after placement (`make diodes`) and after the tree
(`make diodes_tree`), holds them there, and the antenna rounds give one to any such gate that a repair
leaves bare. Sign-off of the first final layout then showed two more faults, each now a stage of the chain:
the diodes' names started with a digit, so the netlist did not read as Verilog (the final stage now renames
such instances and nets), and the clock-slew stage, which comes after the last hold stage, left one net
over a rule and a hold miss of 0.040 ns at fast (an antenna round, the hold stage again and one more
antenna round now follow it: `make antenna4`, `make hold2`). On that layout (`2ff3683`) the GDS check found
no gate at a memory over the rule but two other gates at 200.5 and 200.4 on Metal4, whose nets
`check_antennas` read at 199.92 and 198.0; two antenna rounds that take a net within 2.5% of a rule as over
it (`make antenna_margin`, `42b949e`: 14 nets, then one net that the first left over a rule) took them
below it. Run 22 is `make cts` and `make gds` from synthesis with the scripts of `90afa47`, resumed after
the clock-slew stage at `710fcbf`, `2ff3683` and `42b949e`. The whole base sign-off of its final layout
(`42b949e`, 50 minutes) ended SIGNOFF OPEN: 27 checks passed, DRC, LVS, routing, antenna, IR, gate
simulation and clocks among them, hold met in both modes at every corner (+0.048 ns), and only setup at slow
(-0.318 ns on 73 endpoints, TNS -5.18 ns) and the electrical items (8 slew and 36 capacitance pins at slow,
7 capacitance pins at typical, none at fast) open. Both antenna checks of `make check_antenna` pass: no
gate over a rule on the GDS, and every gate at a memory with a diode or tie cell beside it. Own checks: core
skew 0.688, 0.568 and 0.459 ns (met at typical and fast), the progress gates of intake slots 0 and 1 miss
their enables at slow by up to 0.161 ns, idle power 19.0%, scan flush, four-state run and TopMetal2 pass.
The protection-reserve revision on it (`make eco eco_equivalence` at `42b949e`, 194 cells added, proved
equal) passes sign-off's antenna, frozen, routing and clocks checks and both antenna checks of its own,
keeps the base's slew and capacitance misses, and reads setup -0.407 ns at slow on 89 endpoints. Details are in [runs/floorplan.rst](runs/floorplan.rst) (run 22),
[runs/signoff.rst](runs/signoff.rst) and [runs/own_checks.rst](runs/own_checks.rst).

Figures come from release 1.0 (`make signoff` from a clean checkout of `68e1569`; the RTL of `5f2c2ef`,
unchanged since) unless a row names another run. Run 18 is `make gds` at `52bb36a` from run 17's antenna
stage. Run 19's figures are those of its final layout: sign-off's checks with `--only` in their own output
folder, and the own checks by their recipe commands on the same files, each corner at sign-off's
capacitance; run 20's likewise, its sign-off checks from a scratch checkout of `beebebe` whose build folder
links run 20's files. Run 21's and the revision's on run 19's base likewise, in own output folders, at
`9f437fb`. Run 22's come from the whole base sign-off of its final layout (`make gds` at `42b949e`) and the
revision's checks alone, each in its own output folder, and the own checks by their recipe commands on the
same files; figures of its layout at `2ff3683` say so. The documents are
at the commit that lands them. A CI dry run of `beebebe` on a clean
clone with an empty HOME passed all five steps (986 s in its steps); one of `1f2e528` passed them in 11
minutes, and one of `b969aba` passed all seven steps, the GDS antenna check's test cases among them, in 12
minutes. [runs/README.rst](runs/README.rst) lists
every run.

| Target | Specification | Release 1.0 | After the release (run named) | Source |
|---|---|---|---|---|
| Add interval, back-to-back adds | at most 66 cycles | 66 | | bench `workload` |
| Adds between two frame boundaries | at least 256 | 260 | | bench `workload` |
| Refused adds in a full 1,024-connection map | 0 | 0 | | bench `fullmap` |
| Lanes | 4 to 8 | 8 | | runs/trial_synthesis.rst |
| Standard cells, synthesis (no buffers or ties) | about 40,000 planned, at most 62,000 | 39,866 (8,357 flops) | | `make synth` |
| Die area | 3,000,000 to 3,200,000 um2 | 3,137,667 um2 (1,448.64 x 2,165.94 um) | | sign-off `goals` |
| Starting utilization | 46% | 45.98% | | `make floorplan` |
| Placed density of lane channels and spine (R13) | at most about 65% | 59.1 to 64.6%, spine 54.5% (run 14, the same placement; not part of `make signoff`) | | `make check` |
| Setup at placement, slow corner | WNS no worse than -0.36 ns | -0.002 ns, TNS -0.002 ns | | `make place` |
| Clock-gate enables driven straight from a flop (R11) | every gate but the same-cycle ones | 124 of 131, 7 kept (R14) (not part of `make signoff`; RTL unchanged since) | | scripts/check_gate_enables.py |
| Sustained port trace | equal to the first RTL release | equal, 37,986 cycles (CI; not part of `make signoff`) | | scripts/trace/run_trace.sh |
| Mutants caught | 85% of 30, 70% of 20 in control | 100%, 90% (30 of 30, 18 of 20; one survivor proved unreachable, one argued equivalent) | | sign-off `mutants`, runs/own_checks.rst |
| Line and branch coverage | 90% each | 99.8%, 99.8% | | sign-off `coverage` |
| Walker mutant (`walk_slot_started`) | caught or proved unreachable | proved unreachable (FORMAL PASS, 2 min; not part of `make signoff`, RTL unchanged since) | | scripts/formal/run_formal.sh |
| Trial global route overflow before the tree | 0 | 0 at the flow's derating (trial 13; not part of `make signoff`) | | `make trial_grt` |
| Setup after the tree, slow | not negative | -0.400 ns, TNS -16.08 ns (hold met at every corner) | run 19: -0.193 ns, TNS -7.34 ns (hold met) | `make cts` |
| Global route overflow after the tree | 0 | 0 | run 22: 0 | `make grt` |
| Detailed route violations | 0 | 0 after every routing stage | run 22 and run 19: 0 after every routing stage | logs of `make gds` |
| Setup after extraction, slow, typical, fast | not negative | -0.615 ns at slow (402 endpoints, TNS -71.8 ns), met at typical and fast and in mode `shift` | run 22: -0.318 ns at slow (73 endpoints, TNS -5.18 ns), met elsewhere (-0.319 ns, TNS -5.26 ns at `2ff3683`); run 19: -0.317 ns at slow (56 endpoints, TNS -7.27 ns), met elsewhere; run 21 (electrical stage, not in the flow): -0.265 ns (45 endpoints, TNS -5.31 ns); run 18: -0.469 ns (33 endpoints); run 20 (skew stage, not in the flow): -0.508 ns (79 endpoints, TNS -8.03 ns) | sign-off `slack` |
| Hold after extraction, every corner | not negative | met in both modes, worst +0.046 ns | run 22: met in both modes at every corner, worst +0.048 ns; run 19: met in both modes at every corner, worst +0.044 ns; run 18: -0.022 ns at fast on one endpoint; run 21 (not in the flow): -0.031 ns at fast on 3 scan inputs | sign-off `slack` |
| Core skew over the flops after routing | at most 0.6 ns | 0.646, 0.573, 0.503 ns at nominal capacitance | run 22: 0.688, 0.568, 0.459 ns (met at typical and fast); run 19: 0.802, 0.662, 0.546 ns at sign-off's capacitance (run 18: 0.734, 0.573, 0.446 ns); run 20 (skew stage, not in the flow): 0.689, 0.592, 0.494 ns on its final layout | scripts/check_clock_tree.tcl |
| Clock-gate enables after routing, every corner | not negative | met, worst +0.056 ns at slow (nominal capacitance) | run 22: the progress gates of intake slots 0 and 1 (R14) miss at slow, -0.161 and -0.109 ns, every other enable met; run 19: the four kept intake gates (R14) miss at slow, worst -0.282 ns (progress gate of slot 0), met on its second round's layout; every registered enable met; run 18: the progress gate of slot 0 -0.146 ns; run 20: three kept intake gates miss at slow, worst -0.168 ns | scripts/check_clock_tree.tcl |
| Clock-pin slew at typical | at most 150 ps | 230 ps on 10 of 8,357 pins, one leaf whose buffer stands 800 um from its registers | run 22: every pin within its limit (sign-off `clocks` passes); run 19 with the clock-slew stage (`make gds` at `dca0c44`): every pin within its limit, worst 133 ps; run 19 without it: 245.9 ps on 19 pins | sign-off `clocks` |
| Electrical limits | none over | 10 slew and 33 capacitance at slow, 15 capacitance at typical, 2 at fast; fanout met | run 22: 8 slew and 36 capacitance at slow (37 in mode `shift`), 7 at typical, none at fast; fanout met; run 19: 4 slew and 31 capacitance at slow, 6 at typical, 1 at fast (30 at slow rebuilt at `f666394`); run 18: 6 and 30, 10, none; run 21 (electrical stage, not in the flow): none over, but 107 shorts and 33 spacing violations left by the router | sign-off `electrical`, `routing` |
| Antennas | none over | one net, ratio 403 against 200 on Metal3 | run 22: none in sign-off, and none on the GDS counting the SRAMs' metal and diffusion only from the joining layer (`make check_antenna`; at `2ff3683`, before the margin rounds, 2 instances at 200.5 and 200.4 on Metal4); run 19: one net, ratio 264 against 200 on Metal3; run 18: none; run 20: none; run 21: 3 nets | sign-off `antenna` |
| DRC, LVS | clean | clean (the kit's deck; density not checked), LVS equal with the SRAMs as black boxes | run 22 (whole sign-off of its final layout): clean, LVS equal; run 19 (whole sign-off at `9f437fb`): clean, LVS equal | sign-off |
| Idle standard-cell power | at most 15% of sustained-add power | 25.3% (12.58 of 49.74 mW) | run 22: 19.0% (8.94 of 47.04 mW); run 19: 18.6% (8.72 of 46.80 mW); run 20: 19.6% (9.31 of 47.43 mW) | scripts/power/idle_power.py |
| Static IR drop, each rail | at most 3% | 0.123% (1.48 mV) | run 22: pass (whole sign-off of its final layout); run 19: pass (whole sign-off at `9f437fb`) | sign-off `ir` |
| Scan-shift flush, four-state reset run, TopMetal2 empty | pass | pass (8 chains, 8,357 flops), pass, pass | run 22: pass (8 chains, 8,357 flops), pass, pass; run 19: pass (8 chains, 8,357 flops), pass, pass | `make check_gates`, `make check_final` |
| Hand-off views of the base | build and read back | PASS: LEF, SPEF, Liberty at three corners each in its own session, SDC of both modes, netlist with 8,357 scan flops and the chains alike, GDS | run 18: per-corner SPEF built and checked on run 17's layout (scratch) | `make views` |
| Protection-reserve ECO: cells added and moved | at most 250 | 191 added, none removed, resized or moved; netlist proved equal to the patched synthesis | run 22's base: 194 added, none moved, proved equal (196 at `2ff3683`); run 19's base: 193 added, none moved; proved equal (run 18: 188) | `make eco eco_equivalence` |
| ECO revision: setup and hold | not negative | setup -1.931 ns at slow (481 endpoints) through a fanout buffer that the ECO's repair put before a base net's loads, recovery -0.048 ns on 12 reset pins; met at typical and fast; hold met | run 22's base: setup -0.407 ns at slow (89 endpoints, TNS -8.73 ns), hold met (-0.418 ns at `2ff3683`); run 19's base: setup -0.397 ns at slow (68 endpoints, TNS -9.34 ns), hold met; run 18: setup -0.496 ns at slow (45 endpoints), recovery +0.147 ns, hold -0.023 ns at fast on the base's endpoint | sign-off `slack` |
| ECO revision: skew, enables after routing | at most 0.6 ns, not negative | 0.646, 0.573, 0.503 ns at nominal capacitance, as the base; every enable met, worst +0.057 ns | run 22's base: 0.691, 0.571, 0.461 ns, the progress gates of intake slots 0 and 1 miss at slow (worst -0.165 ns); run 19's base: 0.787, 0.647, 0.534 ns, the four kept intake gates miss at slow (worst -0.284 ns); run 18: 0.732, 0.572, 0.445 ns at sign-off's capacitance; the kept intake progress gate -0.148 ns at slow | scripts/check_clock_tree.tcl |
| ECO revision: scan flush, four-state run, TopMetal2, idle power | pass, pass, pass, at most 15% | pass (8,365 flops), pass, pass, 25.4% | run 22's base: pass (8,365 flops), pass, pass, 19.1%; run 19's base: pass (8,365 flops), pass, pass, 18.7% | `make signoff_eco` |
| ECO revision: sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 passed; slack, clocks (323 ps on 14 pins) and electrical (12 slew, 34 capacitance at slow) open | run 22's base: timing, clocks, electrical, antenna, frozen and routing checks alone: antenna, frozen, routing and clocks pass, slack (setup) and electrical (8 slew, 35 and 8 capacitance) open; both own antenna checks pass; run 19's base: timing, clocks, electrical, antenna and frozen checks alone: antenna, frozen and clocks pass; slack (setup) and electrical (4 slew, 32, 6 and 1 capacitance) open; run 18: antenna and frozen pass, slack, clocks and electrical open | runs/signoff.rst |
| Hand-off views of the ECO revision | build and read back | PASS: as the base's, 8,365 scan flops | | `make views VIEW_SOURCE=build/barreleye_rc_eco` |

### Open items and the attempts at each

Each open item has its row in `signoff/pending` with its figure. The attempts below were each made at a
cause read from the layout, not by sweeping settings.

| Item | Best figure | Attempts | What limits it |
|---|---|---|---|
| Setup at slow | -0.317 ns on 56 endpoints, TNS -7.27 ns (run 19's final layout); -0.319 ns on 73 endpoints, TNS -5.26 ns (run 22's final layout); -0.235 ns in the third-round trial on run 18's layout | run 16: two repair rounds rerouted from a whole global route (-2.912 ns, 688 endpoints); run 17: rerouting with no congestion iterations and the macros closed, so that rerouted nets keep their length (-0.615 ns, 402); run 18: repair at sign-off's corner capacitance (-0.469 ns, 33); a third round with buffering on every violating endpoint (run 19: -0.317 ns, 56); a fourth such round (trial, -0.772 ns in the flow's timing, rejected) | Deep logic on long routed nets, the request-port paths that now lead (`req_valid` to `u_result.entry_enable[3]`), and the rerouting of what each round changes: a probe on the third round's layout read -0.179 ns after the fourth round's repair in its own session and +0.001 ns with the extraction read again, while the fourth round's final layout read -0.772 ns. A round that checks its result on the extraction before routing and repairs with a margin for the rerouted nets is not tried yet |
| Electrical limits at slow and typical | 4 slew and 31 capacitance at slow, 6 at typical, 1 at fast (run 19); 8 slew and 37 capacitance at slow, 7 at typical, none at fast (run 22) | runs 16, 17, 18 and 19, as above (67 and 56; 10 and 33; 6 and 30; 4 and 31 at slow); the electrical stage (run 21: a stronger master for 102 drivers near their limit; every item met, but 107 shorts and 33 spacing violations left by the router, 3 nets over an antenna rule and a hold miss, so out of the chain); its first form with two antenna rounds (trial): every item met, routing clean, no antenna, hold -0.012 ns at fast; with the hold stage after them: hold met, one net over an antenna rule | Nets that the router took round a macro, longer than the Steiner estimate that `repair_design` buffers along; the worst are the SRAM read-data registers' outputs (`g_lane[3].u_lane.u_bank.read_data[56]`, 395 fF; in run 22 `g_lane[2].u_lane.u_bank.read_data[8]`, 367 fF, and the worst slew a `sg13g2_nor3_2` on a long net, 2.834 ns against 2.507). Run 21's stage fixed them; its rerouting of 389 nets did not converge where the read-data nets cross the spine (202 violations after two antenna rounds) |
| Core skew at slow and typical | 0.646 ns at nominal capacitance (release 1.0); 0.734, 0.573 ns at sign-off's (run 18); 0.802, 0.662 ns in run 19; 0.685 ns at slow, 0.567 ns at typical (met) in run 22 | the four in the row `clock_tree` of `signoff/pending`; the skew stage (`route_skew.tcl`, run 20: 0.689, 0.592, 0.494 ns on its final layout, but setup -0.508 ns at slow and idle power 19.6%, so out of the chain) | The clk port's 1,100 um unbuffered net to the gated tree's root buffer, whose routed length sets the gated tree against the register tree (0.19 ns between runs 18 and 19); a root driver beside the pin moves both alike. The skew stage's floor is the registers whose launch paths have no slack to give (the reset synchronizer, `u_engine.timer[0]`) |
| Clock-gate enables of the kept intake gates (R14) | met on run 19's second round (worst +0.011 ns at slow); on its final layout the four kept intake gates miss at slow, worst -0.282 ns; in run 22 the progress gates of slots 0 and 1 miss at slow, worst -0.159 ns | R14 keeps them beside the `req_` pins; runs 16 and 17 repaired their enable logic | Their enables follow `req_valid` in the same cycle, the input that also leads the setup misses; the third round's repair and rerouting lost what the second round had |
| Idle power | 18.6% (run 19's final layout); 19.0% (run 22); 25.3% (release 1.0) | registered enables, gates split by region and the SRAM clocks gated (runs 14 to 16: 31.9% to 25.3%); the tree's delay buffers that drove nothing removed and those that delayed only clock gates moved below them (run 19: 18.6%); smaller tree buffers (trial at the tree: 25.5% to 25.1%, with more clock pins over 150 ps) | The ungated tree: its other 3,385 buffers take 5.01 of the 8.72 mW idle in run 19, the 70 delay buffers left above the gates and the 145 below them 2.03 mW; about 1.7 mW more must go. The skew stage (not in the flow) would add 44 cells on the register tree, which toggle in the idle window |
| ECO revision | setup -0.397 ns at slow on 68 endpoints, hold met (run 19's base); -0.407 ns on 89, hold met (run 22's base) | run 16: new flops on the nearest leaf; run 17: only on leaves that drive flops alone (skew back to the base's); run 18: a new flop's input taken from the base, and a base net's patch loads moved to a buffer of their own above the fanout limit | The base's own misses, which the revision inherits, and its own paths on the debug read (`u_registers.debug_write` to `bridge_rdata`) |

Closed: the specification and review table with R1 to R14, the reference model, the RTL at full size with the
spine moves and registered gate enables, the testbench and its port trace, the formal proof that the walker
mutant cannot be reached, the constraints by mode, the second floorplan as a script that finds every object by
query with its check in `make check`, the trial global route without overflow, global routing after the tree
without overflow, detailed routing to zero violations and sign-off's `routing`, `lvs`, `drc` and `parasitics`
clean, rerouting in the repair rounds that keeps nets at their length, the fanout limit, the port registers'
spread from their mean arrival, core skew after routing at fast and typical (run 22; typical not met in run
19), hold in both modes at every corner (runs 19 and 22), clock-pin slew at typical (run 19 with the
clock-slew stage, run 22, and the ECO revision on each), sign-off's antenna check and every gate at a memory
with a diode beside it, and no gate over a rule on the GDS (run 22), the protection-reserve revision's specification, RTL patch, model
switch and bench (14 of 14 runs, 19 of 19 mutants of the changed logic caught), its sign-off configuration and
its frozen items, the ECO stage on the routed base with its cell count and equivalence proof, the hand-off
views of both revisions (built and read back by `make signoff`), release 1.0, and CI, which stops after global
placement.

Open, each in `signoff/pending` under the sign-off items that miss (run 22 and the revision on it): the
base's setup in mode `func` at slow, its slew at slow and capacitance at slow and typical in both modes; the
revision's setup in `func` at slow, slew at slow and capacitance at slow and typical in both modes; and as
own rows core skew at slow, the kept
intake gates' enables, idle power, the ECO revision, setup repair after the tree (held to sizing), no repair
on the global routes, and the clock nets' non-default rules. Every other item of the slack, electrical and
antenna checks passes and is not waived: hold, recovery, removal, gating and pulse width in both modes at
every corner, fanout, every net's antenna ratio, slew at typical and fast, and capacitance at fast.

The next steps: the electrical stage back in the chain in its first form (every net of a resized cell
routed again, no hold repair on estimates), with two antenna rounds, the hold stage and an antenna round
after it, as the trial ran them, and the ECO revision rebuilt on that base; the repair rounds in modes `func` and `shift` in
turn rather than `free`, whose extra paths took the rounds' repair after the skew stage, and the skew stage
with fewer or smaller cells on the register tree, then the stage back in the chain if setup and idle power
hold; read why each antenna round leaves a new net over a rule; a repair round that times its result on the
extraction read again before it routes, with a margin for the rerouted nets, for setup and the kept intake
gates; the rest of the ungated tree's power; and release 1.1 from a clean checkout once these are in. `make
signoff` from a clean checkout, with the third round, its antenna rounds and the hold stage, is estimated at
about 7 hours (release 1.0's 5 hours 42 minutes, the third round's 65 minutes and the hold stage's 30), more
than a working session holds, so release 1.1 has to run in two sessions, the second resuming the first's build
folder by its stamps, or the flow has to get shorter.

The stages on the routed database (`route_*.tcl`) repeat their opening, their legalization of the changed
cells and their closing counts (the `duplicates` tool lists the pairs); moving them into one sourced file
changes every routed stage's stamp, so it waits for the next rebuild from an empty folder.

The block is flat, so flat timing across a hierarchy does not apply.

## Using it

You need the installed tools of this machine: Yosys with read_slang, OpenROAD, Verilator, Icarus, KLayout,
the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command `signoff`, which this project depends on for
every sign-off check. Only SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command. Runs what CI runs: lock, design, bench, coverage and mutants through `signoff`, the port trace, the flow through global placement with its own checks, the GDS antenna check's test, the memory-diode check failing on the placed database (which has no diodes yet), and `signoff run --early` on the placed database |
| `make global_place`, `make place` | Synthesis, floorplan with scan flops and grid, global placement with scan chains, then placement repair |
| `make trial_grt` | Trial global route of the placed design with overflow by layer and the nets across each column and channel edge, failing on any overflow |
| `make check` | The flow's own checks of the placed design (constraints, macros, supplies, floorplan and scan targets) |
| `make diodes`, `make diodes_tree` | A diode beside every SRAM input and every input that an SRAM output drives, within 50 um of the pin, legalized after placement and held there (`diodes.tcl`, `macro_diodes.tcl`; the SRAM clock pins wait for the tree); after the tree, the diodes of SRAM inputs that its hold repair put behind delay cells moved to their new nets, and the SRAM clock pins given theirs. Either stage fails if a gate it serves is left without a diode within reach |
| `make cts`, `make grt`, `make route`, `make fix`, `make fix2`, `make antenna`, `make fix3`, `make antenna2`, `make hold`, `make slew`, `make antenna4`, `make hold2`, `make antenna_margin`, `make final`, `make gds` | Clock tree with a driver beside each clock gate, spread leaves split, the SRAMs clocked early and the delay that balances each clock gate moved below it, then setup sizing and hold repair; global routing and fill; detailed routing until clean (at most 24 iterations), then antenna repair and rerouting; two repair rounds on the routed database, each on its own extraction read at sign-off's capacitance for each corner (slew, capacitance, setup by sizing and pin swaps, hold), with the changed nets and the nets left with violations rerouted from a global route with no congestion iterations and the macros closed below Metal5 (`reroute.tcl`); two antenna rounds, each a diode beside each gate pin over a rule and its net rerouted the same way; a third repair round with buffering on every violating endpoint and two more antenna rounds; a last hold stage timed on the extraction read again after each pass, with delay cells before the endpoints it leaves, and one more antenna round (`make hold`); a buffer at the centre of registers whose far leaf leaves their clock pins over 0.17 ns of slew at slow (`make slew`, `route_clock_slew.tcl`); an antenna round after it (`make antenna4`), the hold stage again on that round's extraction and one more antenna round (`make hold2`); two antenna rounds that take each gate pin within `ANTENNA_MARGIN` percent (2.5) of a rule as over it, since the GDS measure reads some nets a little higher than `check_antennas` (`make antenna_margin`, `route_antenna_margin.tcl`); the final database, DEF, netlist and parasitics, with every instance or net whose name starts with a digit given a prefix, so that the netlist reads as Verilog; and the GDS |
| `make skew` | Trial stage, not in the chain: the skew stage on the second antenna round's layout, which delays the clock branches whose flops arrive more than 0.55 ns before the latest, timed on the extraction and guarded by the registers' launch slack (`route_skew.tcl`, `spef_rename.py`) |
| `make eco`, `make eco_equivalence` | The protection-reserve revision: the patch applied to a copy of the RTL, synthesized, copied into the routed base database by script (new flops on clock leaves that drive flops alone), routed, antennas repaired on every net over a rule, its cells counted against the base, and its final netlist proved equal to its synthesis |
| `make views` | Hand-off views from the final database: LEF abstract, SPEF at each corner (the extraction's capacitance times 1.12, 1.0 and 0.88), Liberty at each corner (one session each, on its corner's SPEF), SDC of each mode, netlist, GDS, pin order and scan chains |
| `eco/run_bench.sh` | The protection-reserve revision's bench on a patched copy of the RTL |
| `scripts/formal/run_formal.sh` | The proof that the walker mutant cannot be reached |
| `make image_final` | Picture of the routed design |
| `make signoff` | Builds every result from the sources to GDS; then, side by side, `signoff run signoff/barreleye_rc.toml` with the base's own checks (`signoff_base`) and the ECO revision's stage, sign-off and own checks (`signoff_eco`), the base's sign-off on `SIGNOFF_JOBS` cores (7) beside the ECO stage and the revision's on `ECO_SIGNOFF_JOBS` (12) after it, both with `--record`; then the views of both revisions |
| `make check_antenna [CHECK_SOURCE=build/barreleye_rc_eco]` | Own antenna checks of a revision's final layout: a diode beside every gate at the memories (`scripts/check_memory_diodes.tcl`), and the kit's antenna deck on the GDS with the metal inside the SRAMs and diffusion counted only from the layer that joins it (`scripts/antenna/check_antenna_gds.sh`, about half an hour on four threads); `scripts/antenna/gate_places.tcl` names the instance at each marker |
| `scripts/antenna/test_check_antenna_gds.sh DIR` | The GDS antenna check on three small layouts: passes, fails, passes with a diode (in CI) |
| `make check_final` | Own checks of the layout: the antenna checks above, TopMetal2 empty, skew over the flops, the SRAMs' clock lead, insertion delay and clock-pin slew at each corner |
| `make check_gates` | Own checks of the final netlist: scan-shift flush, four-state reset run, idle against sustained-add power |
| `signoff run signoff/barreleye_rc.toml --only design,bench --out build/bench` | The testbench alone |
| `scripts/trace/run_trace.sh` | Compares the workload run's ports with the first RTL release, cycle for cycle |
| `python3 model/gen_cases.py` | Regenerates `tests/cases/` from the reference model |
| `BREAKDOWN_NETLIST=... BREAKDOWN_SPEF=... BREAKDOWN_SAIF=... sta -no_init -exit scripts/power/power_breakdown.tcl` | Power of one activity window of `idle_power.py` by class of instance (tree delay buffers, other tree buffers, clock gates, flops, logic, SRAMs) and the 40 largest instances |
| `python3 scripts/spef_growth.py A.spef B.spef` | Nets whose capacitance grew by more than 50 fF from one extraction to another (how much rerouting lengthened them) |

Each flow stage keeps its database under `build/barreleye_rc/` and reruns only when the content of its
inputs changes. Keep `build/` out of the checkout, for example as a link to a folder under `/var/cache`.

## Releases

The first RTL release is the RTL of commit `c5272b2` (`LANES` = 8), whose trace was recorded in `acecc45`. Its workload port trace is
`tests/cases/release1_workload_trace.txt`, and every later RTL must match it cycle for cycle.

### Release 1.0

Release 1.0 is commit `68e1569`. One `make signoff` on a clean clone of it, with an empty build folder,
built both revisions from the sources, ran both sign-off configurations (`--record`) and every own check,
and built the views of both revisions, in 5 hours 42 minutes (07:52 to 13:35, the two sign-offs side by
side with the revision's ECO stage). Neither revision is signed off:

| Revision | Sign-off | Open in sign-off | Own checks |
|---|---|---|---|
| Base | SIGNOFF OPEN, 24 passed | antenna (one net, ratio 403), slack (setup -0.615 ns at slow, 402 endpoints), clocks (clock-pin slew 230 ps on 10 pins), electrical (10 slew, 33 capacitance at slow) | core skew 0.646 ns at slow (fails 0.6), 0.573 and 0.503; scan flush, four-state run and TopMetal2 pass; idle power 25.3% (fails 15%) |
| Protection-reserve revision | SIGNOFF OPEN, 26 passed | slack (setup -1.931 ns, recovery -0.048 ns at slow), clocks (323 ps on 14 pins), electrical (12 slew, 34 capacitance at slow) | core skew 0.646, 0.573 and 0.503 ns, every clock-gate enable met (+0.057 ns); scan flush of 8,365 flops, four-state run and TopMetal2 pass; idle power 25.4%; 191 cells added against the limit of 250, netlist proved equal to the patched synthesis |

In the clone, sign-off's `lock` check had no `../shared/lock` beside it and was not applicable; in the
working checkout it passes. `make signoff` exited with status 2, since own checks and sign-off items fail.
`signoff run --release` was not run: both configurations have open items. Every figure that the two
sign-offs recorded equals run 17's, and the hand-off views of both revisions built and read back (each
PASS: LEF, SPEF, Liberty at three corners, SDC of both modes, netlist and chains, GDS). The flow changes
after the release (run 18, the third repair round, the hold stage and the tree's delay buffers below the
gates) are in [Status](#status); they will go into release 1.1.
