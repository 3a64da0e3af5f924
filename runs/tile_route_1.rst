Tile route 1: clock tree and global route, stopped before detailed routing
=========================================================================

Run ``make tile-cts`` and the global-route stage on the placed tile of run
*tile placement 2* (four threads, scripts of commit a1c6e4e). The run was
stopped after repair on global routes, because timing was not nearly met,
and no routed database was written.

The clock tree takes the eight bank clock pins off before it is built and
gives each bank its own buffer afterwards. Repair after the tree met hold with
5,449 hold buffers:

.. code-block:: text

   134.14  326.30 latency
           192.16 skew
   worst slack max -30.87
   worst slack min 16.11
   tns max -2613.73
   Design area 13142 um^2 63% utilization.

The first global route overflowed by about 80,000, because the tree builder's
double-spacing rules on 244 clock nets filled long columns of gcells. With
those rules removed before routing there was no overflow, 658,083 um of wire,
and setup repair on global routes ended at -113.7 ps (TNS -46.2 ns over 670
endpoints), with hold then failing on 3,156 endpoints at -79.5 ps.

The path reports show the cause in the tree, not in the logic. The builder
balances the 118 clock gates as separate sinks and pads the ungated registers
to match them, and on routed wires the gated branches arrive up to 100 ps
later, so register latency spreads from 240 to 394 ps at SS against a budget
of about 200 ps within 20 ps. Reset and port paths are timed from the mean
arrival at the registers and inherit that spread. Bank 7's clock arrives at
311 ps, after every register, against the plan's rule that banks are clocked
no later than the flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - Global route
   * - Setup WNS / TNS (SS)
     - -30.9 ps / -2.61 ns
     - -113.7 ps / -46.2 ns
   * - Hold WNS
     - +16.1 ps
     - -79.5 ps (3,156 endpoints)
   * - Overflow
     - n/a
     - 0 (after removing the clock rules)
   * - Hold buffers
     - 5,449
     - n/a

Fixes for the next run: build the tree with wire parasitics of the routed
clock layers (M4 to M6) or rebalance it after global routing; keep each clock
gate's sub-tree to one level by clustering its flops; put the root buffer
near the clock pin; tap the banks one level higher; and try a 10 ps hold
margin. The detailed-route and final stages (``detail_route.tcl``,
``final.tcl``) have not run yet.
