Cluster placement 1 and 2: scan wires across the tiles
======================================================

Both runs are ``make cluster-place`` on the tile's abstract, outline
500 x 400 um, regions for the register block, switch and mesh port, M7 to
M9 grid with the bump map.

Run 1 (views from the tile's floorplan, four threads) ended at -75.5 ps,
TNS -253.9 ps, at the slow corner. All four failing endpoints were
``scan_in`` pins of tiles 3 and 7, reached from the west-edge ``scan_in``
ports through one port buffer and about 450 ps of unbuffered wire across the
tile row. The tile's view has no condition on its scan arcs, so these paths
are timed in ``func`` as well. The cluster's own worst path had +2.1 ps, and
10,847 of 32,156 cells (33.7%) were SLVT, over the 32% limit.

Run 2 (views from the placed tile, six threads, commit b408154) adds a
150 um wire-length limit to the repair stage, so repeaters go into the
channels and the spine before setup repair, and a power-recovery pass that
trades slack for slower thresholds:

.. code-block:: text

   [INFO RSZ-0037] Found 384 long wires.
   [INFO RSZ-0038] Inserted 1013 buffers in 392 nets.
        0* | ... | -347.690 | -33441.1 | -62064.0 | 486 | u_switch/g_output\[8\].g_mesh.u_output/credit_level\[0\]$_SDFFE
     final | ... |   10.623 | -33077.0 |      0.0 |   0 | u_switch/g_input\[3\].g_tile.u_fifo/occupancy\[4\]$_SDFFE_PP0P_
   [INFO RSZ-0141] Resized 3286 instances.
   worst slack max -50.02
   tns max -76.61

Repair met timing with 5.3 ps to spare, and legalization inside the regions
then cost 55 ps. The worst path after legalization is ``rst_n`` from the west
edge to the reset-drop flag in the mesh port at the north end of the channel
between tiles 5 and 6.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - Setup WNS / TNS (SS, placed)
     - -75.5 / -253.9 ps
     - -50.0 / -76.6 ps
   * - Hold WNS (placed)
     - +0.2 ps
     - +2.1 ps
   * - SLVT share (``tools/vt_share.tcl``)
     - 33.7%
     - 25.2%

Not done: a buffer tree for ``scan_en`` (about 7,200 flops and the tiles)
and a pipelined or registered reset to the mesh port, which would remove the
last 50 ps.
