barreleye-rc specification
==========================

barreleye-rc is the route computer of the time-space-time core of a 64-port OC-48 grooming switch. The core
is a three-stage Clos network of 64 ingress edge switches of 16 inputs, 128 middle switches and 64 egress
edge switches. For each add the block finds at most three middles whose free links reach every egress
switch of the connection, reserves those links, records the connection in its maps and sends the settings
east. A drop walks the maps and frees the links. With 128 middles and at most three middles a connection
the network is strictly nonblocking for multicast, and the greedy three-pass cover always succeeds.

The block is flat, one level named ``barreleye_rc``, in IHP SG13G2, with 16 SRAM macros and about 40,000
standard cells at 8 lanes. The requirements estimated about 31,000 cells; the trial synthesis corrected the
planned size to 39,905 logic cells (runs/trial_synthesis.rst), and the locked ceiling of 62,000 cells is
twice the estimate, not a planned size. What is seen at its ports and registers is specified in :doc:`interface`. This document is
the plan behind it: clocks, units, schedule, memories, floorplan and the provisions for the
protection-reserve ECO.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Value
   * - ``clk``
     - Core clock from the chip PLL (19.44 MHz x 64/9)
     - 138.24 MHz, period 7.233 ns, setup uncertainty 0.22 ns
   * - ``pclk``
     - APB clock, asynchronous to ``clk``
     - 50 MHz, period 20 ns, setup uncertainty 0.6 ns
   * - ``rst_n``
     - Core reset, active low
     - Asserted asynchronously, released through ``rc_reset_sync``
   * - ``presetn``
     - APB reset, active low
     - Asserted asynchronously, released through ``rc_reset_sync``
   * - ``func``
     - Mode
     - Both clocks at speed, ``test_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - Mode
     - Scan shift, ``clk`` and ``pclk`` at 25 MHz, ``test_mode`` = 1, ``scan_en`` = 1

Hold uncertainty is 50 ps. Setup is signed off at the slow corner (1.08 V, 125 C), hold at the slow and
the fast corner (1.32 V, -40 C), and the typical corner is timed as well. Every register is in the ``clk``
domain except the APB side of ``rc_apb_bridge``. A frame is 17,280 core cycles.

Port budgets count from the mean clock arrival at the port registers. The request port (west) has 3.3 ns,
the result port and frame handshake (east) 3.9 ns, and the APB port and ``irq`` (north) 8 ns, each for
input and output. In ``shift`` every port budget is 25% of the 40 ns period. Inputs are driven by
``sg13g2_buf_4`` and outputs load 20 fF.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``rc_intake``
     - Assembles a request, checks its format, builds the 64-bit uncovered egress set, counts destinations
       per egress-map bank, and holds one complete request while the engine works on another
   * - ``rc_lane`` (x ``LANES``)
     - Owns ``8/LANES`` availability banks. For each middle it ANDs the free-egress word with the
       uncovered set, gates the result by the source's free-input bit (``rc_eligibility``), counts it
       (``rc_popcount``) and sends the count and cover bitmap to the selector. It also issues reservation,
       release, realignment, initialization and debug accesses to its banks. A debug read passes the
       addressed bank's word along a chain through the lanes, so one 64-bit bus leaves the last lane
   * - ``rc_selector``
     - In one cycle: the cross-lane maximum, the comparison with the running best and, at the end of a
       pass, the uncovered-set update. Ties go to the lowest middle. Records each pass's middle and bitmap,
       selects the write mask and the result bitmap, and tells the engine whether any egress switch is
       left uncovered. Rebuilds a drop's bitmaps from the pass and egress switch of each entry that the
       walkers read, and holds a done add's first two bitmaps to answer the walkers' lookups while they
       write its egress entries
   * - ``rc_engine``
     - Add and drop sequencer, the schedule below, start conditions and in-order processing
   * - ``rc_map_manager``
     - Busy and parity checks, map writes on adds, map walks on drops, SRAM initialization, page
       realignment and the frame handshake
   * - ``rc_result``
     - Result FIFO of two four-beat results and the east port
   * - ``rc_apb_bridge``, ``rc_registers``
     - APB slave in ``pclk``, four-phase request and acknowledge to ``clk``, registers, counters and the
       debug window
   * - Wrappers
     - ``rc_sync``, ``rc_reset_sync``, ``rc_clock_gate`` (``sg13g2_slgcp_1``), ``rc_sram_avail``,
       ``rc_sram_ingress``, ``rc_sram_egress``

