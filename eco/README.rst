Protection-reserve ECO
======================

The protection-reserve revision holds the middles above a threshold for flagged protection adds. It is
specified in the "Protection-reserve revision" sections of ``doc/interface.rst`` and
``doc/specification.rst``. The frozen design's RTL stays as it is, and the revision is the patch in this
folder applied to a copy of it.

.. list-table::
   :header-rows: 1

   * - File
     - Use
   * - ``protection_reserve.patch``
     - Unified diff against the base ``rtl/`` and ``design.json``. It is the source of the revision
   * - ``apply.sh``
     - Copies ``rtl/``, ``model/``, ``tb/``, ``tests/`` and ``design.json`` to a folder (default
       ``build/eco/src``) and applies the patch there. It also writes ``design_eco.json`` there, the copy's
       design file with its RTL and bench named from the checkout's root, which
       ``signoff/barreleye_rc_eco.toml`` reads. The checkout is left as it is
   * - ``make_patch.sh``
     - Writes the patch again from an edited copy
   * - ``run_bench.sh``
     - Checks the committed cases against the generator, applies the patch to a fresh copy, builds the
       bench with Verilator and runs every run of the copy's ``design.json``
   * - ``run_mutants.sh``
     - Runs ``eco_reserve`` against 19 mutants of the changed lines

The reference model and the case generator carry the reserve behind a switch in the base checkout
(``Model(reserve=True)``, ``gen_cases.py --eco``), because without it they write every base case as
before. The ECO run's cases are ``tests/cases/eco_reserve_*.hex``.

Applying and changing the patch
-------------------------------

Run ``eco/apply.sh`` to get a patched copy in ``build/eco/src``, or ``eco/apply.sh DIR`` for another folder.
The script applies the hunks with a fuzz of 3, so small edits to the base around a hunk do not stop it, and
it fails on any rejected hunk. The patch has three lines of context and touches only the lines that the
revision needs, so that it keeps applying while the base RTL changes elsewhere.

To change the revision, or to follow a base change that a hunk no longer fits, you lay a copy, edit it and
write the patch again:

.. code-block:: sh

   eco/apply.sh               # copy and patch into build/eco/src; fix any rejected hunk by hand there
   $EDITOR build/eco/src/rtl/rc_eligibility.sv
   eco/make_patch.sh          # diff build/eco/src against the checkout into eco/protection_reserve.patch
   eco/run_bench.sh

The copy in ``build/`` is only a workspace. Nothing reads it after ``make_patch.sh``, and the patch is
what you commit. Applying the patch and writing it again without an edit gives the same file byte for
byte.

After a change to the model or to ``gen_cases.py``, run ``python3 model/gen_cases.py --eco`` to rewrite
the ECO cases, and ``python3 model/gen_cases.py`` for the base cases. Each leaves the other set in place.

Bench
-----

The revision's bench runs the eleven base runs other than ``apb`` with their base cases, and
``eco_reserve`` in place of ``apb``. The base ``apb`` run reads 0x040 twice and expects the base
revision's zero, so it fails on the revision with exactly those two reads, as it should. The other
eleven base runs see the threshold at 127, where every middle is eligible, and their cases are those that
the revision's model gives, which ``run_bench.sh`` checks on every call
(``gen_cases.py --reserve --out DIR`` changes no base case but ``apb_commands.hex``, and there only the
reads of 0x040). The run list stays at twelve, the most that the sign-off bench takes.

``eco/run_bench.sh`` on the patch of this folder gave 14 of 14 checks passed: the committed cases equal
to the generator's, the base cases unchanged by the reserve at 127, and the twelve runs. It takes 30 to
40 seconds with Verilator 5.046. It must find that Verilator first on the path. Verilator 5.032 from the
distribution builds the bench but fails every run, base design included.

The patch was written again when the base registered its clock-gate enables. The base's command
register now loads in every cycle in which the bridge's request is seen, where it used to load only when
an access was accepted. The first patch held a write made during a request by refusing the next access,
and on the new base the refused access's request still loaded its data over the held write's data. That
patch applied to the new base with fuzz, but its ``eco_reserve`` run failed at the read-back that follows
a write during an add::

    ERROR [214713100] cycle 29681: APB read 040: got 00000000, expected 00000037 mask ffffffff

