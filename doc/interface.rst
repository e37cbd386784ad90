barreleye-rc interface
======================

barreleye-rc takes connection changes from the connection manager on its west port, computes a route for
each add through the Clos core of the grooming switch, and sends the fabric settings east. The core has 64
ingress edge switches of 16 inputs, 128 middle switches and 64 egress edge switches of 16 outputs. A
tributary ``d`` is numbered ``port * 16 + slot`` (10 bits), so it sits on edge switch ``d[9:4]``.

Every port except the APB port and ``irq`` is synchronous to ``clk`` (138.24 MHz). The APB port and
``irq`` are synchronous to ``pclk`` (50 MHz), which is asynchronous to ``clk``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 138.24 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional mode. 1 opens every clock gate and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - ``clk``, ``pclk``
     - Scan chains 0 to 6 in ``clk``, chain 7 in ``pclk``
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1, 1
     - ``clk``
     - Request handshake. A beat transfers in a cycle where both are high
   * - ``req_last``
     - in
     - 1
     - ``clk``
     - Marks the last beat of a request
   * - ``req_data``
     - in
     - 64
     - ``clk``
     - Request beat
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - ``clk``
     - Result handshake
   * - ``res_last``
     - out
     - 1
     - ``clk``
     - Marks the last beat of a result
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - Result beat
   * - ``frame_req``
     - in
     - 1
     - ``clk``
     - Frame boundary request from the fabric, a level
   * - ``frame_ack``
     - out
     - 1
     - ``clk``
     - Frame boundary acknowledge, a level
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - Byte address, bits [1:0] ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32, 32
     - ``pclk``
     - APB data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1, 1
     - ``pclk``
     - APB transfer end and error
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - Interrupt, a level

Both handshakes on the west and east ports follow the usual valid and ready rules. Once ``res_valid`` is
high it stays high, with ``res_data`` and ``res_last`` unchanged, until the beat transfers. The block
never waits for ``res_ready`` before it raises ``res_valid``. Your connection manager may leave
``req_valid`` low for any time between beats. A beat once offered stays, with ``req_data`` and
``req_last`` unchanged, until it transfers.

Requests
--------

A request is a header beat followed by ``ceil(n/6)`` destination beats, where ``n`` is the destination
count. ``req_last`` is high on the final beat and low on every other one.

.. list-table:: Request header beat
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [63:62]
     - opcode
     - ``01`` add, ``10`` drop. ``00`` and ``11`` are format errors
   * - [61:57]
     - flags
     - Reserved. Ignored by the route computation and echoed in the result header
   * - [56:50]
     - count
     - Destination count ``n``, 1 to 64
   * - [49:40]
     - source
     - Source tributary
   * - [39:16]
     - reserved
     - Ignored
   * - [15:0]
     - tag
     - Change tag, echoed in the result header

A destination beat holds six destination tributaries, the first in bits [9:0], the second in [19:10] and
so on to the sixth in [59:50]. Bits [63:60] are ignored. In the last destination beat the fields after
destination ``n`` are ignored. Destinations must be in strictly ascending order across the whole request.

A request is a format error, and changes nothing, when any of these holds:

- the opcode is ``00`` or ``11``;
- the count is 0 or more than 64;
- the number of beats up to and including the one with ``req_last`` is not ``1 + ceil(n/6)``;
- a destination is not greater than the one before it, so a repeated destination is a format error.

The block always takes every beat up to ``req_last``, so a format error never leaves a stray beat behind.

An add asks for a connection from the source to every destination. The block finds at most three middle
switches whose free links reach every egress switch that a destination sits on, and reserves the links. A
source can hold one connection at a time and a destination can receive one.

A drop removes the connection of its source. It must list exactly the connection's destinations, in
ascending order, with the same count.

Results
-------