``LANES`` sets the size. It was set to 8 from the first synthesis, as recorded in
``runs/trial_synthesis.rst``, and the throughput goals are those of 8 lanes.

Nets at the foot of the spine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The selector stands in the spine between the availability columns, and only the spine and the lane
channels carry signals through the column band. Every 64-bit bus between the selector and the units of
the south band therefore ends in the selector's bit slices or in the lanes, and only indices, picks and
one-bit results cross. The table counts the nets between ``rc_selector`` and the other units, and between
the lanes and the other units, from the port widths at the top level. A net that reaches several lanes
counts once, and the nets between the lanes and the selector run across the columns, so they are left out,
as are the clock, reset, ``test_mode`` and ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Bus group
     - Before
     - After
   * - Pass bitmaps to the engine and the walkers' write context, now the selected result bitmap
     - 192
     - 64
   * - Result bitmap pick
     - 0
     - 2
   * - Walkers' cover lookups, egress switch up and two hit bits down for each walker
     - 0
     - 32
   * - Drop bitmaps from the walkers, now each walker's found bit, pass and egress switch, and the
       forecast of a drop read for the selector's gates
     - 193
     - 37
   * - Uncovered set to the engine, now one bit that says whether any switch is left
     - 64
     - 1
   * - Request's uncovered set from the intake
     - 64
     - 64
   * - Pass middles and valid bits
     - 24
     - 24
   * - Selector controls, with the forecasts for the selector's gates
     - 14
     - 16
   * - **Selector and the south band**
     - **551**
     - **240**
   * - Debug read data, now one chain through the lanes
     - 512
     - 64
   * - Debug bank select for the chain
     - 0
     - 3
   * - Bank commands
     - 96
     - 96
   * - Bank command forecasts for the lanes' gates
     - 0
     - 16
   * - Pass read controls and slot
     - 7
     - 7
   * - Picks and source quarter for the free-input masks
     - 26
     - 26
   * - Debug write data
     - 64
     - 64
   * - **Lanes and the other units**
     - **705**
     - **276**

The selector's 240 nets run down the spine. The debug read bus leaves the last lane, and the lanes' other
nets run in their own channels.

Add schedule
------------

Cycle 0 is the start of the add, the handshake of its last beat at the earliest. Once an add starts its
schedule is fixed, which keeps the port trace cycle-exact, and only its start can wait. ``M`` is
``128/LANES``, the middles of one lane.

.. list-table::
   :header-rows: 1

   * - Cycle (M = 16)
     - Step
   * - 1
     - Request enters the engine and the free-input word address is launched
   * - 2
     - Free-input word read
   * - 3 to 18
     - Pass 1, one middle a lane a cycle
   * - 22 to 37, 41 to 56
     - Passes 2 and 3. A pass with an empty uncovered set keeps its slot, with the lane clocks and SRAM
       enables off
   * - 60
     - Final selection (last read + 4)
   * - 61
     - Write commands registered at the banks
   * - 62 to 65
     - Availability writes: one free-input word and up to three free-egress words in one bank

A word read at SRAM edge ``s`` is registered at ``s + 1``, counted by ``s + 2``, registered at the selector
by ``s + 3`` and selected at ``s + 4``, and its uncovered set is back at every lane by ``s + 5``. Passes are
therefore ``M + 3`` cycles apart. The last write falls at ``3M + 17`` (65) and the next add starts
``3M + 18`` (66) cycles after the previous one.

