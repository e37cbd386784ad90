Integration notes
=================

barreleye-rc is one flat hard block, ``barreleye_rc``, with one instance per chip. This page tells you what
the chip needs to place, connect, clock and time it. The ports and their protocols are in
:doc:`interface`.

Outline and pins
----------------

The block is a portrait rectangle of 1,448.64 x 2,165.94 um (die), with the core 10 um inside it. Pins are
on three sides. The request port (``req_``) is on the west edge and the result port and the frame
handshake (``res_``, ``frame_``) on the east edge, both centred on the south band about 415 um above the
south edge of the die (304 to 526 um on the west, 301 to 529 um on the east), and everything else on the
north edge: the APB port and ``irq`` above the opening in the ingress-map band, the clocks at the north
centre, and the resets and test ports beside them. No pin is on the south edge. The flow writes the pin
order to ``build/barreleye_rc/pin_order.txt`` in the floorplan stage.

Signals use Metal2 to Metal5. The pins are on Metal2 on the north edge and on Metal3 on the west and east
edges.

Supply
------

The block's supply pins are the vertical TopMetal1 straps of its grid. Nothing is drawn on TopMetal2,
which belongs to the chip, so you run your own TopMetal2 straps over the block and drop onto the TopMetal1
straps with TopVia2 wherever they cross.

.. list-table::
   :header-rows: 1

   * - Pin
     - Layer
     - Shapes
     - Feeds
   * - ``VDD``
     - TopMetal1
     - Straps 2.2 um wide, 60 um apart, from the south to the north edge of the core
     - Standard cells and the SRAMs' ``VDD!`` and ``VDDARRAY!``
   * - ``VSS``
     - TopMetal1
     - As ``VDD``, offset by 30 um, so that the nets alternate every 30 um
     - Standard cells and the SRAMs' ``VSS!``

Inside the block the straps feed Metal5 straps and the Metal1 rails below them. The abstract blocks
Metal1 to TopMetal1 over the whole block, so your router uses only TopMetal2 there. Join every strap of
both nets, since the block's own drop is measured with each strap fed.

The static IR drop limit is 3% of the supply on each rail. In a hierarchy the drops of the levels add, so
this 3% is the block's share: it covers the drop from the block's TopMetal1 pins down to its cells, with
every pin held at the supply. The drop in your grid from the pads to those pins comes on top of it, and
your budget for the chip's grid is whatever your total leaves after the block's 3%. The sign-off of run
17 measured 0.123% (1.48 mV) at the workload's power of 55.87 mW, fed at the TopMetal1 pin shapes of each
net.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Source
     - Requirement
   * - ``clk``
     - Chip PLL, 19.44 MHz x 64/9
     - 138.24 MHz. 25 MHz in scan shift
   * - ``pclk``
     - APB clock of the chip, asynchronous to ``clk``
     - 50 MHz. 25 MHz in scan shift
   * - ``rst_n``
     - Chip reset for the core
     - Low for at least 80 ns. Asserted asynchronously, released inside the block
   * - ``presetn``
     - APB reset
     - Low for at least 80 ns. Asserted asynchronously, released inside the block

Either reset may be applied alone. After ``rst_n`` the block initializes its SRAMs and raises ``req_ready``
259 ``clk`` cycles later.

The block has its own clock tree from each clock pin. Its port budgets count from the mean arrival of the
clock at its port registers, so to meet them your tree must bring the block's ``clk`` and ``pclk`` pins
early by the block's insertion delay. The timing models give that delay as the minimum and maximum clock tree path of
each clock pin, at each corner.

Timing at the boundary
----------------------

Port delays count from the mean clock arrival at the block's port registers, so your budgets do not depend
on the block's insertion delay. Each side has its own budget for inputs and outputs: 3.3 ns for the
request port, 3.9 ns for the result port and frame handshake, and 8 ns for APB and ``irq`` in ``pclk``. In
scan shift every port has 25% of the 40 ns period. The block expects ``sg13g2_buf_4`` drivers and loads of
20 fF. The constraints are ``constraints/barreleye_rc.sdc``. Set ``SIGNOFF_MODE`` (or ``sdc_mode`` in Tcl)
to ``func`` or ``shift`` before you read it.

Test
----

``test_mode`` is 1 and ``scan_en`` selects shift in scan, and both are 0 in functional operation. Hold
``scan_in`` low in functional operation as well, since the constraints of mode ``func`` assume it.
``test_mode`` opens every clock gate and bypasses the reset synchronizers. There are eight chains, 0 to 6
in ``clk`` and 7 in ``pclk``, from ``scan_in[i]`` to ``scan_out[i]``. The flow writes the chain order, flop
by flop from the scan input, to ``build/barreleye_rc/scan_chains.txt``, and the views folder holds a copy.
The SRAM enables are held low during shift, so the SRAMs are not tested by scan, and their BIST ports are
tied off inside the block.