Each request, whatever its outcome, gives exactly one result. A result is a header beat followed by ``k``
bitmap beats, where ``k`` is the number of middles in the header. ``res_last`` is high on the final beat.
Results leave in the order in which the requests arrived.

.. list-table:: Result header beat
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [63:60]
     - status
     - See the status table
   * - [59:58]
     - k
     - Number of middles, 0 to 3
   * - [57:53]
     - flags
     - Request header bits [61:57]
   * - [52:50]
     - zero
     -
   * - [49:40]
     - source
     - Source tributary of the request
   * - [39:37]
     - zero
     -
   * - [36:30]
     - middle 2
     - Third middle, zero when ``k`` < 3
   * - [29:23]
     - middle 1
     - Second middle, zero when ``k`` < 2
   * - [22:16]
     - middle 0
     - First middle, zero when ``k`` = 0
   * - [15:0]
     - tag
     - Change tag of the request

Bitmap beat ``i`` is the 64-bit set of egress switches that middle ``i`` feeds for this connection: bit
``e`` is set when middle ``i`` carries the connection to egress switch ``e``. The bitmaps of one result are
disjoint and their union is the set of egress switches of the destinations. Your fabric settings block
pairs a result with its destination list by the tag.

.. list-table:: Result status
   :header-rows: 1

   * - Code
     - Name
     - k
     - Meaning
   * - 0
     - ``ADD_DONE``
     - 1 to 3
     - The add is routed. Middles and bitmaps in pass order
   * - 1
     - ``DROP_DONE``
     - 1 to 3
     - The drop is done. The middles and bitmaps that the connection used, as the add reported them
   * - 2
     - ``ADD_REFUSED``
     - 0
     - No cover in three passes. Counted, and can raise ``irq``. Never seen for a legal request sequence
   * - 3
     - ``FORMAT_ERROR``
     - 0
     - See the format rules above
   * - 4
     - ``SOURCE_BUSY``
     - 0
     - Add whose source already holds a connection
   * - 5
     - ``DESTINATION_BUSY``
     - 0
     - Add with a destination that already receives a connection
   * - 6
     - ``NOT_CONNECTED``
     - 0
     - Drop whose source holds no connection
   * - 7
     - ``DROP_MISMATCH``
     - 0
     - Drop whose destinations are not exactly those of the connection
   * - 8
     - ``PARITY_ERROR``
     - 0
     - A map entry that the request read has bad parity. Counted, and can raise ``irq``

When several of these apply, the first in this order is reported: ``FORMAT_ERROR``, ``PARITY_ERROR``,
``SOURCE_BUSY`` or ``NOT_CONNECTED``, ``DESTINATION_BUSY`` or ``DROP_MISMATCH``, ``ADD_REFUSED``. Every
status other than ``ADD_DONE`` and ``DROP_DONE`` leaves the maps and the availability unchanged.

Route computation
-----------------

The availability holds, for each middle ``m`` and egress switch ``e``, whether link ``m`` to ``e`` is
free, and for each ingress switch ``i`` and middle ``m``, whether link ``i`` to ``m`` is free. After reset
every link is free.

An add builds the uncovered set ``U``, the 64-bit set of egress switches of its destinations, and runs
three greedy passes. In each pass, for every middle ``m`` whose link from the source's ingress switch
``source[9:4]`` is free, the count is the number of egress switches in ``U`` whose link from ``m`` is
free. A middle whose ingress link is taken counts zero. The pass picks the middle with the highest count,
the lowest index on a tie. When ``U`` is not empty and the best count is zero, the add is refused.
Otherwise the picked middle covers ``C = free(m) & U``, and ``U`` loses those bits. A pass that starts with
``U`` empty picks nothing. If ``U`` is not empty after the third pass, the add is refused. All passes of
one add read the availability as it was before the add.

A done add reserves, for each picked middle ``m``, the link from ``source[9:4]`` to ``m`` and the links
from ``m`` to every egress switch in its ``C``. A done drop frees exactly those links. Two destinations on
one egress switch share one link.