The held write now keeps its acknowledge high until it is taken, so the bridge raises no new request
while it waits. The patch was then laid and written again with ``make_patch.sh``, and it applies to the
base with no offset and no fuzz.

Each check was seen to fail once:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Outcome
   * - The patch with the comparison inverted (``middle > threshold``)
     - ``run_bench.sh`` exits 1 with all 12 runs failed
   * - A patch whose removed line no longer matches the base
     - ``apply.sh`` reports the rejected hunk and ``run_bench.sh`` exits 1 before building
   * - One digit changed in ``tests/cases/eco_reserve_results.hex``
     - The case check and the ``eco_reserve`` run fail, exit 1
   * - The base ``apb`` run on the revision
     - Two errors, at the reads of 0x040, ``BENCH FAIL``
   * - ``run_mutants.sh format``, which runs a base run that sets no threshold
     - 4 of 19 mutants killed, exit 1
   * - ``PDK_ROOT`` unset
     - Both scripts exit 1 before building

Mutants
-------

``eco/run_mutants.sh`` first runs ``eco_reserve`` on the unchanged copy, which must pass, then builds
and runs it once for each mutant. It exits 1 unless every mutant is killed. It takes about 8 to 9 minutes.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Killed by
   * - ``compare_below``
     - ``middle < threshold``
     - Unflagged add at threshold 0
   * - ``compare_above``
     - ``middle > threshold``
     - First add of the ``apb`` sections
   * - ``compare_plus_one``
     - ``middle <= threshold + 1``
     - First adds of the ``apb`` sections, since 127 + 1 wraps to 0
   * - ``flag_inverted``
     - ``!protection``
     - Refused unflagged add, threshold 0
   * - ``flag_ignored``
     - No flag term
     - Flagged add above threshold 0
   * - ``threshold_ignored``
     - Eligibility as in the base
     - Refused unflagged add, threshold 0
   * - ``middle_by_lane``
     - Middle ``16 l + s``
     - Adds around threshold 7
   * - ``flag_bit_60``
     - Flag from header bit 60
     - Unflagged add with bits [60:57] set, threshold 0
   * - ``flag_other_slot``
     - Flag from the other intake slot
     - Refused unflagged add, threshold 0
   * - ``reset_zero``, ``reset_126``
     - Reset value 0 or 126
     - Read of 0x040 after reset
   * - ``write_any_address``
     - Every register write loads the threshold
     - Adds after other register writes
   * - ``address_044``
     - Register at 0x044
     - Read of 0x040 ends with ``apb_pslverr``
   * - ``read_zero``
     - Reads return zero
     - Read of 0x040 after reset
   * - ``write_data_shifted``
     - Data bits [7:1]
     - Read back after a write
   * - ``load_in_request``
     - Write taken while a request runs
     - Running add with the write in it
   * - ``load_when_busy``
     - Write taken only while a request runs
     - Read back of a write made while idle
   * - ``access_not_held``
     - A held write's acknowledge falls with the request, so the next access comes in
     - Read back during the running add
   * - ``pending_kept``
     - Hold flop never clears
     - APB access that never ends

The last run killed 19 of 19. No mutant survived.

Physical ECO
------------

The revision's layout is made from the routed base database, whose placement and clock tree it keeps,
and not from a new run of the flow:

.. code-block:: sh

   make eco_synth          # patch a copy into build/barreleye_rc_eco/src and synthesize it
   make eco                # ECO on build/barreleye_rc/6_final.odb, final views, GDS and the cell count
   make eco_equivalence    # the ECO's final netlist against the revision's synthesized netlist

