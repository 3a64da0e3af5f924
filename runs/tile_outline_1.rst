Tile outline 1: a 108.0 um wide tile
=====================================

A what-if run of the tile's flow from the floorplan to global routing with the outline 108.0 um
wide instead of 113.4 um (``TILE_WIDTH``), all else as at commit 0766cff, in a build folder of its
own at six threads. 108.0 um is twenty M6 strap pitches, between the 105.3 um outline that did not
converge in global routing (record *Tile route 3*) and the 113.4 um of the chain, and the
narrowest that would bring the tile's utilization within the 3-point band of 56% (free rows
13,601 um2 against 14,598 um2; 7,344 um2 of cells on the final tile of run *tile route 7* would
give 54.0%).

.. list-table::
   :header-rows: 1

   * - Stage (stage's own report)
     - 108.0 um: setup WNS / TNS (ps)
     - 113.4 um (run *tile route 7*): setup WNS / TNS (ps)
   * - placement repair
     - -78.9 / -17,136
     - +1.04 / 0
   * - detailed placement
     - -86.8 / -18,388
     - +0.85 / 0
   * - clock tree, after repair
     - -76.0 / -3,131, hold -0.08
     - -4.46 / -4.75, hold +6.98

Global routing ran 17 of its 30 extra iterations to remove overflow and was stopped there: with
setup 76 ps short before routing and the router still in overflow, the outline cannot close at
this size. Design area at detailed placement 12,568 um2 (63% of the core with the banks) against
12,414 um2.

Decision: the tile stays 113.4 um wide, and tile utilization stays open (50.3% on the tile of run
*tile route 7*); the height is set by the four stacked banks and the spine band. The misses are in
the vector register file's read and write ports, as in the narrower outlines of record *Tile route
3*.
