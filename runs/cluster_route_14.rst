Cluster route 14: link value, SRAM bank corner derates, bank power
==================================================================

Both levels built again from an empty ``build/`` at commit 1ec6cc8. It differs from commit
83b42a7 (run *cluster route 13*) in the RTL (``JAL`` and ``JALR`` link the 14-bit program counter
plus four without wrapping; before, an instruction at 0x3FFC linked 0), in the tile's constraints
(the SRAM banks take corner derates derived from the kit's own cells, *Tringa physical flow*,
section "SRAM corner factors": late delay 1.623, early 0.657, setup check 1.584, hold check 1.485,
in place of 0.90 and 1.10 on their delays only), in the sign-off power tables (each bank counted at
3.0 mW) and in the hand-off recipe.

Commands: ``make build/tile/6_final.gds NUM_CORES=8``, ``make tile-abstract NUM_CORES=8``, ``make
build/cluster/6_final.gds NUM_CORES=8``.

The tile: run *tile route 14*
-----------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - placement (detailed)
     - -1.76
     - -10.37
   * - clock tree, repaired (2,827 hold buffers)
     - -6.59
     - +8.36
   * - global route, after its repair (no overflow)
     - -18.57
     - +10.00
   * - detailed route, extracted (ECO's first report; 109 slew pins)
     - -45.01
     - -5.97
   * - first ECO pass
     - -8.63
     - +6.22
   * - second ECO pass
     - -2.76
     - +9.99
   * - threshold stage (``recv_ready`` to SLVT)
     - +6.01
     - +9.99

Detailed routing: violations by iteration 27,373, 8,567, 8,261, 598, 35, 7, 7, then **0**;
506,543 um of wire. The worst setup path after the ECO passes was again ``rx_valid`` into
``u_channel_unit/recv_ready``; the worst hold path after the first pass ended at a bank's
``wd_in`` (hold check 74 ps with the derate), +6.22 ps, and the second pass took it to the margin.

Run *tile sign-off 15* (``signoff run signoff/tile.toml -j 6``): every check passed except
``record``, which read 45.602 mW against the 42.666 mW recorded, the 2.8 mW that the bank power
adds. ``signoff run signoff/tile.toml -j 4 --record --only power --out build/signoff/tile.record``
then wrote 45.602 mW into ``runs/signoff.csv``. Run *tile sign-off 16* (the same command as 15):
**SIGNOFF PASS**, 29 checks: setup +5.936 ps at SS, hold +9.985 ps at FF, 507,366 um of wire, IR
drop 0.485% (3.39 mV), clock-pin slew 48.6 ps at TT, DRC no class beyond stock in 46 of 228
windows (23,238 stock markers). Own checks on the final tile: SLVT 28.5% of 51,014 cells (PASS),
utilization 49.3% (FAIL against 56% within 3 points, as before).

``make check-bank-timing`` on the flow's final netlist and SPEF, all figures estimates:

.. code-block:: text

   slow: into banks   setup   40.35  input queue entry[0][68] -> bank[5] wd_in[0]
         into banks   hold    97.22
         out of banks setup  321.74  bank[4] rd_out[57] -> march BIST bist_fail[4]
         out of banks hold   159.87
   fast: into banks   setup  419.49
         into banks   hold    10.37  input queue entry[0][24] -> bank[4] wd_in[24]
         out of banks setup  453.03
         out of banks hold   134.56  bank[1] rd_out[22] -> march BIST bist_fail[1]

No bank pin fails at either corner. The tile's worst setup (+6.49 ps there) and hold (+9.99 ps)
are on other paths.

The cluster: run *cluster route 14*
-----------------------------------

On the new tile's views: clock tree repaired to hold +9.31 ps; global route with its repair setup
+1.71 ps and hold +10.02 ps; detailed route ended with 0 violations; after the ECO passes and the
scan port stage, setup +1.84 ps and hold +10.01 ps on its own extraction. Its sign-off run, flat
timing, the IR-drop sum, gate-level BIST, the scan checks and ``make handoff`` had not run on it
when this record was written.

Run *cluster sign-off 12* (``signoff run signoff/cluster.toml -j 14``), read before it ended: lock,
size, structure, design, equiv, bench, coverage, rtl, placement, gatesim, crossings, mutants, grid,
lvs, macros, parasitics, slack (30 of 30), corners passed; **electrical failed**: 6 pins over the
0.32 ns slew limit at SS in func and shift, the worst
``u_switch/g_input[7].g_tile.u_fifo/g_entry[1].stored[24]$_DFF_P_/D`` at 0.3206 ns. Power, IR and
DRC had not ended when this record was written.