``make eco_synth`` runs the base's own ``flow/barreleye_rc/synth.tcl`` on the patched copy. The only change
that this needs in the flow is that ``flow/barreleye_rc/setup.tcl`` takes its build folder from
``BUILD_DIR`` when that is set. On the current checkout it gave 39,694 cells with 8,273 flops.
``make eco`` runs ``flow/barreleye_rc/eco_netlist.tcl`` and
``flow/barreleye_rc/eco.tcl``, then the base's ``final.tcl`` (same extraction) and ``gds.py`` with
``BUILD_DIR=build/barreleye_rc_eco``, and fails when ``scripts/eco_diff.tcl`` counts more than 250 cells
added or moved. The final stage reads the ECO's routed database (``FINAL_SOURCE=5_route``).
``signoff/barreleye_rc_eco.toml`` reads the design and bench from the copy that ``make eco_synth`` lays,
``build/barreleye_rc_eco/src/design_eco.json``.

On the routed base of run 12 (second floorplan, 103,255 routing violations left, runs/floorplan.rst)
the patch found 8 new flops and 17 changed endpoints; 159 cells were added and none removed, resized or
moved (``make eco_diff``: PASS, 159 against 250), 265 nets were routed again, and the ECO's final netlist
was proved equal to the revision's synthesized netlist (``make eco_equivalence``: PASS, 127 s). Its antenna
round stopped the first try with ``GRT-0232`` (routing congestion too high) in the incremental global
router on the crowded base, so the run was repeated with ``ECO_ANTENNA_ROUNDS=0``; 2 of the 265 touched
nets break an antenna rule. The ECO's final stage then opened ``5_2_repair.odb``, which only the base
builds (``ORD-0007``); for run 12 the routed ECO database was copied to that name by hand, and the stage
now reads ``FINAL_SOURCE``. After extraction the revision times at -4.754 ns setup at slow (base -3.894)
and -0.278 ns at typical (base +0.217), hold -1.149, -0.787 and -0.548 ns; 65,016 cells.

On run 14's routed base (``make eco`` at ``4c44633``; the base is clean in routing, DRC and LVS but open
in timing, ``runs/signoff.rst``) the patch placed 158 new cells. ``repair_design`` had first enlarged one base
gate (``_48828_``, ``sg13g2_a21oi_1`` to ``_2``), which kept its place and overlapped its neighbour, so
legalization stopped with ``DPL-0033``; the stage now puts such a gate back to its own master and keeps
the buffers repair inserted. The detailed router then worked on the 268 touched nets for its 8 iterations
(6,539 violations after the first, 427 after the eighth), and that run was not finished.

Two trials on run 14's base followed, in a scratch folder, on 8 threads beside the base's repair rounds
(runs/floorplan.rst, run 15). The stall was in one place: 369 of the 424 violations of the first trial's
eighth iteration lay within 50 um of the north-west corner of lane 3's SRAM, where the channel's upright
nets pass the macro's edge, and the base's own first repair round stalled in the same corner. Moving new
cells out of a 15 um band round the SRAMs (23 cells) left the first iterations as they were (7,192 and
2,160 violations against 7,583 and 2,301), since no new cell stood in that corner; it was not kept.
Routing the touched nets from a whole global route instead of an incremental one, as the base's rerouting
stages do, went 4,628, 1,371, 1,222, 207, 71, 65, 65 and 40 in 8 iterations, and the trial was stopped by
its time limit in the ninth. The stage now routes that way, for up to 12 iterations.

On run 15's base (``make eco eco_equivalence`` at ``9697587``, 8 threads, beside the base's sign-off) the
patch added 144 cells and reconnected 17 endpoints; with the buffers of ``repair_design`` 158 new cells
were placed and 268 nets routed from a whole global route. The detailed router took them to zero
violations in six iterations (4,695, 1,184, 1,169, 106, 15, 0); the first antenna round put diodes on 2
nets and routed them clean (80, 8, 4, 0), and the second found none (39 minutes for the stage). The
revision's final layout holds 66,663 cells at 62.3%; ``eco_diff`` counts 160 cells added, none removed,
resized or moved (PASS against 250), and the final netlist is proved equal to the patched synthesis
(``eco_equivalence``, 103 s). Its own timing of the extracted layout (``final.tcl``): setup -6.699 ns at
slow (TNS -525.0 ns) and -1.498 ns at typical, hold -0.047 ns at typical and -0.259 ns at fast. The worst
paths are the patch's own: the threshold register's write path from ``u_registers.command_address``,
where a new gate drives a long net with a slew of 6.6 ns at slow. The stage repairs slew and capacitance
with ``repair_design`` before the new cells are legalized and does no timing repair, which is what is open
in the revision's timing. Own checks on its layout: TopMetal2 empty, the scan-shift flush of all 8 chains
(8,365 flops) and the four-state run pass; core skew 2.366, 1.803 and 1.401 ns at slow, typical and fast.

