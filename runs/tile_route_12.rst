Tile route 12: row groups of at most 12 registers
=================================================

The tile of run *tile route 11* (its synthesis and placement unchanged) built again from the
clock-tree stage. Under each clock gate the row's registers are grouped by location as before, but a
row now gets one more group until none holds more than 12 registers (commit 3dae70e). ``make
build/tile/6_final.gds NUM_CORES=8``, then ``make tile-abstract NUM_CORES=6``. The threshold-swap
stage is that of commit 2bd5102.

.. list-table::
   :header-rows: 1

   * - Stage (estimate or the stage's own extraction)
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Slew pins
   * - clock tree, repaired
     - -4.82
     - -8.6
     - +4.52
     - n/a
   * - global route, after its repair
     - -9.54
     - -9.6
     - +10.02
     - n/a
   * - detailed route, extracted (ECO's first report)
     - -35.52
     - -1,809
     - +4.56
     - 73
   * - first ECO pass
     - -8.50
     - -33.5
     - +9.67
     - 0
   * - second ECO pass
     - -8.63
     - -8.6
     - +9.94
     - 0
   * - threshold swap
     - +1.59
     - 0
     - +9.94
     - 0

Clock tree: 452 row buffers under the 111 gated rows (260 with groups of up to 16 in run *tile
route 11*). After repair the ungated registers sit at a mean of 224.8 ps and the gated ones at
227.9 ps (209.7 and 218.3 ps in run *tile route 11*): each gate now drives three or four
``BUFx16f`` inputs instead of two, and the ungated registers are balanced up to the gated mean. 2,672
hold buffers. Global routing had no overflow (M3 62.0% used, the most) and put in 97 more hold
buffers; registers on its routes at 214.3 to 258.2 ps (ungated mean 230.0 ps, gated 234.9 ps, clock
gates 159.8 ps).

Detailed routing: violations by iteration 28,068, 9,123, 8,501, 609, 49, 10, 10, then **0**;
504,585 um of wire. On its extraction (a scratch session on ``5_2_detail_route.odb`` with the ECO's
first extraction) no clock pin's edge exceeded 41.2 ps at SS, the worst under a row buffer of
11 registers; in run *tile route 11* the final tile had 76 ps at SS.

ECO, three tries from the same detailed route:

1. Commit d56752d's ECO script stopped in the first pass: the wire-delay split named the bus-bit net
   ``u_int_pipe/alu_result[7]``, which the database holds as ``alu_result\[7\]``. The script now
   looks such names up through the timer.
2. With that fix alone, the first pass ended at -6.62 ps with 8 pins over the slew limit, all on one
   scan-enable net of the vector register file's clock gates (up to 410 ps against 320 ps). The
   second pass split that net into ten groups by location, and the two groups 87 um from the driver
   still read 410 ps on about 190 um of routed wire; the pass ended at -8.71 ps with 3 slew pins,
   and the threshold swap at -0.73 ps. That chain was stopped. A scratch second pass with a repeater
   halfway to each far group of a net split for its slew (``ECO_SPLIT_REACH``, 40 um at the tile;
   5 repeaters) ended with no slew pin and -8.95 ps, the worst path ending in the link's
   ``recv_ready`` register, whose D pin lies 112 um from the gate that drives it (46.0 ps of wire on
   that one net).
3. Commit 3dae70e (the far-group repeater, and a repeater halfway on each one-load net of over 40 ps
   of wire on a path under the setup margin): the first pass split 19 nets (84 buffers) and put 3
   one-load repeaters in, one of them on ``recv_ready``'s D net; sizing resized 74 cells, hold
   repair put in 153 buffers, and the pass ended with no slew pin, so no far-group repeater was
   needed in this chain. The second pass split 3 nets (8 buffers), put in one one-load repeater,
   resized 7 cells and put in 11 hold buffers. The one-load repeater did not help the path that it
   was written for: ``recv_ready``'s D net took 55.2 ps through it (40.5 ps to the repeater's output,
   14.7 ps on) against 46.0 ps without it, and that path stayed the worst at -8.63 ps.

Threshold swap (commit 2bd5102): ``recv_ready`` to SLVT took the worst path to -0.64 ps; the leaf
clock buffer of that register, ``clkbuf_leaf_15_clk_regs`` (21 registers), then went from SLVT to
LVT, which clocks them later: setup TNS -0.64 to 0, hold +9.94 ps unchanged, worst setup +1.59 ps.
No launching register was swapped. Design area 12,889 um2 at the second pass.

Run *tile sign-off 12*
----------------------

``signoff run signoff/tile.toml -j 6 --record`` on the final tile at commit 2bd5102: **SIGNOFF
FAIL**, 27 checks passing; ``clocks`` failed only on the pending row ``tile:clocks:slew/*``, under
which nothing failed any more ("remove the row"). The clock-pin slew was 36.1 ps at TT against 60 ps,
0 of 6,799 pins over.

Run *tile sign-off 13*
----------------------

The same command after the row was removed from ``signoff/pending``: **SIGNOFF PASS**, 28 checks
passing (not applicable: frozen, antenna, rebuilt, levels, faults, record). Its figures stand in
``runs/signoff.csv`` as the tile's latest.

- Setup +1.59 ps at SS in func (``u_int_pipe/ex_vector_store`` into
  ``u_vector_unit/u_regfile/g_row[1].g_half[0].value[3]``), +71.7 ps at TT and +105.3 ps at FF (both
  ``rx_flit[66]`` into ``recv_ready``); +4.49 ns in shift. Hold +9.94 ps at FF (an input-queue
  register into a register-file scan input), +14.2 ps at TT, +21.6 ps at SS.
- Clocks: slew at the clock pins 36.1 ps at TT (limit 60 ps); port registers at a mean of 225.0 ps at
  SS, the farthest 19.6 ps from it (limit 53.3 ps); 174.4 ps at TT, 148.7 ps at FF. Clock power
  4.34 mW (4.09 mW in run *tile sign-off 11*).
- Slew and capacitance: no pin over at any corner; worst slew 0.3085 ns against 0.32 ns, on a
  register's scan enable.
- IR drop: VDD 0.426%, VSS 0.402% (limit 0.6% at the tile) at 42.7 mW.
- DRC: no class beyond stock in 46 of 228 windows (23,150 stock markers in 13 rules); LVS passes
  (metal traced to the cells' pins, no device deck); routing passes.
- Mutants: 30 of 30, and 18 of 20 in control logic. Coverage 100% of lines and branches.
- Wire 505,970 um; cell area 7,200.6 um2.

Own checks on the final database: SLVT 28.7% of 50,990 cells (``make check-vt``, limit 32%, PASS);
utilization 49.3% of the free area (``make check-utilization``, FAIL against 56% within 3 points;
pending row ``tile_utilization``); scan shift through both chains (3,400 and 3,399 flops) passes
(``make check-scan``). The clock-tree stage to the final GDS took about 35 minutes at eight threads
apart from the stopped tries.
