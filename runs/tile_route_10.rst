Tile route 10: the gates' tree by location, one buffer under each gate
======================================================================

The tile built from synthesis on an emptied build folder with the clock-tree stage of commit
7390cb5 (record *Tile tree 2*, run k2): ``make build/tile/6_final.gds NUM_CORES=8``. Synthesis,
placement and the clock-tree stage repeated those of runs *tile route 7* and *k2* exactly (47,877
cells after synthesis; at the clock-tree stage ungated registers at a mean of 211.2 ps, gated
213.4 ps after repair, setup -4.69 ps, hold +3.44 ps). The ECO stages ran three times on the same
detailed route, each try from the stage that its change touched.

.. list-table::
   :header-rows: 1

   * - Stage (estimate or the stage's own extraction)
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - clock tree, repaired
     - -4.69
     - -19.7
     - +3.44
   * - global route, after its repair
     - -2.03
     - -2.0
     - +10.01
   * - detailed route, extracted (ECO's first report)
     - -45.29
     - -2,125
     - -0.93
   * - try a: first pass, second pass, threshold swap
     - -19.81, -13.73, -10.85
     - -223, -126, -61
     - +7.28, +9.24, +6.15
   * - try b: with the wire-delay split, same three stages
     - -17.25, -9.69, -6.00
     - -92, -53, -28
     - +7.41, +5.62, +5.45
   * - try c: swap of the launching register added
     - +3.62
     - 0
     - +5.45

Global routing had no overflow (M3 61.6% used, the most); registers on its final routes at 199.6 to
239.7 ps (ungated mean 216.8 ps, gated 221.3 ps, clock gates 158.5 ps). Detailed routing: violations
by iteration 27,158, 8,261, 7,798, 480, 27, 9, 9, then **0**; 497,703 um of wire.

Try a, the chain's ECO as it stood: every path still missing after the capture registers' swap ran
from ``u_channel_unit/u_input_queue/entry[0][64]`` through the store write port and the local store
into the input queue's write enable, where one ``BUFx24`` drove 82 loads over 77 fF. Its far loads
saw 79 ps of wire delay and a 240 ps edge, under the slew limit, so neither the slew split nor
sizing touched it.

Try b (commit 4ddf571, ``ECO_SPLIT_WIRE_DELAY``): the ECO walks the paths under its setup margin
and splits, as the slew split does, each net of two or more loads whose wire delay to a load on a
path exceeds 40 ps. The first pass split 17 nets (633 paths walked; 101 buffers with the slew
split), the second 4. The input queue's enable met; the worst paths then started at
``u_int_pipe/ex_vector_store`` (an LVT flop, 90 ps clock-to-output at SS) and crossed a
``BUFx6f`` that drove three split buffers of the vector register file's select over 38 fF, 83 ps of
wire delay.

Try c (commit 4ddf571, ``flow/scripts/eco_vt.tcl``): after the capture swap, the registers that
launch a remaining miss are swapped to their SLVT masters too. One register
(``ex_vector_store``) was swapped; setup +3.62 ps, hold +5.45 ps. Hold stays under the ECO's 10 ps
margin: the capture swap sped up registers that launch scan paths (worst ``entry[5][54]/SI``).

Run *tile sign-off 10*
----------------------

``signoff run signoff/tile.toml -j 6 --record`` on the final tile of try c (commit 4ddf571):
**SIGNOFF FAIL**, 27 checks passing, ``clocks`` failing. ``runs/signoff.csv`` was set back to the
figures of run *tile sign-off 9*, since this run was not signed off.

- ``clocks``: slew at the clock pins 168.44 ps at TT against 60 ps, 1,159 of 6,799 pins over, at
  ``u_vector_unit/u_regfile/g_row[4].g_half[1].value[25]``. One ``BUFx16f`` under each gate drove a
  whole half-row of the vector register file, 32 registers over up to 72 um; on the final routes
  its edges reached 173 ps at SS (39 row buffers over 80 ps at SS, 36 of them in the vector register
  file; the ``BUFx24`` rows of 50 and 64 registers reached 97 and 81 ps). The tree stage's report
  used the M5 estimate and did not show it.
- Port registers at a mean of 208.3 ps at SS, the farthest 16.2 ps from it (run *tile sign-off 9*:
  228.2 ps and 18.7 ps).
- Setup +3.9 ps at SS, hold +5.4 ps at FF; IR drop 0.412% (VDD) and 0.395% (VSS) at 42.3 mW; DRC
  no class beyond stock in 46 of 228 windows; LVS, routing, bench, coverage, mutants and gate-level
  simulation pass. Wire 499,490 um; cell area 7,159.6 um2.

Decision: the stage drives each gated row from one level of buffers, one ``BUFx16f`` for each group
of up to 16 registers by location (``TILE_CTS_ROW_SINKS``), and the tile is built again from the
clock-tree stage (run *tile route 11*).
