Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and who worked from the
requirements and the plan alone. Each finding below is a concrete case that the plan got wrong. The plan
was fixed for each, and each has the bench run (``+test=NAME`` of ``tb/barreleye_rc_tb.sv``) or the flow
run that covers it. A second review of the plan later added R8 to R10, and the review of the second
floorplan added R11 to R14.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An add of 64 destinations, one on every port with slot equal to the port modulo 4, hashes all 64
       into egress-map bank 0. Its 64 busy checks cannot end by cycle 60, its 64 map writes run into the
       next add's slot, and a drop right after it could free links after the next add has read them.
     - high
     - Busy checks start with the first destination beat and queue behind earlier map writes in each bank.
       An add starts only when every bank's queue empties by its cycle 60, and a request's first
       availability read waits for the previous request's last availability write. The 66-cycle cadence
       holds while the previous request's map writes and the add's map reads number at most 64 in each
       bank and its reads at most 62. Else the start waits by the larger excess, and ``STALL_CYCLES``
       counts the wait.
     - Bench run ``bank``: 64 destinations in one bank from idle, back-to-back 32 + 32 (cadence 66),
       64 + 64 (start waits by the excess), the drop of that add and an add that reuses its links,
       64 + 20 and 20 + 64 with the later add in intake slot 0 (each waits by the excess of 20),
       all against the model. RTL assertion on the 65-cycle write bound.
   * - R2
     - A drop listing {A, A} for a connection to {A, B} passes a count check, frees the link that B still
       uses and orphans B's entry. An add listing A twice is taken with a count of 2 and no drop can remove
       it.
     - high
     - Destinations must be strictly ascending, else ``FORMAT_ERROR``. A drop must list exactly the
       connection's destinations.
     - Bench run ``format``: add and drop with a repeated and with an unordered destination are rejected
       with no change, then the legal drop is done and its links are reused.
   * - R3
     - ``presetn`` at its minimum length while a debug read waits on a busy bank clears the APB side. A new
       write raises the request, the core then finishes the old read and acknowledges, and the write ends
       with the old read's data and is never done.
     - high
     - Four-phase rules: the request rises only with the acknowledge seen low, the core drops a pending
       access if the request falls, and after either reset the reset side waits until its synchronizers
       have refilled. The debug wait is bounded.
     - Bench run ``bridge``: ``presetn`` at 80 ns in every cycle of a debug read that waits on the
       engine, then at once a write and a read-back.
   * - R4
     - The protection-reserve ECO needs header bit 61 held through the engine, but the base ignores it and
       synthesis leaves no flop. A threshold register behind a lane's clock gate loses a write made while
       idle.
     - medium
     - The result header echoes request bits [61:57], so the flag has a flop in the base. The threshold
       register goes on an ungated leaf near the engine, and room is kept beside the engine, the register
       block and the lanes.
     - Every bench run checks the echoed flags. The ECO run counts cells added and moved on the routed
       database, and its bench writes the threshold while idle.
   * - R5
     - At 4 lanes an add takes 114 cycles and a frame holds about 150 adds, against goals of 66 and 256,
       and the sustained trace of the first RTL release would change.
     - medium
     - ``LANES`` is set from the trial synthesis before the first RTL release. The goals are those of 8
       lanes.
     - Run ``runs/trial_synthesis.rst``: cell count at 8 lanes, recorded before the first RTL release.
   * - R6
     - Two lanes need about 51,000 to 55,000 um2 with their scan flops, population counts and a delay cell
       on each of the 137 SRAM inputs. A 110 um channel gives 86,300 um2, 64 to 70% after keep-outs, before
       clock buffers, repair and ECO room.
     - medium
     - Lane channels of 150 to 160 um at about 50% local density. About 1,600 SRAM hold cells are in the
       budget, and the SRAM clock may be planned early.
     - Placement run: density map of the lane channels. Clock-tree run: hold repair count.
   * - R7
     - At 46% the core is about 1,400 um wide. Two rows of two ingress and two egress maps take 1,307 um
       and leave under 115 um of gaps for about 200 north-bound map wires under the SRAMs' Metal1 to Metal4
       blockage.
     - medium
     - Egress maps in one row on the south edge, ingress maps in the north band in two rows of two to one
       side, with an opening of at least 400 um.
     - Global route of the first floorplan, with no overflow at the map openings.
   * - R8
     - The result FIFO holds two changes. With ``res_ready`` held low for 250 cycles outside a frame
       boundary, adds starting at 0, 66 and 132 form results at about 60, 126 and 192, and the third has no
       room. Its links and maps are written while its result is lost, so the block records a connection
       that the fabric never sets up.
     - high
     - Every request starts only when the result FIFO has room for its largest result, counting results of
       requests that have started.
     - Bench run ``frame``: ``res_ready`` low for several hundred cycles while adds wait, then released,
       with every result present and in order.
   * - R9
     - A reset of one side clears the bridge's held address, data or read data while the other side still
       sees the request or acknowledge high, so a read returns zero without an error, or a write lands at
       address 0.
     - high
     - The held address, write data and read data have no functional reset and are not loaded while their
       side is in reset.
     - Bench run ``resets``: ``rst_n`` in every cycle of an APB write and of an APB read to the core.
       Bench run ``bridge``: ``presetn`` in every cycle of a waiting debug command. Each transfer is
       checked by a read-back.
   * - R10
     - An add's busy check looks only at the valid bit. An upset that clears the valid bit of a used
       egress entry lets an add take the destination, overwrite the entry with good parity, and leave the
       first connection impossible to drop, with the parity counter at zero.
     - medium
     - Every map entry that a request reads is checked for parity. A bad one rejects the request with
       ``PARITY_ERROR``, writes nothing and counts a parity error.
     - Bench run ``apb``: with the engine halted, the valid bit of a used entry is flipped by a debug
       write, and an add to that destination is then rejected with ``PARITY_ERROR``.
   * - R11
     - An enable flop clocked on its gate's own early branch (the map gate's clock arrives at 1.28 ns, the
       registers that compute its enable at 3.97 ns) leaves about 4.2 ns for about 6.4 ns of enable logic,
       so the miss of up to 2.34 ns only moves to the new flop, and every path into it breaks the 0.6 ns
       skew.
     - high
     - Every gate's enable is computed one cycle ahead into a flop beside the gate, clocked from an
       ordinary balanced leaf, with no logic between flop and gate. The map gate is split into one gate
       per walker, ingress bank and the ingress sequencer.
     - ``scripts/check_gate_enables.py`` on the synthesized netlist (124 of 131 gates driven straight by a
       flop, 7 kept as R14). Port trace of the workload run equal to the first RTL release. Clock tree of
       run 11: every registered enable meets setup at the slow corner (worst +4.257 ns, at a lead of
       2.033 ns), each gate's lead reported by the clock check. Clock tree of run 12: every enable meets
       setup at every corner, the largest lead 1.986 ns at slow (runs/floorplan.rst). After routing
       (run 12, extracted) the registered enables still meet it; two kept R14 gates do not. Clock tree
       of runs 13 and 14 (the anchored placement) and runs 14 to 16 after routing: every registered
       enable meets setup at every corner; only kept R14 gates miss (``scripts/check_clock_tree.tcl``).
       Run 16's tree puts a driver beside each gate, so the gate drives a few microns: after routing the
       largest lead is 1.519 ns at slow (run 15: 2.931 ns) and the gated branches' arrivals spread over
       1.19 ns (run 15, first detailed route: 2.38 ns). Run 17 (run 16's tree, repair rounds that no
       longer lengthen the nets they reroute): every enable meets setup at every corner after routing,
       the worst +0.056 ns at slow, the largest lead 1.521 ns (``scripts/check_clock_tree.tcl``); release
       1.0 reproduced it. Run 18, timed as sign-off times its corners (the extraction's capacitance times
       1.12 at slow): every registered enable meets setup at every corner; only the kept R14 progress gate
       of slot 0 misses (below). Run 19 moves the delay that balances 57 gates below them, so those gates
       are clocked earlier, by up to about 1 ns; a gate keeps the delay above when its enable would keep
       less than 1 ns of slack (two kept, among them the header gate of slot 1). On run 19's second repair
       round, at sign-off's capacitance, every enable meets setup at every corner, the worst +0.011 ns at
       slow, the largest lead 1.648 ns; on its final layout every registered enable still meets it and
       only the four kept R14 gates miss (below).
   * - R12
     - The frozen RTL sends about 620 nets between the selector and the south band and 512 debug read
       bits from the lanes, all through the foot of a 220 um spine shared with the selector's pins.
     - high
     - The result bitmap mux, the reduction of the uncovered set to one bit, the drop sets (rebuilt from
       each walker's found bit, pass and switch), the walkers' cover lookups and the debug read chain move
       into the selector and the lanes. Nets between the selector and the south band fall from 551 to 238,
       between the lanes and the other units from 705 to 260.
     - Trial global route before the tree with the nets across each column and at the foot of each channel
       counted (runs/floorplan.rst, runs 9 to 13; run 12: 908 nets at the foot of the spine, 59 to 985
       across each column; run 13, with the bit-sliced registers anchored at their bits: 476 at the foot
       and 844 at the head of the spine, 0 to 797 across each column, no overflow). Bench, mutants and the
       port trace unchanged.
   * - R13
     - Lane channels of 125 um would hold two lanes at about 77% placed and 90% after the tree, before ECO
       room.
     - medium
     - Channels of about 159 um between the columns, budgeted at no more than about 65%
       placed density.
     - ``make check`` measures the placed density of each lane channel and of the spine and fails over 65%.
       Run 11: lane channels 48.5, 45.0, 49.6 and 51.9%, spine 46.9%. Run 12: 48.5, 46.1, 50.6 and
       50.6%, spine 46.0%, with most of the lanes' cells outside their channels. Runs 13 and 14, lanes
       anchored in their channels: 63.0, 64.6, 59.1 and 63.6%, spine 54.5% (runs/floorplan.rst; run 14's
       ``make check`` passed).
   * - R14
     - The intake's header and beat gates follow the request handshake in the same cycle. A registered
       enable would store a header a cycle late, which changes the port trace, or keep the gates open
       through idle.
     - medium
     - Those gates (and the APB bridge's two gates, which follow ``apb_psel``) keep their same-cycle
       enable, and the ``req_`` pins sit beside the intake in the south band.
     - ``scripts/check_gate_enables.py`` lists the seven kept gates. Port trace equal. Clock tree of run
       11: the four intake gates miss setup by 0.068 to 1.035 ns at leads of about 1 ns, against the
       0.5 ns budgeted. Clock tree of run 12, after setup sizing: they meet it (+0.075 to +0.605 ns at
       slow) at leads of 1.02 to 1.07 ns, still twice the lead budgeted. After routing (run 12, extracted)
       the two progress gates miss again, -0.206 and -0.082 ns at leads of 1.36 and 1.26 ns. Runs 13
       and 14, with the lanes anchored in their channels: one progress gate misses at slow, -0.107 ns at
       a lead of 2.436 ns after the tree and -0.164 ns at 2.821 ns after routing (run 14), since its loads
       now lie out in the lanes; after run 15's repair rounds two progress gates miss at slow, the worst
       -0.180 ns at a lead of 2.931 ns. Run 16, with a driver beside each gate: one progress gate misses
       at slow, -0.378 ns at a lead of 1.416 ns after routing. Run 17, the same tree with repair rounds
       that no longer lengthen the nets they route again: every kept gate meets setup at every corner
       after routing, the worst enable +0.056 ns at slow (runs/floorplan.rst); release 1.0 reproduced it.
       Run 18, timed at sign-off's capacitance (1.12 times the extraction's at slow): the progress gate of
       slot 0 misses by 0.146 ns at slow at a lead of 1.45 ns, met at typical and fast; it stays open in
       ``signoff/pending`` (``clock_tree``). Run 19's second repair round: every kept gate meets setup at
       every corner (worst enable +0.011 ns at slow); on its final layout, after the third round, all four
       kept intake gates miss at slow (progress gates -0.282 and -0.162 ns at leads of 1.44 ns, header
       gates -0.066 and -0.057 ns at 0.75 ns), met at typical and fast; their enables follow
       ``req_valid``, which also leads the setup misses (runs/floorplan.rst, run 19).

Also checked and found sound: the schedule arithmetic (last write at 3M + 17, next start at 3M + 18,
passes M + 3 apart), the word layouts and the egress-map hash, the masked reservation and release writes,
the three-pass greedy cover (at least 83 usable middles and at most 15 blocked per egress switch leave 64,
11, 1 and 0 uncovered), the frame budget, the SRAM read path, the selector, the corridor tracks, the pin
counts per edge and the idle-power estimate. The lane's AND and population count, about 6.5 of 7.0 ns,
is tight and is watched at placement.
