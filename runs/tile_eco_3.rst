Tile ECO 3: stopped in detailed routing on a pin without access
===============================================================

``make tile-eco`` at eight threads on the routed tile of run *tile route 3*, with the settings
of run *tile ECO 1* (hold margin 10 ps, no slew or capacitance margin). The log is kept outside
the repository; its lines:

.. code-block:: text

   Timing before the ECO
   worst slack max -72.77
   worst slack min -4.55
   Max slew violations: 270
   [INFO RSZ-0038] Inserted 63 buffers in 52 nets.
   Timing after repair_timing, on estimates for the changed nets
   worst slack max -49.84
   worst slack min 10.00
   Max slew violations: 25
   [INFO RSZ-0032] Inserted 150 hold buffers.
   ECO nets rerouted: 1375
   [INFO DRT-0199]   Number of violations = 13798.
   [INFO DRT-0199]   Number of violations = 1814.
   [ERROR DRT-1231] Pin u_channel_unit/u_receive_fifo/tail_data\[60\]$_DFFE_PP_/SE does not have access point

Repair itself went as in run *tile ECO 1* (setup by sizing, threshold and pin swaps: 190 cells
resized, 129 pin swaps; 150 hold buffers; 63 slew buffers), and legalization placed every cell
(largest move 4.1 um). The detailed router then found no access point on the scan-enable pin of a
receive-FIFO flop, and the stage stopped with no database written.

A first look at the stage's saved global-route database against the detailed route: the flop
(``SDFHx1``, R0 at 55.782, 13.770 um; its ``SE`` pin has an M2 shape 0.036 to 0.054 um above the
cell's lower edge, 0.027 um from the M2 VSS rail) did not move. Within 2 um, the ECO swapped two
cells in the row below from L to SL threshold (``_803_``, ``_814_``) and put three hold buffers in the
rows above and below (``hold12208``, ``hold12227``, ``hold12256``). Which of these took the pin's
access was not found.

The tile's chain keeps the detailed route (``tile_ROUTED`` in ``flow/tile/route.mk``), as after
runs *tile ECO 1* and *tile ECO 2*. Open: find which change takes the pin's access, and keep
the ECO from making it.
