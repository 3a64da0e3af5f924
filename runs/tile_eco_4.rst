Tile ECO 4: the stage finishes routing; setup worse than before it
==================================================================

The ECO stage (``flow/scripts/eco.tcl``) run by hand at four threads, with the settings of
``flow/tile/route.mk``, on the rebuilt routed tile of run *tile route 3* (section *Rebuild from a
clean build folder* of its record), with the change below. Not a run of ``make tile-eco``: the
stage's script was started directly in a build of its own, from copies of the tile's
``vars.tcl`` and ``5_2_detail_route.odb``.

Why run tile ECO 3 stopped
--------------------------

Run *tile ECO 3* stopped with DRT-1231 on ``u_channel_unit/u_receive_fifo/tail_data[60]$_DFFE_PP_/SE``.
The ECO did not change that pin's access: pin access on the ECO's legalized placement gives the pin
the same preferred point and the same access points as on the routed tile. The full route's wire of
net639 meets the pin's M2 at its access point (x = 56.997 um) and runs a 3 nm stub east to x = 57.000
um, still on the pin. That x is gcell line 100 (gcells of 0.57 um), an edge of the router's boxes in
its third pass, whose boxes are shifted by five gcells. The existing check in the script
(``nets_ending_on_box_edges``) covers only the first pass's edges, every seventh gcell line. The ECO's
own markers near the box east of that line (a short of the new hold net ``net12194`` at 61.41,
15.16 um, and an end-of-line marker of the rerouted ``u_regfile/net5966`` at 59.28, 17.46 um) made
the router open that box, which holds the wire's end on the pin but none of its access points.

The routing of the ECO's saved global-route database, alone with a marker report after each pass,
gave 13,798 violations after the first pass, as in run *tile ECO 3*, and stopped in the third with
the same error on the same pin.

The change
----------

After the box-edge check, the stage writes a scratch database, runs pin access on it in a session of
its own (the router keeps the wires it read at pin access), and takes the wires off every routed net
with a wire node on one of its pins that is neither at one of that pin's access points nor in each of
its gcells with the pin's preferred access point. Those nets are routed again with the ECO's, in
their first guides. On this tile the check takes 19 nets, seven of them to scan-enable pins.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO
     - After repair, on estimates for the changed nets
     - After the ECO, on its own extraction
   * - setup WNS at SS
     - -72.77 ps
     - -49.84 ps
     - -85.80 ps
   * - setup TNS at SS
     - -33,199 ps
     - -6,558 ps
     - -37,882 ps
   * - hold WNS at FF
     - -4.55 ps
     - +10.00 ps
     - +9.44 ps
   * - pins over the slew limit
     - 270
     - 25
     - 89
   * - capacitance misses
     - 0
     - 0
     - 0

Repair as in run *tile ECO 3*: 63 slew buffers, 190 cells resized, 129 pin swaps, 150 hold buffers,
largest legalization move 4.1 um. 1,394 nets routed again (19 of them from the new check), 828 in
their first guides. Detailed routing: violations by pass 14,347, 1,895, 1,167, 167, 56, 16, 11, 10,
10, 0; **no router marker**. The stage took 89 minutes at four threads: 47 minutes of detailed
routing and about 12 of the extra pin access.

Hold is met and slew misses fall from 270 to 89, but setup is 13 ps worse than before the ECO. The
worst path runs through ``u_regfile/load_slew12107``, a ``BUFx16f`` that ``repair_design`` put in,
and then ``place5820``, 156 ps: the pattern of run *tile ECO 2*, where the estimate of the changed
nets did not foresee their routed load. The tile's chain keeps the detailed route
(``tile_ROUTED`` in ``flow/tile/route.mk``).

Notes on the run
----------------

- Comments in ``eco.tcl`` were edited while the run was in detailed routing. Every command of the
  script ran, the database and reports were written, and then the reader ran a leftover fragment
  past the last line (``invalid command name "cks"``), so the session ended with an error status.
  The committed script differs from the one that ran in comments only. The run was not repeated.
- Top-level port pins are not checked. The ECO's own routing may leave such stubs as well.
- The final stage and sign-off were not run on this database.
