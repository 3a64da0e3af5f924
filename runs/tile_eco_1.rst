Tile ECO 1: repair on the routed tile
=====================================

``make tile-eco`` runs ``flow/scripts/eco.tcl`` on the routed tile of run *tile route 2* and writes
``build/tile/5_3_eco.odb``, which the final stage does not read yet. Its first version stopped in
repair:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_vector_unit/u_regfile/place5545/Y' and net 'u_vector_unit/u_regfile/net5545' at grid
   (53295, 60135): found route to 1 pins, expected 8

A routed database carries no global routes, so the incremental global router had nothing to
estimate a changed net from. The script was rewritten: the input is extracted in a session of
its own (``flow/scripts/eco_extract.tcl``), because extraction drops the router's patches from the
database that it reads; both corners read that SPEF; the nets that repair changes are estimated on
Steiner trees from placement, with the wire capacitance scaled by 1.25 to match the extraction;
the tie cells' constant nets are released for ``repair_design``; and every net whose pins
changed or moved loses its wires and is routed again.

The last complete run, on the committed script (eight threads, 43 minutes, 1,398 nets rerouted,
no global-route overflow), gave:

.. list-table::
   :header-rows: 1

   * - Figure, freshly extracted
     - Before
     - After
   * - setup WNS at SS
     - -85.3 ps
     - -64.1 ps
   * - setup TNS at SS
     - -41.1 ns
     - -26.8 ns
   * - hold WNS at FF
     - -2.2 ps
     - -2.5 ps
   * - pins over the slew limit (worst)
     - 343 (656 ps)
     - 42 (377 ps)
   * - router markers
     - 6
     - 6 (the bank pins of run *tile route 2*)

Setup repair sizes, swaps threshold and swaps pins only, because in an earlier run one buffer
that it added took a register file endpoint from -28 to -100 ps once routed (that run ended at
-99.8 ps setup and +8.8 ps hold). The repair judged its own result at -31.8 ps setup and +10.0 ps
hold on its estimates, so the estimate of the changed nets is optimistic. The worst hold path
after the ECO has no changed cell and lost about 12 ps to rerouting, and the stage does not check
hold again after routing. Neither sign-off nor the final stage has read the ECO's database, and
``flow/scripts/eco_extract.tcl`` is not yet part of the stage's stamp.