The stage now repairs the patch twice (``eco.tcl`` and ``eco_route.tcl`` at ``eed802e``), with every base
cell and every base net off the patch held. After the new cells are legalized it sizes the patch on the
placement's estimates with 0.5 ns of setup margin and puts an ``sg13g2_buf_4`` beside each patch output
that still drives over 0.06 pF. After routing, an extraction session writes the routed revision's SPEF,
``eco_fix.tcl`` sizes and buffers the patch again on it, and ``eco_fix_route.tcl``, a session of its own,
legalizes the changed cells and routes their nets again. The resizer's own setup buffering could not be
used on the routed base: it stopped the session in the global router's pin grid, or failed on the base's
fanout buffers (``RSZ-0074``), whichever way the router was started; hold is not repaired, since the
resizer could not put a hold buffer on the new threshold register's output with the base held
(``RSZ-3009``); and with the extraction read, a whole global route in the same session ran on one thread
for over 30 minutes without an end, hence the separate routing session.

Trial of that stage on run 15's base, in a scratch folder (``ECO_BASE`` names the base), each figure the
flow's own timing of the extracted revision at slow::

    run 15's revision (no timing repair)                  -6.699 ns  threshold write path
    sizing after legalization, no margin (estimates)       -2.443 to -0.866 ns estimated
    the same, routed and extracted                         -5.477 ns  lanes' eligibility paths
                                                           (threshold write path -2.66 ns)
    sizing and 38 buffers on the routed revision's SPEF    -1.652 ns  lane 3's eligibility
                                                           (base: -1.386 ns), +1.208 ns at typical

The routed repair found four patch gates in a row on each lane's eligibility path, single drives in the
kit (``sg13g2_o21ai_1``, ``sg13g2_nand4_1``), each driving 0.17 to 0.26 pF of routed wire at up to 3.5
ns of slew; the patch's 253 routed nets on run 15's base came out 1.7 times their pins' spread on average
(96.7 against 56.9 mm), some up to seven times (``eco_54``: 261 um apart, 1,840 um routed). The trial
added 198 cells against the base (160 before), all within the 250 of the budget.

On run 16's base (``make eco eco_equivalence`` at ``637c2ec``, beside the base's sign-off) the patch added
145 cells (132 logic cells, 8 flops, 5 fanout buffers) and reconnected 17 endpoints; 159 new cells were
placed and 271 nets touched. The repair after
legalization sized the patch and buffered 17 outputs over 0.06 pF (37 cells new or resized), and the
stage routed 288 nets from a whole global route (5,769, 1,115, 1,106, 52, 2, 2 and 0 violations; one
antenna round on one net, 32, 6 and 0; 42 minutes). Extracted, that revision timed -4.065 ns at slow.
The repair on its extraction first stopped on ``RSZ-3006``: ``repair_design`` could not buffer a patch
net with a held base cell among its loads (``_01002_``); base cells now stay free for that step on the
routed revision and any that it resizes goes back to its own master (three did). That repair and its
routing were then run by hand with the committed scripts, and the stage's stamp written under them
(``make`` then took the revision on from the routed database): 42 cells new or resized, 18 of them
buffers, and 86 nets routed again (2,477, 193, 160, 32 and 0). The final revision holds 66,361 cells at
62.5%; ``eco_diff`` counts 196 cells added and none removed, resized or moved (PASS against 250), and
``eco_equivalence`` proves its netlist equal to the patched synthesis (126 s). Its own timing of the
extracted layout: setup -2.377 ns at slow (base: -2.342 ns), +1.126 and +1.823 ns at typical and fast;
hold +0.043, -0.009 and -0.033 ns. The routed revision has 7 base nets over an antenna rule (the flow's
check), which its detailed routing moved round the patch's nets; the stage repairs antennas only on the
nets it touches.

