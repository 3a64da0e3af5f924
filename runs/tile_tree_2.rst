Tile tree 2: a gates' tree built by location
============================================

Record *Tile tree 1* placed the tile's insertion delay in the clock gates' own tree and in the two
buffer levels under each gate. These what-if runs of the clock-tree stage
(``flow/scripts/cts.tcl``) took the placed tile of run *tile route 7* (``build/tile/3_place.odb``, which run *tile route 9*
also used)
and changed one thing each, on copies of the stage script kept outside the project, at four threads
with a database folder of their own. The figures are the stage's report before repair, on placement
estimates. The last column is the worst setup slack after the stage's repair.

The path to a gated register of the vector register file on the chain's tree showed where the time
went (early arrival at SS, placement estimates):

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        7   39.0   44.1   19.9   99.8 ^ clkbuf_2_3_0_clk/Y (BUFx12f_ASAP7_75t_SL)
                   91.6   25.6  125.4 ^ clkbuf_leaf_7_clk/A (BUFx12f_ASAP7_75t_SL)
        4   18.8   27.3   26.6  151.9 ^ clkbuf_leaf_7_clk/Y (BUFx12f_ASAP7_75t_SL)
                                 157.1 ^ ...g_row[15].g_half[1].u_gate/gate_cell/CLK (ICGx4_ASAP7_75t_SL)
        4   14.2   17.7   18.6  195.1 ^ clkbuf_0_...g_row[15].g_half[1].row_clk/Y (BUFx16f_ASAP7_75t_SL)
        8   12.0   15.6   19.5  216.9 ^ clkbuf_2_1__f_...g_row[15].g_half[1].row_clk/Y (BUFx16f_ASAP7_75t_SL)
                                 221.1 ^ ...g_row[15].g_half[1].value[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The clock port is at the south edge (y = 0 um). The builder put the gates' tree root at y = 105 um,
its four branch buffers at y = 76 and 125 um, and one of them (``clkbuf_2_3_0_clk``) drove seven
leaf buffers as far south as y = 54 um, at 62 to 93 ps of slew. The gates spread from 83 to 111 ps
(early, from the port), and that branch held the late end. The builder had grouped the gates in
fours within 84 um (``CTS-0029``), as sinks of a tree for macros, so the register tree's clustering
settings of record *Tile tree 1* never reached them.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Ungated registers, mean (ps)
     - Gated registers, mean (ps)
     - Clock gates, mean (ps)
     - Setup after repair (ps)
   * - chain (run *tile route 7*)
     - none
     - 229.5
     - 233.5
     - 161.2
     - -4.46
   * - a
     - gates grouped in fours within 30 um
     - 229.5
     - 232.9
     - 160.4
     - -3.31
   * - b
     - gates grouped in eights within 24 um
     - 229.0
     - 236.7
     - 165.4
     - -7.53
   * - f
     - ICGx8DC gates drive their rows of up to 64 registers directly
     - 214.7
     - 226.2
     - 176.3
     - -10.44
   * - g
     - as f with ICGx5 gates
     - 229.6
     - 238.4
     - 166.7
     - -7.32
   * - h1
     - the buffer under each gate drives its whole row (BUFx16f, BUFx24 over 32 registers)
     - 229.6
     - 229.2
     - 167.7
     - -1.38
   * - h2
     - as h1, BUFx24 for every row
     - 229.6
     - 229.6
     - 166.6
     - -1.63
   * - i1
     - h1, and BUFx24 for the four branch buffers of the gates' tree
     - 229.6
     - 232.7
     - 170.8
     - -4.49
   * - i2
     - i1, and BUFx16f for its leaf buffers
     - 229.6
     - 236.5
     - 175.4
     - -6.82
   * - k1
     - h1, and the gates' tree rebuilt by location: 24 leaves under 4 branch buffers
     - 212.0
     - 217.6
     - 157.0
     - -3.29
   * - k2
     - as k1 with 30 leaves under 6 branch buffers
     - 211.2
     - 214.5
     - 154.1
     - -4.69

A stronger gate loads the gates' tree and comes later itself (runs f and g), and bigger buffers in
the gates' tree slowed the root that drives them (runs i1 and i2). One buffer under each gate
brought the gated rows 10 ps sooner before balancing (run h1: gated mean 225.1 ps ahead of
balancing against 235.3 ps), but the late branch of the gates' tree still set where balancing
ended. Rebuilt by location (run k2), the gates spread over 22 ps instead of 35 ps, balancing needed
no delay buffer in the gate branches, and the ungated registers are padded to 211 ps instead of 230
ps.

Decision: the stage now does as run k2 (settings ``TILE_CTS_ROW_BUF``, ``TILE_CTS_WIDE_ROW_BUF``,
``TILE_CTS_GATE_LEAVES`` and ``TILE_CTS_GATE_BRANCHES`` in ``flow/tile/route.mk``). The chain's own
stage at eight threads gave the same report as run k2. The design area at the stage came to
12,673 um2 against 12,961 um2, because about 290 row buffers are gone, so the tile's utilization
falls a little further below its target.