With 128 middles, 16 inputs an edge switch and at most three middles a connection, every legal sequence
of adds and drops is routed, so ``ADDS_REFUSED`` stays at zero.

Because the lowest index wins a tie, connections pack onto the low middles, and a middle that is still
free covers a whole request. Adds of two or three middles therefore appear only in a crowded map, where
most middles that the source can reach are blocked toward some of its egress switches.

Throughput and timing
---------------------

Cycle 0 of a request is the cycle in which its last beat transfers, or a later cycle if the request
waits. An add, once started, runs a fixed schedule: its availability writes end at most 65 cycles after it
starts, and the next add starts 66 cycles after it, provided these start conditions hold:

- the previous request's last availability write is done;
- in each egress-map bank, the previous request's map writes plus this add's map reads number at most 64,
  and this add's map reads at most 62. Else the start waits by the larger excess after the cycle in which
  it could otherwise start, and an add whose last beat transfers later starts in the later of its cycle 0
  and that cycle. ``STALL_CYCLES`` counts each cycle after the add's last beat in which only this condition
  holds its start. The previous request may be an add or a drop;
- the result FIFO has room for this request's largest result: the beats waiting in the FIFO plus four
  for a request that has started and not yet given its result number at most four;
- no frame realignment is pending, and ``CONTROL.halt`` is clear.

The result FIFO holds eight beats, and the intake holds two complete requests. A request starts only
when its result is sure of a place, so the fabric may hold ``res_ready`` low for any time without losing a
result. The block then stops taking requests once its intake buffer is full. How many requests it takes
while ``res_ready`` stays low depends on the lengths of their results.

A destination ``d`` lives in egress-map bank ``d[1:0] ^ d[5:4]``. One slot on every port spreads evenly
over the four banks, so only a contrived destination list reaches the egress-map bounds. A source lives in
ingress-map bank ``source[1:0] ^ source[5:4]``.

A drop reads the source's ingress entry and the egress entry of every destination, checks them all, and
then writes. Its length follows from the largest number of destinations in one egress-map bank. Requests
are processed in order, and in every map bank the accesses of one request come before those of the next,
so a request always sees every earlier request's effect.

With ``res_ready`` high and back-to-back legal adds waiting, the sustained rate is one add every 66
cycles, and at least 256 adds start between two frame boundaries.

The result of an add leaves on a fixed schedule when the result FIFO is empty and ``res_ready`` is high:
the header in cycle 62 and the bitmaps in cycles 63 to 65. A request whose header is a format error (bad
opcode or count) gives its result in cycle 2 and the next request can start in cycle 6. Any other format
error of an add is reported in cycle 62, and nothing is written. Every drop with a well-formed header
decides from idle in cycle ``D = 5 + b``, whatever its status, where ``b`` is the largest number of the
destinations that it sent in one egress-map bank. It gives its header in cycle ``D + 2``, and the next
request can start in cycle ``D + 6``. A request of one beat, with ``req_last`` on its header, is decoded
in the cycle after its header transfers, so from idle each of its cycles is one later (3 for a bad header,
63 for an add cut short at its header). One that waits behind another request keeps the usual cycles from
its start.

An add that puts 59 or more destinations into one egress-map bank can also delay the request two places
behind it by a few cycles, because the intake holds only two requests. Legal traffic within the egress-map
bounds is unaffected.

Frame boundary
--------------

The fabric raises ``frame_req`` at its frame boundary, every 17,280 cycles. The block finishes the request
in progress and starts no new one. It then copies the next page of the availability into the live page,
unless nothing changed since the previous copy, waits until every earlier result has left the east port,
and raises ``frame_ack``. It starts requests again in the first cycle in which ``frame_ack`` is high. A
request that can start in the cycle in which ``frame_req`` rises may start before the boundary, so the
order of that request and the boundary is free. From an idle engine and an empty result port,
``frame_ack`` rises 69 cycles after ``frame_req`` when the page is copied and 3 cycles after it when the
copy is skipped. The copy also runs while the engine is halted, and ``STATUS.halted`` is low during it. A
debug write to either availability page counts as a change, so the next boundary copies.

