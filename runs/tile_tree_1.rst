Tile tree 1: where the tile's insertion delay sits
==================================================

The tile's port registers reach a mean of 228 ps at SS in run *tile sign-off 9*, against a budget
of about 200 ps within 20 ps. The tree is in the tile's views, so any change to it means a new
tile and a new cluster; these what-if runs only look for the change that would pay for that.

What-if runs A, B and D of the tile's clock-tree stage (``flow/scripts/cts.tcl``) on the placed tile of
the chain (``build/tile/3_place.odb`` of run *tile route 7*), each at four threads with its
database in a folder of its own, with the chain's settings except the ones named. The figures are
the stage's report before repair, on placement estimates, against the chain's own stage log (eight
threads):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Ungated registers, mean (ps)
     - Gated registers, mean (ps)
     - Clock gates, mean (ps)
   * - chain (run *tile route 7*)
     - none
     - 229.5
     - 233.5
     - 161.2
   * - A
     - sink clusters of 30 within 60 um (chain: 20 within 50 um)
     - 224.8
     - 233.5
     - 161.2
   * - B
     - BUFx16f in place of BUFx12f in the tree
     - 232.6
     - 240.6
     - 168.1
   * - D
     - sink clusters of 34 within 80 um
     - 224.9
     - 233.5
     - 161.2

The runs were stopped after that report. Neither cluster setting moved the gated registers or the
gates, and the ungated registers are padded to the gated mean afterwards, so neither would lower
the port registers' mean. Bigger buffers made every group later.

The clock path to a gated register of the vector register file (``g_row[15].g_half[1].value[2]``,
on the chain's clock-tree database, placement estimates, early arrival at SS):

.. code-block:: text

    23.1 clk port to the trunk buffer
    23.0 clkbuf_trunk_clk (BUFx16f)
    39.9 clkbuf_0_clk (BUFx16f)
    25.7 clkbuf_2_3_0_clk (BUFx12f, fanout 7, 34.9 fF)
    79.9 clkbuf_leaf_7_clk (BUFx12f), mostly the wire into it
    29.6 the row's clock gate (ICGx4)
    41.3 two levels of BUFx16f below the gate for its 32 registers
     4.2 wire to the register
   266.7 in all

So the gated registers' latency is in the gates' own tree (161 ps to reach the gates, with one
stage of 80 ps) and in the two buffer levels under each gate (41 ps).

Run E, on a copy of the stage script kept outside the project (same settings as the chain, eight
threads), took out the top buffer of each gate's row tree (``clkbuf_0_*row_clk``) right after the
tree was built: 60 such buffers, under 60 of the 118 gates. The report before repair gave gated
registers at a mean of 233.4 ps and gates at 161.3 ps, as in the chain: the stage's balancing of
the gate branches then padded the quicker branches back to the gated registers' mean, which the
other 58 branches hold. A rebuild would have to make every gate branch quicker, or the gates' tree
itself, before the balancing; no such run was made.