Placement cuts each clock's flops into chains of equal length. The lengths below are those of run 17 and
change with the netlist, so take them from the ``scan_chains.txt`` of the views that you use. The
protection-reserve revision stitches its eight new flops into chain 6.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops, run 17 base
     - Flops, run 17 revision
   * - 0 to 2, 4, 5
     - ``scan_in[i]``, ``scan_out[i]``
     - ``clk``
     - 1,181 each
     - 1,181 each
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - ``clk``
     - 1,182
     - 1,182
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``clk``
     - 1,182
     - 1,190
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - 88
     - 88

The longest chain sets the shift length, 1,182 cycles at 40 ns in run 17's base and 1,190 in its
revision. In mode ``shift`` the scan ports
have budgets of 25% of the period. In ``func`` each ``scan_out`` only follows its chain's last flop and is
bounded to 7 ns.

Hand-off views
--------------

``make views`` builds the views from the final database of the flow into ``build/barreleye_rc/views``. For
the protection-reserve revision, run ``make views VIEW_SOURCE=build/barreleye_rc_eco`` once the ECO has
written its database there. Each timing model is written in an OpenROAD session with only its corner
loaded, and a last session reads every view back and fails on any difference.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``barreleye_rc.gds``
     - The layout, with the kit's cells and the SRAMs merged in. Top cell ``barreleye_rc``
   * - ``barreleye_rc.lef``
     - Abstract (``CLASS BLOCK``): the outline, the signal pins, ``VDD`` and ``VSS`` on TopMetal1, and
       obstructions on Metal1 to TopMetal1 over the area that the block's shapes cover
   * - ``barreleye_rc_slow.lib``, ``barreleye_rc_typ.lib``, ``barreleye_rc_fast.lib``
     - Timing models in mode ``func``, one a corner
   * - ``barreleye_rc.v``
     - The scan-inserted netlist, without fill cells and without supply connections
   * - ``barreleye_rc_slow.spef``, ``barreleye_rc_typ.spef``, ``barreleye_rc_fast.spef``
     - Parasitics of the routed block at each corner: the kit's nominal extraction (typ) and copies with
       every capacitance times 1.12 (slow) and 0.88 (fast), as the flow and the sign-off time those corners
   * - ``barreleye_rc_func.sdc``, ``barreleye_rc_shift.sdc``
     - The constraints of each mode as the timer read them on the final layout, with propagated clocks and
       the port registers that the port budgets count from
   * - ``pin_order.txt``
     - Edge, order and position of every pin
   * - ``scan_chains.txt``
     - Each chain's clock, length, ports and flops in shift order

Use the abstract and the models to place and time the chip with the block as one cell. For flat timing of
the chip, read the netlist, each corner's SPEF and the SDC of each mode in place of the model.

Timing models
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Corner
     - Library
     - Cells
     - SRAMs
   * - slow
     - ``barreleye_rc_slow``
     - 1.08 V, 125 C
     - 1.08 V, 125 C
   * - typ
     - ``barreleye_rc_typ``
     - 1.20 V, 25 C
     - 1.20 V, 25 C
   * - fast
     - ``barreleye_rc_fast``
     - 1.32 V, -40 C
     - 1.32 V, -55 C, the kit's fast SRAM view

Each model holds one cell, ``barreleye_rc``. Its arcs count from the clock pins and include the block's own
clock tree. A model has clock-to-output arcs on every output, setup and hold on the inputs that reach a
register, and the minimum and maximum insertion delay on ``clk`` and ``pclk``. Output arcs are tables over
the load, and setup and hold are single values.

The models leave out the following, which you must allow for yourself:

- Scan shift. They are written with ``test_mode``, ``scan_en`` and ``scan_in`` held at 0, so those inputs
  have no arcs. Time shift flat with ``barreleye_rc_shift.sdc``.
- The input drivers. The SDC drives every input with ``sg13g2_buf_4``, but the models are written from a
  copy of it without ``set_driving_cell``, since ``write_timing_model`` would count the clock pin's driver
  into every arc. Your own drivers are timed in your netlist.
- On-chip variation. The SDC's derates of 5% on cells and nets do not reach the models: at the slow corner
  of run 7 the model came out the same with and without them. Derate the block's cell at the chip.
- Crosstalk. The timer reads the SPEF's coupling capacitance as capacitance to ground, and no model
  carries a crosstalk delay.
- RC corners beyond capacitance. The kit's extraction rules hold one nominal model. Each corner's model
  and SPEF take that extraction's capacitance times 1.12 at slow and 0.88 at fast
  (``flow/barreleye_rc/parasitics.tcl``), no nearer nominal than the sign-off's corners; wire resistance
  stays nominal at every corner.
