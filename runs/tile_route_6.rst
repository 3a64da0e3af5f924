Tile route 6: port 3 by pair, write data without the move's kill (in progress)
==============================================================================

The tile built from synthesis with the RTL and scripts of commit 85d841a, which add to those of
run *tile route 5* the two RTL changes of its record's section *Next changes*: ``make tile-final
NUM_CORES=12`` and then ``make tile-abstract NUM_CORES=12``. This record holds the stages finished
so far.

Synthesis gave 47,172 cells and 11,657 um2 (46,322 and 11,597 um2 in run *tile route 5*; 44,959
and 11,456 um2 with the port-3 change alone): the write-data select among three ports maps to two
cells a bit where the AND-OR took one.

.. list-table::
   :header-rows: 1

   * - Stage (estimate)
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Run *tile route 5* (WNS, TNS, hold)
   * - detailed placement (placement, ideal clocks)
     - -4.99
     - -170
     - +7.34
     - -3.33, -182, +8.57
   * - clock tree, before repair
     - -32.65
     - -9,017
     - -36.80
     - -80.86, -8,324, -30.53
   * - clock tree, repaired
     - -1.18
     - -1.6
     - +5.95
     - -7.6, -7.6, +8.58
   * - global route, before repair
     - -30.42
     - -1,326
     - -3.34
     - -35.0, -2,605, -7.44
   * - final routes, before the last repair
     - -47.56
     - -14,122
     - +3.23
     - -118.8, -8,976, +1.49
   * - global route, after the last repair
     - -3.60
     - -29
     - +10.01
     - -22.8, -29, +10.01

The reset tree added 3 buffers; the stage put in 3,951 hold buffers (3,877 in run *tile route 5*)
and still left hold at +5.95 ps against its 10 ps margin. Registers are clocked at 211.9 to
269.3 ps after the tree.

Global routing had no overflow, and no pin was over the slew limit on the final routes (165 in run
*tile route 5*); it put in 64 more hold buffers. Registers are clocked at 217.6 to 275.2 ps on the
final global routes.
