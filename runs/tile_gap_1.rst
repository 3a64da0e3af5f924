Tile global route and extraction 1: where setup and slew are lost after global routing
======================================================================================

An analysis, not a flow run: OpenROAD sessions at one thread on the rebuilt tile of run *tile route
3* (section *Rebuild from a clean build folder* of its record). The global-route database
(``5_1_global_route.odb``) was timed on its global-route estimate, the final database
(``6_final.odb``) on its own extraction (``6_final.spef``), both at SS with the flow's SDC and
propagated clocks. Setup on the final database was -72.77 ps, as in the flow's log.

The worst path, on both databases
---------------------------------

The same start and end points (``u_fetch_issue/ex_kill`` to ``u_vector_unit/u_regfile/g_row[8].
g_half[0].value[8]``) have +2.8 ps on global routes and -72.8 ps extracted. The report gives each
cell's delay with the wire ahead of it, and the load that the cell drives. The stages agree within
5 ps except these:

.. list-table::
   :header-rows: 1

   * - Stage
     - Load on global routes
     - Load extracted
     - Delay on global routes
     - Delay extracted
   * - ``place6086`` (BUFx6f, 27 loads) into ``_17054_`` (OR5x1)
     - 37.6 fF
     - 42.7 fF
     - 83.6 ps
     - 97.6 ps
   * - ``place5821`` (BUFx10, 23 loads) into ``place5820`` (BUFx2)
     - 55.6 fF
     - 67.8 fF
     - 140.5 ps
     - 202.4 ps
   * - ``_18717_`` (NAND3x1), by its own load
     - 9.6 fF
     - 11.3 fF
     - 55.2 ps
     - 62.1 ps

Most of the loss is the far end of one long read-address net of 23 loads, driven by a ``BUFx10``,
whose last load is a ``BUFx2`` driving seven more. The data path is 85 ps longer extracted; the
capture clock is 14 ps later, the launch clock 5 ps later.

Wire capacitance
----------------

Every 20th signal net by name (2,454 nets) was read with ``report_net`` in both sessions; 430 nets
gave a value in both (the others, names with escaped brackets, were not found by name). Ratio of
extracted to global-route wire capacitance:

.. list-table::
   :header-rows: 1

   * - Wire capacitance on global routes
     - Nets
     - Median ratio
     - Ratio of the totals
   * - under 0.5 fF
     - 277
     - 0.53
     - 0.55
   * - 0.5 to 2 fF
     - 79
     - 0.89
     - 0.90
   * - 2 to 5 fF
     - 22
     - 1.11
     - 1.11
   * - 5 to 10 fF
     - 27
     - 1.17
     - 1.12
   * - 10 fF and over
     - 24
     - 1.13
     - 1.11

Short nets come out lighter once routed; nets long enough to matter for timing come out about 1.11
times heavier.

Slew
----

The 270 pins over the slew limit at sign-off were over on the global routes already, all in
``u_regfile``: the worst, ``u_vector_unit/u_regfile/_20115_/B``, had 445 ps on global routes and 555
ps extracted. They are on driven nets, not on tie constants: for example ``_19026_`` (INVx1) drives a
net of six loads over a 16.8 x 58.6 um box, and ``place5258`` (BUFx10) one of 29 loads over 34.9 x
56.7 um. The global-route stage's last pass, on the routes that go to the detailed router, repaired
setup and hold only, so nothing repaired slew after the fresh routing.

Changes tried
-------------

- The last pass on the final global routes repairs slew and capacitance before setup and hold.
- The tile's global-route stage repairs slew with a 20% margin and capacitance with 10%, times the
  estimate's wire capacitance by 1.1, and repairs hold to 20 ps.

Run *tile route 4* tried these to global route. It came out worse on setup and no better on slew,
and was not taken (its record).
