Tile DRC 1: deck markers and the clock pin
==========================================

The first sign-off run on the tile of run *tile route 2* was stopped in its drc check after 42 of
the die's 46 windows. The windows' reports held 33,272 markers. Most of them are in rule classes
that stock ASAP7 blocks also break (via arrays under straps, M4 and M5 spacing, the cells'
abutment), which sign-off does not judge. Seven classes lay outside that list:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers in the windows' reports
     - Cause
   * - GCUT.AUX.1
     - 246
     - window margin
   * - M2.A.1
     - 53
     - window margin
   * - M4.W.5
     - 20
     - window margin
   * - V1.M2.EN.2
     - 18
     - window margin
   * - M5.W.5
     - 4
     - window margin
   * - M2.W.1
     - 2
     - window margin
   * - M5.W.3
     - 2
     - the ``clk`` pin

Each window holds every whole shape that touches its square grown by 0.6 um. Every marker of the
first six classes lay within 0.04 um of that grown edge, where a cell's gate cut or a router patch
beside a via pad was kept while its partner shape, just outside, was not. Cut from
``6_final.gds`` with 1 um of real surroundings around each marker, the 343 markers did not come
back when the same deck ran on the clip (22 minutes on one thread). Sign-off counts only markers
that touch a window's own square, so it would not have counted them either. The four windows that
had not run were cut with 2 um of margin and showed M5.W.3 alone beyond the stock classes. The
deck was not run on the whole, unclipped die.

M5.W.3 flags a short M5 shape whose width is an even multiple of the 24 nm minimum. Both markers
are the edges of the ``clk`` pin, which ``flow/scripts/pins.tcl`` places 48 nm wide:

.. code-block:: text

   PIN clk   LAYER M5 ; RECT 56.676 0 56.724 0.384 ;

The same pin stopped the cluster's global route, whose pin access runs through the tile's
abstract. A 48 nm pin is wide metal, and the abstract's obstructions leave it no access point:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_tile4/clk (tile).
   [ERROR DRT-0073] No access point for u_tile0/clk (tile).

A new stage after detailed routing (``flow/scripts/pin_shape.tcl``) narrows the pin to 24 nm
about its centre, where the tile's own wire lands (``RECT 56.688 0 56.712 0.384``). The tile was
then finished again and its views rewritten, on the scripts of the commit that adds the stage.
Changing the pin in ``pins.tcl`` instead would have rerouted the tile. The cluster's ``clk`` pin
was placed 48 nm wide on M4 in the same way, and is now placed at 24 nm.
