Tile placement 2: full RTL placed within 2 ps
=============================================

Run ``make tile-place NUM_CORES=8`` at commit 9453191 (the RTL of commit
d66a129 with the scan-enable fix of run 1), from synthesis to detailed
placement, slow corner with placement parasitics.

Timing-driven global placement reported -533 ps, with the path from the
issue window through decode to the window update in ``fetch_issue`` and the
squash path into the channel unit's receive FIFO near the top. Repair started
from -88.7 ps on 823 endpoints, resized 88 cells (51 threshold swaps) and
cloned two, and left none failing. Legalization then cost about 1.4 ps:

.. code-block:: text

        0* | ... |  -88.664 |   -328.8 | -23007.5 | 823 | u_fetch_issue/vector_wait_q\[0\]\[1\]$_SDFFCE_PN0P_/D
     final | ... |    0.045 |      0.0 |      0.0 |   0 | u_fetch_issue/slot_valid_q\[3\]$_SDFF_PP0_/D
   worst slack max -1.36
   worst slack min 7.65
   tns max -2.66
   Design area 12382 um^2 59% utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
   * - Setup WNS / TNS (SS, placed)
     - -1.36 ps / -2.66 ps
   * - Hold WNS (placed, before the tree)
     - +7.65 ps
   * - Standard-cell utilization of the free area
     - 46.3% (``tools/check_floorplan.tcl``), before clock tree and hold buffers
   * - Scan chains
     - 2 chains of 3,342 flops

The remaining -1.36 ps is the receive FIFO's head register behind the
squash of a pop. It is within the 53 ps allowed at this stage, and the clock
tree has not been built yet, so no further change was made.