You lower ``frame_req`` after you see ``frame_ack``, and the block lowers ``frame_ack`` two cycles after
``frame_req`` falls. Raise ``frame_req`` again only after ``frame_ack`` is low. ``res_ready`` may still
fall while ``frame_req`` is high, and ``frame_ack`` then waits for the results. A ``frame_req`` that is
still high when initialization ends is answered as a new boundary. ``FRAMES`` counts each ``frame_ack``
rise.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two adds from one source
     - The first that arrives is done. The second is ``SOURCE_BUSY`` until a drop of the first is done
   * - Two adds to one destination
     - The first is done. The second is ``DESTINATION_BUSY``
   * - A drop right behind its add, while the add's map writes are still queued
     - The drop sees the add's writes and is done
   * - An add that reuses links that a drop just freed
     - The add sees them free
   * - A request at a frame boundary
     - A request that has started finishes before the copy and its result leaves before ``frame_ack``.
       One that has not started waits until ``frame_ack`` rises
   * - A debug read of a word that a request is writing
     - The order is free. The read returns the word either before or after the write, never a mixture
   * - A debug write
     - Refused with ``apb_pslverr`` unless the engine is halted (``STATUS.halted``)
   * - A refused or rejected add
     - Writes nothing and gives its result in order. Later requests are unaffected
   * - A write of 1 to an ``IRQ_STATUS`` bit in the cycle of the event that sets it
     - The order is free. The bit ends set or clear, and ``irq`` follows it

Registers
---------

The registers are 32 bits wide, in the ``clk`` domain, reached from APB through a bridge. At the rated
clocks an access ends at most 10 ``pclk`` cycles after its setup phase begins, counting the setup phase
and the wait for the previous access's handshake to return. A lone access takes 6 or 7 cycles. The bound
allows each synchronizer of the bridge one more cycle for a sample taken as its input changes. A write to
``DEBUG_COMMAND`` takes longer (see Debug window), as does the next access after a held ``THRESHOLD``
write in the protection-reserve revision (see Threshold writes). Unmapped addresses read zero and end with
``apb_pslverr``, and writes to them change nothing. A write to a read-only register changes nothing and
ends without ``apb_pslverr``. Address 0x040 is reserved, reads zero and ends without error.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x42520100
     - Block identifier
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - [0] halt. The engine finishes the request in progress and starts no new one
   * - 0x008
     - ``STATUS``
     - RO
     -
     - [0] init done, [1] halted (halt set and engine idle), [2] busy (a request in progress)
   * - 0x00C
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] an add was refused, [1] a parity error was seen. Write 1 to clear
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [0] refused add, [1] parity error. ``irq`` is high while any enabled status bit is set
   * - 0x020
     - ``ADDS_DONE``
     - RO
     - 0
     - ``ADD_DONE`` results
   * - 0x024
     - ``ADDS_REFUSED``
     - RO
     - 0
     - ``ADD_REFUSED`` results
   * - 0x028
     - ``ADDS_REJECTED``
     - RO
     - 0
     - Results of requests with an opcode other than ``10`` and a status other than ``ADD_DONE`` and
       ``ADD_REFUSED``
   * - 0x02C
     - ``DROPS_DONE``
     - RO
     - 0
     - ``DROP_DONE`` results
   * - 0x030
     - ``DROPS_REJECTED``
     - RO
     - 0
     - Results of drops with a status other than ``DROP_DONE``
   * - 0x034
     - ``FRAMES``
     - RO
     - 0
     - Frame handshakes
   * - 0x038
     - ``PARITY_ERRORS``
     - RO
     - 0
     - ``PARITY_ERROR`` results
   * - 0x03C
     - ``STALL_CYCLES``
     - RO
     - 0
     - Cycles in which an add start waited on the egress-map bound
   * - 0x040
     - reserved
     -
     - 0
     - Reads zero
   * - 0x080
     - ``DEBUG_ADDRESS``
     - RW
     - 0
     - [17:16] memory (0 availability, 1 ingress map, 2 egress map), [10:8] bank, [7:0] word
   * - 0x084
     - ``DEBUG_COMMAND``
     - WO
     -
     - Write [0] = 1 to read the word into ``DEBUG_DATA``, [1] = 1 to write ``DEBUG_DATA`` to the word.
       Reads zero
   * - 0x088
     - ``DEBUG_DATA_LOW``
     - RW
     - 0
     - Word bits [31:0]
   * - 0x08C
     - ``DEBUG_DATA_HIGH``
     - RW
     - 0
     - Word bits [63:32]

