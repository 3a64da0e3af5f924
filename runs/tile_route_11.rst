Tile route 11: one level of row buffers in groups of 16
=======================================================

The tile of run *tile route 10* (its synthesis and placement unchanged) built again from the
clock-tree stage with commit d56752d: under each clock gate, the row's registers are cut by location
into groups of at most 16, each driven by a ``BUFx16f`` at its centroid straight from the gate (260
row buffers under 111 gates). ``make build/tile/6_final.gds NUM_CORES=8``, then ``make
tile-abstract NUM_CORES=8``. The ECO stages are those of commit 4ddf571 (wire-delay split, swap
of launching registers).

.. list-table::
   :header-rows: 1

   * - Stage (estimate or the stage's own extraction)
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Slew pins
   * - clock tree, repaired
     - -5.82
     - -6.1
     - +6.98
     - n/a
   * - global route, after its repair
     - -0.07
     - -0.1
     - +8.86
     - n/a
   * - detailed route, extracted (ECO's first report)
     - -41.28
     - -3,255
     - +2.27
     - 44
   * - first ECO pass
     - +0.19
     - 0
     - +8.98
     - 0
   * - second ECO pass
     - -1.61
     - -1.6
     - +9.13
     - 0
   * - threshold swap
     - +4.99
     - 0
     - +9.13
     - 0

Clock tree: at the stage, after repair, ungated registers at a mean of 209.7 ps and gated ones at
218.3 ps (213.4 ps with one buffer for a whole row in run *tile route 10*); 2,310 hold buffers.
Global routing had no overflow (M3 61.9% used, the most) and put in 525 more hold buffers; registers
on its final routes at 202.9 to 242.5 ps (ungated mean 219.0 ps, gated 228.9 ps, clock gates
161.3 ps). On those routes no clock pin's edge exceeded 46 ps at SS (a scratch session on
``5_1_global_route.odb`` with its guides; in run *tile route 10* the final routes had 173 ps).

Detailed routing: violations by iteration 27,259, 8,640, 7,968, 427, 28, 2, 2, then **0**;
503,008 um of wire.

First ECO pass: 44 pins over the slew limit before it; the wire-delay split walked 933 paths under
the margin and split 13 nets (75 buffers with the slew split); sizing resized 70 cells (20 up, 50 to
a faster threshold) and hold repair put in 110 buffers. Second pass: 62 paths walked, 2 nets split;
67 cells resized, 7 hold buffers. Threshold swap: one capture register,
``u_channel_unit/recv_ready`` (as in run *tile route 9*), no launching register. Design area
12,808 um2 at the final stage.

Run *tile sign-off 11*
----------------------

``signoff run signoff/tile.toml -j 6 --record`` on the final tile (commit 2284cf6, whose
change from d56752d touches only the cluster's scan stage): **SIGNOFF FAIL**, 27
checks passing, ``clocks`` failing (not applicable: frozen, antenna, rebuilt, levels, faults,
record). The figures it wrote to ``runs/signoff.csv`` stand there as the tile's latest.

- ``clocks``: slew at the clock pins 70.1 ps at TT against 60 ps, 10 of 6,799 pins over, all under
  ``clkbuf_0_u_vector_unit/u_regfile/g_row[2].g_half[1].row_clk`` (a ``BUFx16f`` driving 18
  registers; 76 ps at SS in a scratch session on the final SPEF). The groups of up to 16 came out
  at 14 to 21 registers, because the location grouping does not cap a group's size, and four more
  row buffers of the vector register file have 59 to 67 ps at SS. Pending row ``tile:clocks:slew/*``.
- Port registers at a mean of 216.3 ps at SS, the farthest 24.0 ps from it (limit 53.3 ps; the
  plan's band is 20 ps); 168.8 ps at TT, 144.9 ps at FF.
- Setup +5.2 ps at SS in func (``rx_flit[19]`` into ``u_channel_unit/u_receive_fifo/tail_data[19]``),
  +69.7 ps at TT, +104.0 ps at FF; +4.48 ns in shift. Hold +9.15 ps at FF (``rx_flit[7]`` into the
  input queue), +16.0 ps at TT, +24.8 ps at SS.
- Slew and capacitance: no pin over at any corner; worst slew 0.298 ns against 0.32 ns.
- IR drop: VDD 0.417%, VSS 0.399% (limit 0.6% at the tile) at 42.4 mW.
- DRC: no class beyond stock in 46 of 228 windows (22,690 stock markers in 13 rules); LVS passes
  (metal traced to the cells' pins, no device deck); routing passes.
- Mutants: 30 of 30, and 18 of 20 in control logic (survivors 91 and 106, as before).
- Wire 503,943 um; cell area 7,119.4 um2.

Own checks on the final database: SLVT 28.5% of 50,551 cells (``make check-vt``, limit 32%, PASS);
utilization 48.7% of the free area (``make check-utilization``, FAIL against 56% within 3 points;
pending row ``tile_utilization``); scan shift through both chains (3,400 and 3,399 flops) passes
(``make check-scan``). The clock-tree stage to the final stage took about an hour at eight threads.