Reservation writes use the SRAM bit mask, so a reservation clears exactly the covered bits and needs no
read. Requests are processed in order, and the start conditions in :doc:`interface` keep every read fresh.

Frame budget
~~~~~~~~~~~~

A frame of 17,280 cycles holds 260 add slots of 66 cycles (17,160 cycles) and one realignment, which is 32
reads and 32 writes in every bank at once plus the handshake, about 70 cycles in all. That leaves 50
cycles. A full map of 1,024 connections therefore takes four frames.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Function
     - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - Availability
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 8
     - 784.48 x 64.36
     - 403,913
   * - Ingress map
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 4
     - 416.64 x 118.78
     - 197,954
   * - Egress map
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 4
     - 236.80 x 118.78
     - 112,508

The 16 macros take 714,375 um2. Middle ``m`` lives in availability bank ``m mod 8`` at slot ``m div 8``,
so in each read cycle the eight lanes hold eight consecutive middles. Word layouts are given in
:doc:`interface`. Every macro sits behind a wrapper that ties ``A_DLY`` high and the BIST port off.

The macros' clock-to-output is 5.15 to 5.47 ns at the slow corner, so each read lands in a register next to
the ``A_DOUT`` pins with no logic in front of it. Their input hold reaches 1.06 ns at the slow corner
against about 0.4 ns of clock-to-output from a flop, so the SRAM inputs need delay cells. About 1,600 such
cells are in the cell budget. The SRAM clock pins are therefore clocked about 1 ns early at the slow corner,
a quarter of the tree's insertion delay, which eases both the read path and this hold. Core skew is
measured over the flops, and each SRAM's lead is held to 10% to 40% of the flops' mean arrival.

Floorplan
---------

The SRAMs block Metal1 to Metal4, and Metal5 runs horizontally. An availability macro's data pins are
bit-sliced along its long edge, bit ``e`` at 10.6 + 11.24 e um for bits 0 to 31 and at 425.2 + 11.24 (e - 32)
um for bits 32 to 63, with the controls at 386 to 398 um. Every SRAM LEF of the kit allows ``R90``, so the
availability macros stand upright as columns of 64.36 x 784.48 um. Bit ``e`` of every bank, lane, selector
slice and reservation mask then lies at one height, and the wide buses run straight across the die on
Metal5, which crosses the columns. The first floorplan laid the banks as horizontal strips and failed at
routing (runs/route.rst), because every net between the lanes, the selector and the south band had to pass
round the strips.

The core is a portrait rectangle of 3:2, sized at 46% utilization, counted as synthesized cell area
(buffers and ties left out) plus macro area over core area. With 693,202 um2 of cells and 714,375 um2 of
macros that gives a core of 1,428.48 x 2,143.26 um (widths on the 0.48 um site grid and heights on the
3.78 um row grid), and a die of 1,448.64 x 2,165.94 um (3.14 mm2), about 10 um larger on each side for the
pins. Every macro keeps a keep-out of 5.04 um, blocked by script.

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
     - Derivation
   * - Columns
     - 8 x 64.36
     - The 64x64 macros in ``R90`` (pins east) and ``MXR90`` (pins west), bit 0 at the south end
   * - Back-to-back gaps
     - 2 x 10.08
     - Two keep-outs between pairs 0 and 1 and between pairs 2 and 3, blocked whole
   * - Lane channels
     - 4 x 159.36
     - The 893.44 um left across the core, shared 150 to 240 with the spine and snapped to the site grid
   * - Spine
     - 256.00
     - The rest of the width, between pairs 1 and 2
   * - Column band
     - 1,428.48 x 784.48
     - Spans the core, bottom edge at 680.40, mid-height on the row grid
   * - South band
     - 551.5 of rows
     - Between the egress row's keep-out and the columns' keep-out
   * - North band
     - 350.5 of rows
     - Between the columns' keep-out and the ingress stacks, plus the opening between the stacks
   * - Ingress stacks
     - 416.64 x 317.78 each
     - Two maps of 118.78 facing an 80.22 channel that opens on the centre
   * - North opening
     - 595.2
     - Core width less two ingress maps, for the bridge, registers, counters and clock entry
   * - Egress row
     - 4 x 236.80
     - Equal openings of 120.3 between the maps, half openings at the edges