- Paths inside the block, including the crossings between ``clk`` and ``pclk``. These are signed off at
  the block's level.
- Reset removal. ``rst_n`` and ``presetn`` have a setup arc against their own clock, from the SDC's bound of
  7 ns on asynchronous inputs, and no hold arc, since their synchronizers cover the release.

``apb_penable``, ``apb_paddr[1:0]`` and the test inputs have no arcs. The models also list ``VDD`` and
``VSS`` as inputs without arcs, as ``write_timing_model`` writes them. The abstract carries no antenna
figures, so an antenna check at the chip does not see the gates behind the block's inputs. Put an
``sg13g2_antennanp`` diode beside each of the block's inputs and beside each gate that its outputs drive,
or check the merged GDS with the kit's antenna deck.

What was measured
~~~~~~~~~~~~~~~~~

The views of run 17's base were built and read back from its final database with the recipe of
``make views`` at ``52bb36a``, whose SPEF and models are per corner, in a scratch folder; those of its
protection-reserve revision with the recipe of ``d9654c8``, which wrote one nominal SPEF. Run 17 misses
setup by 0.615 ns at slow in sign-off (README), so the models' figures show what the views hold, not a
signed-off block.

.. list-table::
   :header-rows: 1

   * - View
     - Run 17, base
     - Run 17, protection-reserve revision
   * - Abstract
     - 1,448.64 x 2,165.94 um, 240 signal pins, 48 supply shapes on TopMetal1, Metal1 to TopMetal1
       blocked, 41 kB
     - the same
   * - Netlist
     - 240 ports, 66,183 cells, 8,357 scan flops, as many as the chains list, 8.7 MB
     - 240 ports, 66,374 cells, 8,365 scan flops, as many as the chains list, 8.8 MB
   * - Each model
     - 240 signal pins, 341 arcs: 111 clock-to-output, 114 setup, 112 hold and 4 insertion delays, 182 kB
     - the same counts
   * - Clock-to-output
     - 1.38 to 4.75 ns at slow, 0.87 to 3.02 ns at typ, 0.59 to 2.02 ns at fast
     - 1.37 to 4.51 ns at slow, 0.87 to 3.02 ns at typ, 0.59 to 2.13 ns at fast (nominal SPEF)
   * - ``clk`` insertion delay on port paths, maximum
     - 3.05 ns at slow, 2.08 ns at typ, 1.48 ns at fast
     -
   * - SDC
     - 101 kB for ``func`` and 106 kB for ``shift``, each with two clocks, read back without a warning
     - 101 kB and 106 kB, read back without a warning
   * - SPEF
     - 80 MB at each corner; the first 100 nets' totals at 1.12, 1.00 and 0.88 times the typical copy's
     - one nominal SPEF, 81 MB
   * - GDS
     - 88 MB, nothing on TopMetal2
     - 88 MB, nothing on TopMetal2

The read-back session compares the abstract's signal pins and every model's pins with the netlist's ports,
name and direction, and checks that the supply pins are only on TopMetal1 and that TopMetal2 is not
blocked. It compares the netlist's scan flops with the chains, counts each model's arcs, which must agree
between corners, requires every output's clock-to-output delay to fall from slow to typ to fast, and
requires the first 100 nets of each corner's SPEF to stand to the typical copy's as the corners' factors.
It reads each SDC onto the netlist and fails on an error or a warning. Each of these was seen to fail once:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Outcome
   * - The fast model written with all three corners loaded
     - 111 clock-to-output delays do not fall, first at ``apb_pready``. ``frame_ack`` had 5.77 ns, close to
       the slow model's 5.76 ns, against 2.80 ns from a session of its own
   * - The abstract without the pin ``irq``
     - 239 signal pins for 240 ports
   * - ``barreleye_rc_func.sdc`` with a port renamed
     - 3 warnings, port not found
   * - ``barreleye_rc_shift.sdc`` missing
     - The SDC does not read
   * - The typical SPEF copied over the fast one (run 17's base, ``52bb36a``)
     - ``barreleye_rc_fast.spef is not the typical copy times 0.88``, net totals 0.12 off

Revisions
---------

Both revisions are delivered, each with its own views. The protection-reserve revision adds the
``THRESHOLD`` register at 0x040 and the protection flag in request header bit 61 (:doc:`interface`).
Its ECO keeps the ports, the pins and their order, the outline, the SRAMs, the clock tree and every cell
outside the lanes, and its sign-off configuration holds it to that. The abstract, the pin order and the
supply pins are therefore the same in both revisions. The netlist, the parasitics, the models and the
chains are not: the revision adds eight flops in ``clk`` to existing chains. Take every view of a revision
from that revision's folder.

Both revisions' views are built by ``make signoff``, the revision's from its own folder
(``make views VIEW_SOURCE=build/barreleye_rc_eco``).
