First synthesis: cell counts, LANES and outlines
================================================

Synthesis of the full RTL (``make tile-synth``, commit d66a129, hierarchy
kept) gives these counts for one tile at ``LANES`` = 2:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - ``vector_unit`` (register file 14,459, two lanes about 2,840 each)
     - 19,800
   * - ``fetch_issue`` (fetch buffer 3,017, two decoders)
     - 8,300
   * - ``int_pipe`` (register file 2,734, ALU 1,261)
     - 6,800
   * - ``local_store`` with ``march_bist``
     - 3,400
   * - ``channel_unit`` (input queue 2,277)
     - 4,400
   * - Tile total
     - 45,752

The plan's 27,000 cells assumed about 13,000 for the vector unit. Its register
file alone, 30 x 64 flops with five read and three write ports, is about
14,500 cells, and the fetch buffer and integer register file with their read
muxes add about 5,750 more than planned. ``LANES`` = 1 removes one lane and
gives about 43,300 cells, which is nearer 27,000, but halves the MAC rate to 8
a cycle in the cluster against the limit of 16. ``LANES`` therefore stays at 2.
The count is within the size check's limit of 1.5 x 54,000 cells.

The cluster's own logic synthesizes to 32,170 cells in the flow
(``make cluster-synth``, commit b408154, with the tile as a black box), of
which the switch with its nine FIFOs and outputs is about 14,300 and the
register block with its 43 counters about 10,000. The plan had 15,000 to
17,000. The count is within the size check's limit of 1.5 x 30,000 cells.

Outlines
--------

The tile's standard cells take 6,296 um2 after synthesis; the scan swap adds
491 um2 and an allowance of 20% for the clock tree, repair and hold buffers
brings that to 8,144 um2. At 56% that needs 14,543 um2 of free area. With the
four-bank columns 168 um high and a 16.9 um band at the spine end, the tile is
113.4 x 185.22 um, which leaves 14,598 um2 of free rows.

The cluster is 500 x 400 um: four tiles of 113.4 um with three channels of
12 um take 489.6 um of the width, and two rows of 185.22 um with a spine of
29.56 um take the height, each a multiple of the 50 um bump pitch.