On run 17's base (``make eco eco_equivalence`` at ``0f718b7``, beside the base's sign-off) the patch is
the same 145 cells and 17 endpoints. The new flops now take only leaves that drive flops alone:
``threshold_pending`` went onto ``clknet_leaf_7_clk_regs`` with three of the threshold bits, where run 16's
revision had hung it on the clock-gate net ``delaynet_49_clk``. The stage placed 159 cells, touched 269
nets, sized and buffered 38 after legalization, and routed 286 nets from guides spanning 64,828 um against
their pins' 60,809 um (run 15's base, with the default congestion iterations: 1.7 times), 5,859 to 0
violations in 8 iterations. The antenna check over the whole design then found 9 nets over a rule, one of
the ECO's and 8 of the base's (the base's own ``g_lane[2].u_lane.g_quarter[0].word[57]`` among them, and
wires the ECO's routing had moved): the first round put a diode beside each pin over a rule and routed
the 9 nets again (468 to 0 violations), which left one net over a rule; the second round took it to none. Extracted, the revision timed -0.617 ns at slow (base: -0.297 ns in
the flow's timing); the repair on that extraction resized or added 8 cells and the stage routed their 19
nets again (245 to 0), with no antenna left. The stage took about 100 minutes to the routed database on 8 threads,
most of it the detailed router's four passes over the routed design. The final revision holds 66,358 cells at 62.4%;
``eco_diff`` counts 191 cells added and none removed, resized or moved (PASS against 250), and
``eco_equivalence`` proves its netlist equal to the patched synthesis (121 s).

Its own timing of the final layout is worse than the base's: setup -1.343 ns at slow (TNS -32.3 ns;
base -0.297 ns), met at typical and fast; hold +0.120, +0.079 and +0.042 ns. The worst path is the base's
debug read path, ``u_registers.debug_bank[1]`` to ``u_registers.debug_read_held[25]``, through
``fanout37831``, an ``sg13g2_buf_1`` that ``repair_design`` put on the base net ``net30726`` in the repair
on the routed revision, since the patch's loads took that net over the fanout limit of 8. Timed on
placement estimates there, it drove 0.350 pF at 2.2 ns of slew once routed (1.53 ns of delay), and no later
step sizes it.

The revision's sign-off (runs/signoff.rst, run 17) ended ``SIGNOFF OPEN`` with 27 checks passed, antenna and
frozen among them, and slack (setup -1.931 ns at slow on that path, recovery -0.048 ns on 12 reset pins of
a counter register), clocks and electrical open. The own checks on its layout: core skew 0.646, 0.573
and 0.503 ns (as the base; run 16's revision 1.204 ns at slow), every clock-gate enable met (worst
+0.057 ns), the scan flush of 8,365 flops, the four-state run and TopMetal2 pass, idle power 25.4%.

Two causes of run 17's misses are removed at ``5013fee`` and ``52bb36a``. The recovery miss came from the
patch itself: the threshold register's reset was built again as a copy of the base's test-mode reset
multiplexer (``eco_cell_100``) on the reset synchronizer's output, which took a third load and 30 fF more;
``eco_patch.py`` now lets a new flop's input be a base net where z3 proves the two equal, and the register's
resets join the base's reset buffers. The setup miss came from ``repair_design`` putting an
``sg13g2_buf_1`` in front of the base's own loads of a base net that the ECO's loads, two of its antenna
diodes among them, had taken over the fanout limit; ``split_patch_loads`` (``eco_route.tcl``) now moves the
patch's loads of such a net to an ``sg13g2_buf_4`` of their own before that repair. The repair on the
routed revision also reads each corner at sign-off's capacitance, as the base's rounds do.

On run 18's base (``make eco eco_equivalence`` at ``52bb36a`` with ``5013fee``'s patch rule, at a lower
priority beside the release run) the patch is 146 cells; the stage placed 160, touched 275 nets, routed
290 (4,659 to 0 violations in 10 iterations), found 5 base nets over an antenna rule and took them to none
in its second round, and the routed repair sized or added 16 cells and routed their 36 nets again (0
violations, no antenna). No base net went over the fanout limit, so ``split_patch_loads`` moved nothing
and is not yet exercised on a layout. ``eco_diff`` counts 188 cells added and none removed, resized or
moved (PASS); ``eco_equivalence`` proves the netlist equal to the patched synthesis (101 s). The flow's
timing at sign-off's capacitance: setup -0.600 ns at slow (base run 18: -0.580 ns), hold -0.066 ns at fast
(base -0.065 ns). Sign-off's timing, antenna and frozen checks alone (``--only``, no sign-off;
runs/signoff.rst, run 18): setup -0.496 ns at slow on 45 endpoints, TNS -7.98 ns (run 17's revision:
-1.931 ns on 481), recovery met (+0.147 ns; run 17's revision -0.048 ns), hold -0.023 ns at fast on the
base's own miss, no antenna, frozen items unchanged, 6 slew and 33 capacitance misses at slow, clock-pin
slew 229 ps on 14 pins. Own clock check at each corner's capacitance: core skew 0.732, 0.572 and 0.445 ns,
the kept intake progress gate -0.148 ns at slow, as in the base.

On run 19's base with the clock-slew stage (``make eco eco_equivalence`` at ``9f437fb``, 90 minutes) the stage
touched 291 nets, routed them from 4,405 violations to none, found 6 base nets over an antenna rule and took
them to 1 and then to none in its second and third rounds, and the routed repair sized or added 16 cells.
``eco_diff`` counts 193 cells added and none removed, resized or moved (PASS); ``eco_equivalence`` proves the
netlist equal to the patched synthesis (98 s). The flow's timing: setup -0.519 ns at slow, TNS -17.31 ns,
hold -0.031 ns at fast. Sign-off's timing, clocks, electrical, antenna and frozen checks alone
(runs/signoff.rst): setup -0.397 ns at slow on 68 endpoints, hold met, no antenna, frozen items unchanged,
every clock pin within its slew limit, and the base's 4 slew and 32 capacitance misses at slow. Own checks:
core skew 0.787, 0.647 and 0.534 ns, the four kept intake gates miss at slow (worst -0.284 ns), scan flush,
four-state run and TopMetal2 pass, idle power 18.7%.

On run 22's base, with a diode beside every gate at the memories (``make eco eco_equivalence`` at
``2ff3683``, 59 minutes), the patch added 146 cells and reconnected 17 endpoints; the stage placed 160 new
cells, buffered 17 of their drivers, touched 293 nets and routed them, found 10 nets over an antenna rule
(4 of them touched) and took them to none in its second round; the routed repair sized or added 17 cells
and their 37 nets were routed again, with one more antenna net repaired. Every gate at a memory kept its
diode in each round. ``eco_diff`` counts 196 cells added and none removed, resized or moved (PASS);
``eco_equivalence`` proves the netlist equal to the patched synthesis (103 s). The flow's timing: setup
-0.573 ns at slow, TNS -27.78 ns, hold +0.139 ns. Sign-off's timing, clocks, electrical, antenna, frozen
and routing checks alone (runs/signoff.rst, run 22): setup -0.418 ns at slow on 92 endpoints (TNS -9.61
ns), hold met, no antenna, frozen items unchanged, routing clean, every clock pin within its slew limit,
and the base's 8 slew and 35 capacitance misses at slow and 8 at typical. Own checks: core skew 0.692,
0.571 and 0.462 ns, the progress gates of intake slots 0 and 1 miss at slow (worst -0.164 ns), scan flush
of 8,365 flops, four-state run and TopMetal2 pass, idle power 19.1%, ``check_memory_diodes`` passes and the
GDS antenna check finds the base's four gate places (ratios 200.5 and 200.4 on Metal4) and no other.

