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
       release, realignment, initialization and debug accesses to its banks
   * - ``rc_selector``
     - In one cycle: the cross-lane maximum, the comparison with the running best and, at the end of a
       pass, the uncovered-set update. Ties go to the lowest middle. Records each pass's middle and bitmap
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

The SRAMs block Metal1 to Metal4 and Metal5 runs horizontally, so no signal can cross a strip vertically.
The floorplan follows from that.

The core is a portrait rectangle of 3:2, sized at 46% utilization, counted as synthesized cell area
(buffers and ties left out) plus macro area over core area. With 683,220 um2 of cells at commit
``a4e25e8`` and 714,375 um2 of macros that gives 3.04 mm2, a core of 1,423.20 x 2,135.70 um (widths on
the 0.48 um site grid and heights on the 3.78 um row grid), and a die 10 um larger on each side for the
pins. The sizes below follow from the macros and the lane budget of the design review (R6, R7).

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
     - Reason
   * - Lane channel
     - 154.98
     - Two lanes of about 27,000 um2 each with their hold cells, at about half density, over 784 um
   * - Availability pair
     - 283.70
     - Two strips of 64.36 and their lane channel
   * - Centre channel
     - 160.02
     - Selector compare and engine between the two middle pairs
   * - Availability column
     - 784.48 x 1,309.94
     - Four pairs, two back-to-back gaps of 7.56 and the centre channel
   * - Corridors beside the column
     - 319.36 each
     - Bits 0 to 31 west and 32 to 63 east, the selector halves, the intake and the result FIFO
   * - Ingress band
     - 322.82 high
     - Two rows of 118.78 facing an 80.22 channel, plus the 5.04 keep-out
   * - APB opening
     - 580
     - Core width less two ingress maps and their 10.08 gap, above the required 400
   * - Egress row
     - 4 x 236.80
     - Equal openings of 119 between the maps, half openings at the edges

- The eight availability strips form one column in the middle of the core, in four pairs. In a pair the
  lower strip is mirrored (pins up) and the upper is not (pins down), so both face a lane channel of 150
  to 160 um that holds their two lanes at about 50% local density, with their hold cells and room for the
  ECO. The two middle pairs leave a channel of about 160 um for the selector's compare and the engine.
- The strip pins are bit-sliced, so bits 0 to 31 of every lane leave west and bits 32 to 63 leave east. The
  corridors beside the column carry them to the selector, whose bitmap select and uncovered register are
  split in two halves, one in each corridor at mid-height.
- The intake sits in the west corridor by the ``req_`` pins and the result FIFO in the east corridor by
  the ``res_`` and ``frame_`` pins, both at mid-height.
- The four egress maps sit in one row on the south edge, pins up, with the egress part of the map manager
  above them and wide openings between them.
- The four ingress maps sit in the north band in two rows of two facing a shared channel, to one side,
  leaving an opening of at least 400 um by the APB pins for the bridge, registers and clock entry.
- Macros keep orientation R0 or MX, on the manufacturing grid, with keep-outs written by script.
- No pin is on the south edge.

Clock tree, power and test
--------------------------

The clock enters at the north centre, runs down two spines in the corridors and enters each channel from
both ends. Clock gates sit behind ``rc_clock_gate`` for each lane, the selector, the intake buffer, the map
contexts, the result FIFO and each counter group, and cover at least 90% of the flops. Leaves have at most
seven loads, so that an ECO flop can join one. Core skew is at most 0.6 ns.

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

The grid is Metal1 rails, Metal5 horizontal straps and TopMetal1 vertical straps. The Metal5 straps also
cross the SRAMs' Metal4 supply pins. The block's supply pins are the TopMetal1 straps, signals stay on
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
