DRC draws 1: other windows at both levels
=========================================

Sign-off's drc check runs the deck on a sample of the die's 10 um windows: 46 of the tile's 228
and 450 of the cluster's 2,250. ``--seed`` draws other windows. These runs repeat the drc check
alone on the final databases of runs *tile route 9* and *cluster route 10* (commit d438bc4 and its
documentation commits; no design file changed), each in a folder of its own:

.. code-block:: text

   signoff run signoff/tile.toml --only drc --seed S -j 4 --out build/signoff/tile.drcS     (S = 2 to 5)
   signoff run signoff/cluster.toml --only drc --seed 2 -j 10 --out build/signoff/cluster.drc2

.. list-table::
   :header-rows: 1

   * - Run
     - Windows
     - Verdict of the drc check
     - Markers in rules that stock blocks break too (not judged)
   * - tile, seed 2
     - 46 of 228
     - pass, no class beyond stock
     - 24,647 in 13 rules
   * - tile, seed 3
     - 46 of 228
     - pass
     - 23,780 in 14 rules
   * - tile, seed 4
     - 46 of 228
     - pass
     - 22,967 in 14 rules
   * - tile, seed 5
     - 46 of 228
     - pass
     - 23,959 in 13 rules
   * - cluster, seed 2
     - 450 of 2,250
     - pass, no class beyond stock
     - 399,118 in 18 rules

With the draws of runs *tile sign-off 9* and *cluster sign-off 8*, the tile's deck has run five
draws of 46 windows and the cluster's two draws of 450. Draws may share windows, and the union of
the windows was not counted, so neither level's whole die is known to have been checked. The drc
check ended 456 to 542 s into each tile run at four cores, and 2,699 s into the cluster's at ten.
