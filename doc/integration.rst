Integration notes
=================

barreleye-rc is one flat hard block, ``barreleye_rc``, with one instance per chip. This page tells you what
the chip needs to place, connect, clock and time it. The ports and their protocols are in
:doc:`interface`.

Outline and pins
----------------

The block is a portrait rectangle of about 1,443 x 2,158 um (die), with the core 10 um inside it. Pins
are on three sides. The request port (``req_``) is on the west edge at mid-height, the result port and the
frame handshake (``res_``, ``frame_``) on the east edge at mid-height, and everything else on the north
edge: the APB port and ``irq`` above the opening in the ingress-map band, the clocks at the north centre,
and the resets and test ports beside them. No pin is on the south edge. The flow writes the pin order to
``build/barreleye_rc/pin_order.txt`` in the floorplan stage.

Signals use Metal2 to Metal5. The supply pins are the TopMetal1 straps of the block's grid (``VDD`` and
``VSS``). Nothing is drawn on TopMetal2, which belongs to the chip, so you can run your own TopMetal2 over
the block and join the TopMetal1 straps from it.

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
in ``clk`` and 7 in ``pclk``, from ``scan_in[i]`` to ``scan_out[i]``. The flow writes the chain order to
``build/barreleye_rc/scan_chains.txt``. The SRAM enables are held low during shift, so the SRAMs are not
tested by scan, and their BIST ports are tied off inside the block.

Hand-off views
--------------

The hand-off views (GDS, LEF, Liberty, the scan-inserted netlist, SPEF and SDC) are built from the routed
database, which the flow does not reach yet. Until then the block has no views for you to use, and the
figures in the README are those of the placed design.