A lane channel holds two lanes. Two lanes take about 54,000 um2 at synthesis with their hold cells and scan
flops, and placed area has run at 1.4 times the synthesized area, so they need about 75,600 um2. The rows
between the keep-outs offer 149.28 x 794.56 um, 118,612 um2, which puts a channel at about 64%. Channels
and spine are budgeted at no more than about 65% placed density, and ``make check`` measures it.

- Column band. The eight columns stand side by side in bank order from west to east, in four pairs. The
  west column of a pair is ``R90`` and the east one ``MXR90``, so both face the lane channel between them.
  Pairs 0 and 1 lie west of the spine and pairs 2 and 3 east of it. The outer columns stand on the core
  edges.
- Lane channels. The read register, the AND gates and the first population-count stages of bit ``e`` sit
  beside the pins of bit ``e``, and the counts at mid-height.
- Selector spine. The selector is built as 64 bit slices at the heights of the bits (lane input registers,
  running best, pass records and the uncovered register) with its count compare at mid-height. Cover bits
  reach it on Metal3 in the channels and Metal5 over the columns, and the uncovered set and reservation
  masks go back the same way. A bit slice of 11.24 um offers about 26 Metal5 tracks over a column, against
  at most about eleven nets of a slice over the busiest column.
- South band. The egress maps stand in one row on the south edge, pins up, with their walkers above them.
  The intake sits in the west by the ``req_`` pins, the result FIFO in the east by the ``res_`` and
  ``frame_`` pins, and the engine at the foot of the spine.
- North band. The ingress maps stand in two stacks of two in the north corners, each stack's lower map
  mirrored to face the upper one. The ingress part of the map manager sits below them, and the APB bridge,
  registers and counters in the opening, where the ``clk`` pin enters at the north centre.
- Pins. The request pins are on the west edge and the result and frame pins on the east edge, centred on
  the south band. The clock pin is at the north centre, with the control and scan pins beside it and the
  APB pins beyond them, all inside the north opening. No pin is on the south edge.
- Vertical traffic. Only the spine and the lane channels carry signals through the column band on Metal2
  and Metal4, about 512 tracks of each in the spine and 311 in a lane channel, shared with the cells'
  pins. The trial global route counts the nets at the foot and the head of each channel (runs/floorplan.rst).

The placer does not build the bit slices by itself: left free, it spreads the design evenly over the core and
puts none of a lane's registers in its own channel (run 12, runs/floorplan.rst). Global placement therefore
starts from anchors (``flow/barreleye_rc/anchors.tcl``): each lane's read-data, write-data and write-mask
registers of bit ``e`` in the row nearest the bit's SRAM pins, against the keep-out on the pin side, its
uncovered and cover registers of bit ``e`` in the row above, the selector's fourteen registers of bit ``e``
(eight held covers, three pass covers, two context covers and the uncovered bit) in the two rows of the bit's
height in the spine, and the tie cell of every unused SRAM input at the free site nearest its pin. They are
fixed while the placer runs and released after it, and the rest of the design is placed around them.

The supply pins of a column run across it on Metal4, one VDD and one VSS pin in each bit slice. Metal5
straps of 1.6 um lie on them, centred, two pairs in each half of a column (the two halves' pins sit on
different lattices). A strapped slice keeps about 16 of its 26 Metal5 tracks. The TopMetal1 straps, which
alternate between the nets every 30 um, put one strap of each net over every column and pick the Metal5
straps up.