Counters are 32 bits, wrap, and clear only on a core reset. Reserved bits read zero and ignore writes.
``STATUS.busy`` stays set until a request's map writes are done, which can be after its result has left.
An add's last map write is in cycle ``59 + w``, where ``w`` is the largest number of its destinations in
one egress-map bank, and a done drop's is in cycle ``D + b - 1``.

Debug window
~~~~~~~~~~~~

A write to ``DEBUG_COMMAND`` starts one SRAM access and its APB transfer ends when the access is done. A
read uses only SRAM cycles that the engine leaves free, so it never moves a request's schedule. An
availability access is issued at most 17 ``clk`` cycles after the cycle in which an idle engine would
issue it, and its data returns 3 cycles after issue. A map access waits for an idle cycle in its bank, at
most 128 ``clk`` cycles after that same cycle, which is one request's map writes and the next request's
map reads. At the rated clocks a ``DEBUG_COMMAND`` transfer therefore ends at most 18 ``pclk`` cycles
after its setup phase begins for the availability and 58 for a map, counted as for the other registers. A
debug write to a map makes a waiting add or drop read its entries again. A write is accepted only while
``STATUS.halted`` is set, else the transfer ends with ``apb_pslverr`` and nothing is written. A memory
code of 3, a bank above 7 for the availability or above 3 for a map, or a word above 63 for the
availability make the ``DEBUG_COMMAND`` write end with ``apb_pslverr``. Writing such a value to
``DEBUG_ADDRESS`` itself is not an error. A read fills both data registers, with zeros above the word's
width. A write to ``DEBUG_COMMAND`` with both bits set ends with ``apb_pslverr`` and does nothing, and one
with neither bit set ends without error and does nothing. A debug read that the core has not yet done when
an APB reset falls is dropped and does not load the data registers. One that the core has already done
loads them. A debug write that has reached the core is done even if an APB reset follows.

.. list-table:: SRAM words
   :header-rows: 1

   * - Memory
     - Word address
     - Bits
   * - Availability bank ``b``, free-egress word of middle ``m = 8 * slot + b``
     - ``{page, 0, slot}``
     - bit ``e`` set while link ``m`` to egress switch ``e`` is free
   * - Availability bank ``b``, free-input word ``w``
     - ``{page, 1, w}``
     - bit ``16 q + s`` set while the link from ingress switch ``4 w + q`` to middle ``8 s + b`` is free
   * - Ingress map, source ``s`` in bank ``s[1:0] ^ s[5:4]``
     - ``s[9:2]``
     - [31] valid, [30:29] k, [28:22] middle 0, [21:15] middle 1, [14:8] middle 2, [7] zero,
       [6:0] destination count. Middles beyond ``k`` are zero
   * - Egress map, destination ``d`` in bank ``d[1:0] ^ d[5:4]``
     - ``d[9:2]``
     - [15] valid, [14:8] middle, [7:2] source edge switch, [1] zero, [0] parity, so that bits [15:0]
       hold an even number of ones