On run 22's final base, with the two antenna rounds that take a net within 2.5% of a rule as over it
(``make eco eco_equivalence`` at ``42b949e``, 77 minutes beside the base's sign-off), the stage added the
same 146 patch cells, touched 293 nets, took 10 nets over a rule to none in two rounds, and the routed
repair sized or added 15 cells whose 35 nets were routed again with no net over a rule. ``eco_diff`` counts
194 cells added and none removed, resized or moved (PASS); ``eco_equivalence`` proves the netlist equal to
the patched synthesis (98 s). The flow's timing: setup -0.544 ns at slow, hold +0.018 ns at fast. Sign-off's
timing, clocks, electrical, antenna, frozen and routing checks alone: setup -0.407 ns at slow on 89
endpoints (TNS -8.73 ns, ``u_registers.debug_bank[1]`` to ``u_registers.debug_read_held[8]``), hold met, no
antenna, frozen items unchanged, routing clean, clocks met, and the base's 8 slew and 35 capacitance
misses at slow and 8 at typical. Own checks: core skew 0.691, 0.571 and 0.461 ns, the progress gates of
intake slots 0 and 1 miss at slow (worst -0.165 ns), scan flush of 8,365 flops, four-state run and
TopMetal2 pass, idle power 19.1%, and both antenna checks pass: every gate at a memory with a diode or tie
cell beside it, and no gate over a rule on the GDS.

.. list-table::
   :header-rows: 1

   * - Step
     - What is done
   * - Compare
     - Both netlists are written as connectivity by the same database reader (``flow/lib/eco.tcl``), so
       names match as text. ``flow/barreleye_rc/eco_patch.py`` simulates both on 8,192 random words, with
       each flop, port, clock gate and SRAM output keyed by name, and lists the new flops and every
       endpoint (flop, clock gate, SRAM input or port) whose function changed
   * - Rectify
     - A changed endpoint keeps its base net ``f`` where z3 proves the new function to be ``f AND h`` or
       ``f OR h``. The inputs of ``h`` that the change does not need are tied off one by one, each step
       screened by simulation and the result proved by z3. Revised nets that z3 proves equal to a base
       net are taken from the base instead of being rebuilt
   * - Map
     - Every ``h`` and the new flops' inputs are mapped together by Yosys and ABC with an area script.
       Base logic left without loads is swept
   * - Connect
     - Base nets at the fanout limit of 8 get a buffer that takes over one of their loads. New flops
       become ``sg13g2_sdfrbpq_1`` on the nearest leaf of their own clock (found by function, so the
       threshold register lands on an ungated ``clk`` leaf) that drives flops alone, no clock gate, latch
       or macro, and has fewer than 8 loads, and are stitched
       after the nearest chain flop of that clock. ``build/barreleye_rc_eco/scan_chains.txt`` is the new
       chain list
   * - Place
     - New cells go to the mean of their connected pins. ``repair_design`` buffers the new nets with every
       base net held, and the new cells are legalized with every other cell locked. The patch is then
       sized on estimates with a setup margin and its outputs over 0.06 pF are buffered, and the changed
       cells are legalized again. The rows are filled again
   * - Route
     - The touched nets lose their wires before and after a whole global route with no congestion
       iterations and the macros closed below Metal5 (``reroute.tcl``), and the detailed router routes
       them keeping every other wire. Every net of the design that then breaks an antenna rule, base nets
       too, gets a diode beside each gate pin over the rule and is routed again
       (``ECO_ANTENNA_ROUNDS``, default 2)
   * - Repair on the routed revision
     - An extraction session, then ``eco_fix.tcl`` sizes and buffers the patch on the routed parasitics,
       and ``eco_fix_route.tcl`` legalizes the changed cells and routes their nets as above

``ECO_ROUTE_ITERATIONS`` sets the detailed router's iterations (0, that is iteration 0 alone, unless given).

Trial on an older base
~~~~~~~~~~~~~~~~~~~~~~

The stage was run on a copy of an older routed base database (run 7, synthesized from commit
``a4e25e8``), with the patch applied to that commit's RTL, on 4 threads, with ``ECO_ROUTE_ITERATIONS=0``
and ``ECO_ANTENNA_ROUNDS=1``. That base was not routed clean, and its timing misses by 10.2 ns at the slow
corner.

.. list-table::
   :header-rows: 1

   * - Result
     - Figure
   * - Changed endpoints found
     - 18 (eligibility flop of each of the 8 lanes, 7 read data bits, 2 clock gate enables of the register
       block, ``command_pending``), and 8 new flops
   * - Cells added
     - 158: 115 patch logic, 8 flops, 6 fanout buffers, 15 buffers from ``repair_design``, 14 diodes
   * - Cells removed, resized, moved
     - 0, 0, 0
   * - New flops
     - On 2 ungated leaves, in chains 4 and 5
   * - Run time
     - 49 min for ``eco.tcl``: reading 0.5 min, patch 1 min, placement and repair 0.7 min, global routing
       1.2 min, detailed routing 30 min, antenna round 16 min. Then final views 2.5 min, GDS 0.6 min
   * - Detailed routing violations
     - 78,078 after the first route (the base had 54,533), 149,343 after the antenna round
   * - Antennas on touched nets
     - 14 of 231 nets, then 2
   * - Setup WNS at the slow corner
     - -16.0 ns (base -10.2 ns), on the new paths into the threshold register and the eligibility flops
   * - Equivalence
     - PASS in 168 s, with 33,875 ports and state pins matched and a miter of 94,282 AND nodes
   * - Scan flush (``scripts/scan/scan_shift.py``)
     - PASS, 8 chains, chains 4 and 5 now 1,172 flops long

The detailed router takes every net from its guide again, so the base wires change even where the
base's guides are kept. The second detailed route, in the same session as the first, doubled the
violation count, which has not been explained.

Equivalence
~~~~~~~~~~~

``scripts/eco_equivalence.sh`` proves the ECO's ``6_final.v`` equal to the revision's ``1_synth.v``.
Every flop becomes one state element named after its instance, whose clock, data after the scan
multiplexer, and reset are compared and whose output is shared. Clock gates and SRAMs stay black boxes
in the same way, ``scan_en`` and ``test_mode`` are held at 0, and the scan ports are left out. The two
combinational netlists are then compared by a Yosys miter and the equivalence checker of ABC
(``&cec``). This proves the netlists equal under the register correspondence that the ECO keeps. It
does not compare sequential behaviour beyond that. A check of each output by Yosys ``equiv_simple`` had
proved about 2,000 of 5,855 groups after 30 minutes on the base netlists, so it was dropped for ABC,
which proved that pair (the base's synthesized and final netlists) in 460 s, the miter build included.

Each check was seen to fail once:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Outcome
   * - ``ECO_CELL_LIMIT=5``
     - ``eco_diff: FAIL 129 cells added or moved against a limit of 5``
   * - An ECO database that does not exist
     - ``eco_diff: FAIL ... not found``
   * - The revision's ECO netlist against the unpatched synthesized netlist
     - 32 state pins of the threshold register only in the ECO netlist, FAIL
   * - The first ECO netlist, whose buffers for nets at the fanout limit had no output connection
     - ABC finds the miter not equivalent, FAIL. The fix is in ``eco_patch.py``

Not done here
-------------

- Hold repair of the patch's paths with the base held (``RSZ-3009``, above).
- Setup buffering by the resizer on the routed base; the stage buffers by its own rule (0.06 pF).
- A placement of the patch's cells that follows timing: each goes to the mean of its connected pins, so a
  chain between the register block and a lane spreads over the distance between them.
- The second global-routing pass for nets left over a closed macro, which the base's rounds run: the router
  keeps the list of nets given to that pass for the rest of the session and would route only them in the
  stage's later calls (``reroute.tcl``).
- A map in which an unflagged multicast add meets the worst case of the nonblocking bound.
