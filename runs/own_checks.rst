Own checks on bad inputs
========================

Each check that the project writes was run once on a damaged input and failed, as below. The damaged
inputs were made by hand in ``build/`` and are not kept.

Floorplan check (``scripts/check_floorplan.tcl``), on a DEF of the placed design with egress map 0 turned
to R180 and the ``irq`` pin moved to the south edge::

    check_floorplan: FAIL macro u_map_manager.g_egress\[0\].u_egress.u_macro has orientation R180
    check_floorplan: FAIL egress map u_map_manager.g_egress\[0\].u_egress.u_macro is not on the south edge with its pins up
    check_floorplan: FAIL pin irq is on the south side, not north
    check_floorplan: FAILED with 3 findings

Placement check (``scripts/check_flow_place.tcl``), with ``req_valid`` misspelt in a copy of the SDC and
``frame_ack`` left without an output delay::

    check_flow_place: FAIL constraint warning: [WARNING STA-0366] port 'req_vald' not found.
    Warning: There is 1 unconstrained endpoint.
      frame_ack
    check_flow_place: FAIL check_setup reports 2 lines

The same check also failed on the real design once, when the scan inputs of mode ``func`` were bounded by
``set_max_delay`` alone and left eight chain heads as unconstrained endpoints. The SDC now holds
``scan_in`` by case analysis in that mode.

Port trace comparison (``scripts/trace/port_trace.py``), against a copy of the release trace with one bit
of ``req_valid`` changed::

    port_trace: cycle 2466: req_valid is 1, release trace has 0
    TRACE FAIL