``page`` is 0 for the next page, which holds every change accepted so far, and 1 for the live page, which
holds what the fabric has in force since the last frame boundary. After reset every availability bit is
set and every map word is zero. A done drop writes zero to the ingress entry and to every egress entry that it
removes.

A drop checks each destination's egress entry for valid, parity, the source's edge switch and a middle of
the connection, and the destination count against the ingress entry. Because a link from one ingress
switch to one middle carries one connection, these checks together identify the connection.

Interrupt
~~~~~~~~~

``irq`` is ``IRQ_STATUS & IRQ_ENABLE`` reduced by OR, computed in ``clk`` and synchronized into ``pclk``. It
follows a change of the status or enable two to three ``pclk`` cycles later.

Resets and initialization
-------------------------

Both resets are asserted asynchronously and released through a two-stage synchronizer in their own clock.
Each must be held low for at least 80 ns, four cycles of ``pclk``, the slower clock. That covers the
two-stage synchronizers on the other side and one phase of the APB bridge handshake in either direction.

.. list-table::
   :header-rows: 1

   * - Event
     - What happens
   * - ``rst_n`` low
     - Every core register clears. ``req_ready``, ``res_valid`` and ``frame_ack`` are low. Requests,
       results and connections in the maps are lost. An APB access in progress that the core has not yet
       acknowledged ends with ``apb_pslverr``, one already acknowledged ends normally, and every later
       APB access ends with ``apb_pslverr`` until initialization is done. A request cut by the reset is
       lost whole, and the first beat taken after initialization is a header, so you send the request
       again from its header
   * - ``rst_n`` released
     - The block writes every SRAM word in 256 cycles (availability all free, maps invalid), then sets
       ``STATUS.init_done`` and raises ``req_ready``, 259 cycles after the first ``clk`` edge that sees
       ``rst_n`` high. With ``test_mode`` high the reset synchronizer is bypassed and this takes 257 cycles
   * - ``presetn`` low
     - The APB side clears. ``apb_pready``, ``apb_pslverr``, ``apb_prdata`` and ``irq`` are low. An access
       in progress is abandoned, and the core drops it without acknowledging if it has not yet done it. The
       core, its registers and its maps are unchanged
   * - ``presetn`` released
     - The APB side waits until its synchronizers have refilled from the core side and takes no access
       before then. A late acknowledge of an abandoned access never completes a new one. ``irq`` returns
       on the fourth rising ``pclk`` edge after the release if an enabled status bit is still set. The
       first access after the release can wait until the core has finished or dropped a debug access that
       the reset abandoned, at most as long as a debug access

No port accepts a transfer while the logic behind it is in reset or initializing. The held address and
data of the APB bridge have no functional reset and are not loaded while their side is in reset, so a
reset of one side never changes a value that the other side is still reading.

An access in the first cycle after a reset ends waits (``apb_pready`` low) until the bridge is ready, or
ends with ``apb_pslverr`` while the core initializes.

Protection-reserve revision
---------------------------

The protection-reserve revision holds the upper middles of the core for protection traffic. It is
delivered beside the base revision, which ships without it. It adds the ``THRESHOLD`` register and uses
request header bit 61 as the protection flag. Everything else in this document holds for both revisions.

.. list-table:: Changes to the request header and the registers
   :header-rows: 1

   * - Item
     - Base revision
     - Protection-reserve revision
   * - Request header bit 61
     - Reserved, ignored
     - Protection flag. 1 marks a protection add. A drop ignores it
   * - Request header bits [60:57]
     - Reserved, ignored
     - Reserved, ignored
   * - Result header bits [57:53]
     - Request header bits [61:57]
     - Request header bits [61:57], so bit 57 echoes the flag
   * - Address 0x040
     - Reserved, reads zero
     - ``THRESHOLD``, see below