The floorplan is judged by a trial global route of the placed design before the clock tree, with the ports
and the grid in, at the derating that the detailed router needs (``make trial_grt``). It must route with no
overflow. The router's default vias are named for Metal1 to Metal4 only (``set_router_default_vias`` in
``flow/lib/kit.tcl``), since otherwise the global router takes Metal5 as a transition layer to TopMetal1 and
counts it as half blocked over every column. The trial route is necessary, not sufficient: run 12 met it
within 65 overflows and still left over 100,000 detailed routing violations in the channels, whose upright
wiring exceeds what Metal2 and Metal4 carry there (runs/floorplan.rst).

Clock tree, power and test
--------------------------

The clock enters at the ``clk`` pin at the north centre, and the tree builder builds the tree from there,
with the clock gates held where placement put them, beside their loads and their enable flops. Clock gates
sit behind ``rc_clock_gate`` for each lane, the selector, the intake buffer, the map contexts, the result
FIFO and each counter group, and cover at least 90% of the flops. Leaves have at most seven loads, so that
an ECO flop can join one. The SRAM clock pins hang on their branches about 1 ns early at the slow corner.
The delay that balances a clock gate's branch against the registers is placed below the gate, after the
driver beside it, where it stops with the gate's clock in the idle window; only gates whose enable has less
than 1 ns to spare keep it above (``flow/barreleye_rc/clock_delay.tcl``). Core skew over the flops is at
most 0.6 ns at every corner, and the clock check reports each gate's lead over its loads and the setup
slack of its enable. Routing moves the branches apart: the clk port's own net to the root buffer at the
centre runs 1,100 um with no driver but the port, and its routed length sets the gated tree against the
register tree beside the pin.

A gate's enable comes straight from a flop, with no logic between them, so a gate that the tree clocks
early still gets its enable in time. The flop runs on an ungated leaf, or on the leaf of a gate further up
that is open whenever it changes, and never on its own gate's output. It is loaded a cycle ahead from the
next-state logic of the strobes behind the gate. A strobe that can't be known a cycle ahead, such as a
start on the request handshake, a decision or a debug access, is replaced by a wider forecast, and in a
cycle opened by the forecast alone the registers behind the gate keep their values or load values that
nothing reads. The counters step one cycle after each event, as their gates take the registered event
pulses. The map manager has a gate for each egress walker, each ingress bank and the ingress read
pipeline. The enable flops of the lanes, the SRAM port registers and the map manager have no reset,
because initialization needs them high as the core leaves reset. They load a one on every edge while the
core is held in reset.

The gates below keep a same-cycle enable, because they follow a port in the cycle of its handshake. They sit
beside their ports, and their enables are timed against the port budget after the clock tree is built.
``scripts/check_gate_enables.py`` checks every other gate on the synthesized netlist.

.. list-table::
   :header-rows: 1

   * - Gate
     - Same-cycle load
   * - ``u_intake.u_beat_gate``
     - A destination beat, in its handshake cycle
   * - ``u_intake.g_slot[*].u_header_gate``
     - A header, in its handshake cycle
   * - ``u_intake.g_slot[*].u_progress_gate``
     - A header's first values for the running checks, in its handshake cycle
   * - ``u_apb_bridge.hold_gate``
     - The APB command, in its setup phase
   * - ``u_apb_bridge.response_gate``
     - The answer to a setup phase that the core can't take

The grid is Metal1 rails, Metal5 horizontal straps and TopMetal1 vertical straps, which alternate
between VDD and VSS every 30 um. Over the columns the Metal5 straps lie on the columns' Metal4 supply pins
(see Floorplan), and over the map macros they cross their upright Metal4 pins every 16 um. The block's
supply pins are the TopMetal1 straps, signals stay on
Metal2 to Metal5, and nothing is drawn on TopMetal2. Static IR drop is at most 3% per rail at the
workload's power.

