Cluster route 3: the 450 um cluster
===================================

Run ``make cluster-final`` (six threads) on the scripts of commit fc9af6f, with the tile of run
*tile DRC 1*. The cluster is 500 x 450 um, so the spine between the tile rows is 79.6 um tall
instead of 29.6 um, and the switch's region is 79 x 79 um in the middle of it.

Placement and clock tree
------------------------

.. code-block:: text

   group                  sinks    min_ps   mean_ps    max_ps
   cfg_clk_ungated_registers      95     566.5     568.5     571.1
   ungated_registers        953     547.4     565.5     574.4
   gated_registers         6184     534.6     559.4     569.8
   clock_gates              110     463.1     491.7     499.7
   blocks                     8     290.9     291.7     292.4

The tile pins sit 40 um from the spine's centre line now, so they are reached at 291.7 ps rather
than 274.4 ps, and the spine's target is 554.2 ps. The tree is as tight as in run *cluster route
2*: 1.5 ps across the tile pins and 40 ps across the spine's registers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Note
   * - detailed placement, ideal clocks
     - -108.1
     -
     - +3.8
     - scan ports to tiles 3 and 7
   * - clock tree, before repair
     - -183.2
     - -27,253
     - -66.5
     -
   * - clock tree, after repair
     - -72.0
     - -484
     - +9.3
     - 3,533 hold buffers, 13 endpoints miss, all scan ports
   * - global route, before repair
     - -19.4
     - -178
     - +1.0
     - no overflow, 643,669 um
   * - global route, repaired and routed afresh
     - -30.1
     - -597
     - +7.3
     - no overflow; 184 hold buffers

Global routing found no overflow on any layer. Setup on global routes read better than after the
tree. The paths of the two reports were not compared.

On global routes the tree came out faster than estimated, and the tile pins faster than the
spine's registers:

.. code-block:: text

   group                  sinks    min_ps   mean_ps    max_ps
   cfg_clk_ungated_registers      95     575.9     578.2     581.6
   ungated_registers        953     527.7     540.7     553.4
   gated_registers         6184     511.6     535.7     545.1
   clock_gates              110     439.2     465.5     469.5
   blocks                     8     249.7     249.9     250.2

The tiles' registers then sit near 512 ps, about 25 ps ahead of the spine's, and ``cfg_clk``
is 40 ps behind ``clk``'s registers. The worst paths after repair are port budgets: ``scan_out``
12 from tile 6 (-30.1 ps), ``scan_in`` 3 into tile 1 (-24.0 ps) and ``rst_n`` into the switch's
FIFOs (-20.5 ps).

Detailed route
--------------

Detailed routing (six threads, 66 minutes beside other runs) ended with no marker:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers
   * - 0
     - 19,585
   * - 1
     - 5,219
   * - 2
     - 4,933
   * - 3
     - 328
   * - 4
     - 11
   * - 5 to 7
     - 1, 1, 0

Most markers of the early iterations were M2 end-of-line keep-outs (1,509 after the second
iteration) and M3 spacing (561). The routed cluster has 556,186 um of wire and 539,070 vias.

Final
-----

The final stage merged the tile's GDS (``BLOCK_GDS``) into the cluster's and timed the extracted
wires, one SPEF read for each corner:

.. code-block:: text

   worst slack max -30.42
   worst slack min 5.27
   tns max -264.64
   Design area 174297 um^2 78% utilization.

The misses are the port budgets of the global route (scan and reset ports). Sign-off, flat
timing and the IR-drop sum on this database had not finished when this record was written.