.. list-table:: Threshold register
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x040
     - ``THRESHOLD``
     - RW
     - 127
     - [6:0] highest middle that an unflagged add may use. Bits [31:7] read zero and ignore writes

Eligible middles
~~~~~~~~~~~~~~~~

Middle ``m`` is eligible for an unflagged add only if ``m <= THRESHOLD``. A flagged add may use every
middle. The route computation is otherwise the one described above: a middle that is not eligible counts
zero in every pass, like a middle whose link from the source's ingress switch is taken, and ties still go
to the lowest middle. At 127, the reset value, every middle is eligible for every add and the revision
routes exactly as the base revision does.

The reserve keeps unflagged adds out of the middles above the threshold. It does not steer flagged adds
into them, so a flagged add takes a reserved middle only when no lower middle covers as many of its egress
switches. A change of the threshold moves no connection. A connection that an unflagged add set up on a
middle above a later, lower threshold stays until you drop it, and drops work as before.

.. list-table:: What the reserve guarantees
   :header-rows: 1

   * - Add
     - Threshold
     - Guarantee for a legal request sequence
   * - Flagged
     - Any
     - Always routed. ``ADD_REFUSED`` is never seen
   * - Unflagged
     - 105 to 127
     - Always routed. ``ADD_REFUSED`` is never seen
   * - Unflagged, one egress switch
     - 60 to 104
     - Always routed
   * - Unflagged, more than one egress switch
     - 60 to 104
     - None. It may be refused
   * - Unflagged
     - 0 to 59
     - None. It may be refused

The specification derives these bounds from the three-pass cover. A guarantee holds whatever mix of
flagged and unflagged connections the map holds and however the threshold changed before.

A refused add is reported as in the base revision. Its result has status ``ADD_REFUSED``, ``k`` = 0 and
the request's flags, ``ADDS_REFUSED`` counts it, ``IRQ_STATUS[0]`` is set and ``irq`` rises if
``IRQ_ENABLE[0]`` is set. Nothing is written, and later requests are unaffected. You can send the add
again with the flag set, and it is then routed. With the threshold at 105 or above ``ADDS_REFUSED`` stays
at zero for any legal request sequence, as in the base revision.

Threshold writes
~~~~~~~~~~~~~~~~

Each add uses one threshold value for all three of its passes. The register is loaded only in a cycle in
which no request is in progress. A request is in progress from its cycle 1 to its last result step, which
is cycle 65 for an add, so the earliest next start is cycle 66. An add uses the value that the register
holds at the end of its cycle 0, which includes a write taken in that cycle.

A write whose transfer reaches the core while no request is in progress takes effect at once, so the next
add uses it. A write that reaches the core while a request is in progress is acknowledged and held, and it
takes effect in the first cycle after that request, which is the start cycle of the next request if one is
waiting. The request in progress keeps the old value to its end. While the write is held, the next APB
access to the core registers waits with it, so a read of ``THRESHOLD`` that follows a write always returns
the written value. The wait ends with the request in progress, at most 66 cycles for an add, and for a
drop as its map accesses take.

.. list-table:: Where a threshold write meets a request
   :header-rows: 1

   * - Case
     - Outcome
   * - Write while the engine is idle or halted
     - The next add uses the new value
   * - Write during an add, with the next add waiting behind it
     - The running add uses the old value, the waiting add the new one
   * - Write whose transfer ends in the cycles around an add's start
     - The order is free. The add uses either the old or the new value, the same one in every pass
   * - Two writes in a row
     - They take effect in order. Each add uses the last value that took effect by its cycle 0

Resets
~~~~~~

A core reset sets ``THRESHOLD`` to 127 and drops a held write. An APB reset leaves the register as it is,
and an APB transfer to it that an APB reset abandons follows the rules for every core register: the write
is done if the core has already taken it. After a core reset you write the threshold again once
``STATUS.init_done`` is set.
