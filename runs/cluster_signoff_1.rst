Cluster sign-off 1: the first checks on the routed cluster
=========================================================

The final cluster of run *cluster route 3* was judged by two partial ``signoff`` runs on the
scripts of commit 88169c4, beside flat timing and the IR-drop sum:

.. code-block:: text

   signoff run signoff/cluster.toml -j 4 --only lock,design,size,equiv,rtl,structure,crossings,\
     placement,macros,grid,routing,antenna,lvs,corners,parasitics,slack,clocks,electrical,sdc,\
     constrained,exceptions --out build/signoff/cluster.phys
   signoff run signoff/cluster.toml -j 2 --only power,ir --out build/signoff/cluster.power
   bash tools/flat_timing.sh slow      (and fast, in parallel)
   python3 tools/ir_sum.py --tile build/signoff/tile --cluster build/signoff/cluster.power

DRC, gate-level simulation, the bench, coverage and mutants were not run on the routed cluster.
A tenth of the die's windows alone would have taken the deck over an hour.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, equivalence, RTL match, antenna, placement, grid, routing, LVS, macros,
       parasitics, corners, clocks, SDC, constraints, exceptions, power
     - pass (power 337.7 mW, of which 319.9 mW in the eight tiles at their own run's 40.0 mW)
   * - structure
     - open in the first run: 31 unread AXI inputs and 2 constant response bits, none listed
   * - crossings
     - open in the first run: 1,923 paths between ``clk`` and ``cfg_clk``, taken as unrelated
       clocks
   * - slack
     - open: setup -33.2 ps at SS in 43 endpoints (``scan_in`` 6 to tile 3), output setup -12.6 ps
       (``scan_out`` 12); hold met
   * - electrical
     - open: 41 pins over the 320 ps slew limit at SS (worst 398 ps), 3 at TT, 38 at FF
   * - IR drop
     - open: VDD 4.21% (29.5 mV) against 1.8%; VSS passes

The routing check, which finished after the rest, passed. The structure and crossings items are
configuration. The AXI slave ignores address bits [1:0] and
every byte but byte 0 of the write data, and answers only OKAY or SLVERR, as the interface
document states, so those ports are now listed under ``[[allow]]``. ``cfg_clk`` is ``clk`` divided
by two with its rising edges aligned at the ports, and the SDC times the paths between them, so
the two are now listed as related clocks. A second run of both checks with those entries
(``--only structure,crossings``) passed.

The VDD drop is local. All 737 nodes over 1.8% lie on the spine's first rail, at y 185.76 um,
between x 19 and 100 um, and no node east of x 125 um drops more than 0.8%:

.. code-block:: text

   x bin (um)      0       25      50      75      100     125 ... 475
   worst VDD (V)   0.6844  0.6726  0.6705  0.6769  0.6873  0.6947 ... 0.6978

The rail at the spine's south edge there is fed only from afar, which points to missing vias
between it and the spine's straps at the grid's edge. The grid script was not changed in this
run, and VSS, whose rail lies on the other edge of that row, passes.

Flat timing
-----------

Both corners ran on the final netlists and SPEFs, one ``sta`` session each (about 25 minutes and
9 GB each, beside other runs).

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Failing endpoints
     - Hold WNS (ps)
   * - slow
     - -83.5 (the tile's own vector register file path, in every copy)
     - 12,055
     - +23.0
   * - fast
     - +116.2
     - 0
     - -2.2 in 32 endpoints (the tile's own miss, in every copy)

.. code-block:: text

   group                      clock      pins      min      max     mean
   u_tile0 registers          clk        6684   434.61   546.30   489.01
   u_tile3 registers          clk        6684   425.92   536.90   479.98
   cluster clk registers      clk        7137   453.69   561.55   508.97
   cluster cfg_clk registers  cfg_clk      95   491.65   568.23   528.93

At the slow corner the tiles' registers are clocked 480 to 489 ps on average and the cluster's
own 509 ps, so the links see about 20 to 30 ps of skew. Hold at the tile inputs, on paths that start
outside the tile, is met in every copy at both corners (worst +44.1 ps at the fast corner, tile
0). The crossings between ``clk`` and ``cfg_clk`` meet setup and hold
(worst setup +10.0 ps from ``cfg_clk`` to ``clk``).

IR-drop sum
-----------

.. code-block:: text

   rail    tile %  cluster %    sum %  at 1.25x %  limit %  verdict
   VDD      0.503      4.212    4.715       5.894      3.0  FAIL
   VSS      0.500      1.035    1.535       1.919      3.0  PASS

Project checks on the final netlists
------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-gate-bist`` (flat final netlists of both levels, 431,770 cells, Verilator)
     - pass: 64 banks in each of four runs; built in 624 s
   * - ``make check-scan CHECK_LEVEL=cluster`` on ``6_final.odb``
     - pass: 18 chains, none with an error
   * - ``make check-vt`` on the cluster's ``6_final.odb``
     - pass: SLVT 24.9% of 39,522 cells