Idle means no request, frames still arriving and no APB traffic. The idle standard-cell power must be at
most 15% of the sustained-add power, measured on the final netlist from the two windows of the workload
run.

Scan uses ``sg13g2_sdfrbp`` flops in eight chains stitched by placement, seven in ``clk`` and one in
``pclk``. No chain ends on a synchronizer's first stage. ``test_mode`` opens the clock gates and bypasses
the reset synchronizers, and the SRAM enables are held low during shift.

Protection-reserve ECO
----------------------

After netlist freeze the protection-reserve ECO adds a 7-bit threshold register (reset 127, no reserve) at
address 0x040 and uses request header bit 61 as a protection flag. Middles above the threshold are then
ineligible for unflagged adds. The base design prepares for it:

- the result header echoes request bits [61:57], so the flag already has a flop;
- the eligibility gate of each lane is its own small module, ``rc_eligibility``;
- placement room is kept beside the lanes, the engine and the register block;
- clock leaves have at most seven loads, and an ungated leaf near the engine takes the threshold
  register, since a register behind a lane's gate would lose writes made while idle;
- the scan chain order is written out;
- header bit 61 and address 0x040 stay free.

The ECO is an RTL patch in ``eco/``, a script on the routed database, an equivalence proof against the
patched RTL and its own sign-off configuration with the same limits.

Protection-reserve revision
---------------------------

The protection-reserve revision is the base design with the patch ``eco/protection_reserve.patch``. What
it shows at the ports and registers is specified in :doc:`interface`. The patch changes four modules and
the bench's run list, and the reference model and the case generator carry the reserve behind a switch.

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``rc_eligibility``
     - Takes the lane index as a parameter and the threshold and the protection flag as inputs. Slot ``s``
       of lane ``l`` is middle ``m = LANES * s + l`` (``8 s + l`` at 8 lanes), and the free-input bit is
       passed only if the flag is set or ``m <= THRESHOLD``
   * - ``rc_lane``
     - Passes the threshold, the flag and its lane index to ``rc_eligibility``
   * - ``rc_registers``
     - ``THRESHOLD`` at 0x040 in 7 flops on the ungated ``clk`` with reset 127, and one flop that holds a
       write made while a request runs
   * - ``barreleye_rc``
     - Brings the threshold to the lanes and the flag from the intake. Passes ``engine_free`` to the
       register block
   * - ``design.json``
     - The bench runs ``eco_reserve`` in place of ``apb``

The flag needs no new flop. The intake already holds request header bits [61:57] of each stored request for
the result header, and the engine's ``started_slot`` selects the running request's copy, so bit 61 of it
is the flag. It is stable from cycle 1 of the add to its end. The threshold changes only in a cycle in
which the engine is idle (``engine_free``), so both inputs of the comparison are static for a whole add
and each add sees one value in all three passes. The comparison sits in front of the lane's existing
eligibility register, beside the free-input select, on the same cycle of the count pipeline.

A write that reaches the register block while a request runs sets the hold flop and is taken in the first
cycle in which the engine is idle. The held write keeps its acknowledge high until then, so the bridge
raises no new request and the next APB access waits. The command register loads in every cycle in which
the bridge's request is seen, so a new request would overwrite the write's data. With none raised, the
register still holds that data when the write is taken. No second copy of the threshold is needed, and
the read-back after a write returns the written value.

Synthesis of the changed modules alone with the flow's mapping gives 8 flops and about 125 to 140 cells
for the comparators of the eight lanes (about 16 a lane), a register block of unchanged size within the
mapping's noise, and one multiplexer for the flag. That is about 150 cells, within the 250 that the ECO
may add or move. These figures are estimates from the modules alone, and the ECO on the routed database
gives the real count.

