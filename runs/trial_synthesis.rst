Trial synthesis and the lane count
==================================

The first synthesis of the full RTL counts the cells that decide ``LANES``. Both counts come from the
flow's own script (``flow/barreleye_rc/synth.tcl``, slow-corner Liberty, delay-driven ABC script) on RTL
commit ``c5272b2``. The second run is the same script with ``-G LANES=4`` given to ``read_slang``. Logic
cells exclude the buffers that ABC inserts, which placement removes and rebuilds, and the tie cells.

.. list-table::
   :header-rows: 1

   * - LANES
     - Logic cells
     - Logic area (um2)
     - Flops
     - Clock gates
     - Cells with ABC buffers
     - Add interval (cycles)
   * - 8
     - 41,611
     - 679,789
     - 7,644
     - 122
     - 52,982
     - 66
   * - 4
     - 37,953
     - 609,962
     - 6,717
     - 106
     - 48,444
     - 114

Four lanes would come nearer the planned 31,000 cells, but they save only 3,658 cells (9%) and stretch an
add to 114 cycles. The throughput goals of the specification, 66 cycles an add and 256 adds a frame, hold
only at 8 lanes, so ``LANES`` stays at 8. The first RTL release is made at 8 lanes.

Both counts are 22 to 34% above the 31,000 cells of the plan. The plan assumed about 6,500 flops. The
difference lies mainly in the four egress-map walkers (about 2,600 cells each, most of it the selection
of destination addresses) and in the intake's two request buffers of up to 64 destinations. The specification's
size limit is 1.5 times the planned size in the sign-off limits, and both counts are inside it.
