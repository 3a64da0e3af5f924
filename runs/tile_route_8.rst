Tile route 8: two ECO passes in the chain
==========================================

The tile of run *tile route 7* (its synthesis, placement, tree and detailed route unchanged) taken
again through the ECO stage with commits 118ae8a and 2e40b86: ``make build/tile/6_final.gds
NUM_CORES=8``, then ``make tile-abstract NUM_CORES=8``. The first ECO pass splits the loads of nets
still over the slew limit after ``repair_design`` and repairs setup to a 20 ps margin (runs *tile
ECO 5* and *6*); the second pass (``build/tile/5_3_eco_2.odb``) repairs the first pass's database
with the nets of the paths under the margin taken off and routed again (run *tile ECO 7*).

Both passes repeated the what-if runs exactly, on the stage's own extraction:

.. list-table::
   :header-rows: 1

   * - Pass (stage's own extraction)
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Slew pins
     - Router markers
   * - before the ECO (detailed route of run *tile route 7*)
     - -29.75
     - -2,325
     - +3.90
     - 66
     - n/a
   * - first pass
     - -5.00
     - -39.7
     - +8.48
     - 0
     - 0
   * - second pass
     - +4.74
     - 0
     - +9.87
     - 0
     - 0

Run *tile sign-off 8*
---------------------

``signoff run signoff/tile.toml -j 6 --record`` on commit acfd585 (pending rows ``tile:slack`` and
``tile:electrical`` removed before it): **SIGNOFF FAIL**, 27 checks passing and one failing:

- ``slack``: setup -7.7 ps at SS in func, ``rx_flit[25]`` to
  ``u_channel_unit/u_receive_fifo/tail_data[25]``; 3 of 14,308 endpoints miss, by 16.9 ps in all.
  Hold is met at every corner (+9.9 ps at FF).
- ``electrical`` passes: no pin over the slew or capacitance limits at any corner (18 slew pins in
  run *tile sign-off 7*).
- DRC: no class beyond stock in 46 of 228 windows (24,717 stock markers in 14 rules); LVS passes
  (metal traced to the cells' pins, no device deck); IR drop and routing pass; mutants 30 of 30 and
  18 of 20 (survivors 91 and 106); power 42.8 mW; wire 509,400 um; cell area 7,347.8 um2.

Own checks on the final database: SLVT 28.1% of 52,498 cells (``make check-vt``, limit 32%);
utilization 50.3% of the free area (``make check-utilization``, fail against 56% within 3 points);
scan shift through both chains (3,400 and 3,399 flops) passes.

Why the input paths missed
--------------------------

The port budgets are set from the clock arrival at the register nearest the registers' mean
(``at_mean_arrival`` of the sign-off SDC library, ``-reference_pin``). The ECO stage read the SDC in
``load.tcl`` before any parasitics, and so took a register whose extracted arrival is 233 ps; sign-
off, with its extraction loaded, took
``u_vector_unit/u_regfile/g_row[2].g_half[0].value[11]`` at 246 ps. The stage repaired the link
input paths against a budget 12 ps looser than sign-off's: the path to ``tail_data[25]`` runs
through three hold buffers (96 ps at SS) before the port's input buffer, and misses by 7.7 ps.

Fix (commit after acfd585): the ECO stage reads the constraints again once the extracted wires are
read, before repair and again before its closing report, as the clock-tree stage already does
after the tree. The next run takes both ECO passes again.

The cluster build started on these views (``make cluster-place cluster-final NUM_CORES=8``) was
stopped at global routing, since the tile changes again.