Nonblocking bound of the reserve
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three-pass cover needs only two counts. An add's source shares its ingress switch with at most 15 other
inputs, each in at most one connection of at most three middles, so at most 45 of the links from that
switch are taken. Each egress switch of the add has at most 15 other outputs in use, and a link carries one
connection, so at most 15 middles have their link to it taken. Let ``N`` be the number of middles that the
add may use and whose link from its ingress switch is free. In a pass with ``u`` uncovered switches, the
``N`` middles together reach at least ``(N - 15) u`` uncovered (middle, switch) pairs, so the best one
covers at least ``(N - 15) u / N`` switches and at most ``floor(15 u / N)`` stay uncovered. Three passes
succeed whenever this chain falls from 64 to 0.

.. list-table::
   :header-rows: 1

   * - Usable middles ``N``
     - Uncovered after passes 1, 2, 3
     - Result
   * - 83
     - 11, 1, 0
     - Routed
   * - 61
     - 15, 3, 0
     - Routed
   * - 60
     - 16, 4, 1
     - Not shown, and likewise for every smaller ``N``

A flagged add may use all 128 middles, so ``N >= 128 - 45 = 83`` at every threshold, as in the base
design. The counts of 45 and 15 include every connection, flagged or not, so the threshold and the mix of
connections never weaken this. An unflagged add may use middles 0 to ``T``, so ``N >= T + 1 - 45``, and
the chain reaches 0 for every ``N >= 61`` and for no smaller ``N``. Unflagged adds are therefore strictly
nonblocking for ``T >= 105``, which is the smallest threshold that the specification guarantees.

Below 105 the argument gives no guarantee, and the honest statement has three parts. An add to a single
egress switch needs only one usable middle with a free link to it, so it is routed for ``N >= 16``, which is
``T >= 60``. For ``T <= 59`` the 45 taken ingress links and the 15 taken links to one egress switch can
cover every middle from 0 to ``T``, so a state exists in which an unflagged add to that switch is refused.
Whether the greedy routes of earlier adds can reach such a state is not shown. Between 60 and 104 no
refusal of an unflagged multicast add has been constructed, and none is ruled out. The bench checks the
eligibility on both sides of 104 and 105 and a refused add at low thresholds, not a worst-case map.

Verification of the revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model (``model/rc_model.py``, ``Model(reserve=True)``) adds the threshold register and leaves
middles above the threshold out of the cover of an unflagged add. ``model/gen_cases.py --eco`` writes the
run ``eco_reserve`` into ``tests/cases``. Without the switch the generator writes every base case byte for
byte as before. With the reserve at its reset value the model changes only two expected reads of 0x040 in
the base ``apb`` run, so the revision's bench runs the other eleven base runs unchanged and runs
``eco_reserve`` in place of ``apb``. That run holds:

- the ``apb`` run regenerated against the revision's model, with ``THRESHOLD`` at 127;
- the reset value, a write made while idle and read back after 3,000 idle cycles (R4), the reserved bits,
  an APB reset that keeps the value and core resets that restore 127;
- unflagged and flagged adds around thresholds of 0, 7, 8, 40, 63, 104, 105, 126 and 127, with all lower
  links of the source's ingress switch taken, so that unflagged adds get the last two eligible middles, are
  then refused and counted with ``irq``, and flagged adds go on above the threshold;
- an unflagged multicast add refused in its second pass at threshold 0, and the flagged one routed;
- a threshold write during an add whose second pass needs a middle that the new value excludes, with the
  next add queued behind it, which must see the new value, and a write while an add waits on the halt;
- a full map of 1,024 unicast adds at threshold 15, where 69 unflagged adds are refused and then routed
  with the flag.

``eco/run_bench.sh`` applies the patch to a copy, builds the bench with Verilator and runs every run, and
``eco/run_mutants.sh`` runs ``eco_reserve`` against mutants of the changed lines. ``eco/README.rst`` says
how to apply and rewrite the patch, and what these scripts found.
