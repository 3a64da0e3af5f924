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

One complete run of the rewritten stage (eight threads, 47 minutes, 20 router iterations) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup WNS at SS
     - -85.3 ps
     - -99.8 ps
   * - setup TNS at SS
     - -41.1 ns
     - -40.8 ns
   * - hold WNS at FF
     - -2.2 ps
     - +8.8 ps
   * - pins over the slew limit
     - 343
     - 43
   * - router markers
     - 6
     - 6 (the bank pins of run *tile route 2*)

Hold and slew improved, and setup got worse. The script was still being changed when it was
committed, and the committed text has not completed a run of its own, so these figures are those
of an earlier state of it. Neither sign-off nor the final stage has read the ECO's database.
