Tile route 3: bank gap, one clock trunk, repair on the final routes
===================================================================

The tile rebuilt from synthesis with the RTL of commit 6fa32e4 (tile assertions that wait for a
first reset; no gate changes) and the scripts of the commit that adds this record: ``make
tile-cts`` and ``make tile-grt`` at seven threads, ``make tile-route`` at eight.

Three changes, each from a finding of run *tile route 2*:

- **Bank gap.** Stacked banks now stand one M4 pitch (0.048 um) apart (``BANK_GAP`` in
  ``flow/tile/place.mk``), because every routing of the abutted stack left six M4 spacing markers
  between a bank's lowest read-data pin and the obstruction of the bank below.
- **Clock tree.** On the final tile of run *tile route 2*, the registers were clocked at 270 to
  320 ps (SS, with the clock port's driver model), and the 200 worst setup paths ran between the
  gated and the ungated trees, which shared only the clock port: no clock reconvergence
  pessimism removal, about 40 ps lost to the 5% derate. The builder's delay buffers, placed by its
  placement-time estimate, made the register-file rows 10 to 36 ps late on routed wires and
  58 to 65 ps of pure trunk delay. The stage now deletes the builder's delay buffers, puts both
  trees' roots on one buffer halfway from the port, balances each gate driver's branch by
  measurement, brings the ungated registers up to the gated mean from below, feeds the banks from
  one column buffer per side, and builds the H-tree with ``-clustering_unbalance_ratio 0.5``.
- **Repair on the final routes.** A trial of the reworked tree went from -34 ps after repair on
  global routes to -130 ps once every net was routed afresh, through bank address nets that now
  ran longer. The global-route stage now repairs setup and hold once more on the fresh routes and
  routes those few changes incrementally.

.. code-block:: text

   Builder delay buffers removed: 7
   Trees moved onto clkbuf_trunk_clk: 1
   Branch round 0: 30 branches -12.7 to 11.8 ps ahead of gated_registers at 232.8 ps, 0.0 ps a buffer
   Branch round 0: 1 branches 19.1 to 19.1 ps ahead of gated_registers at 232.8 ps, 0.0 ps a buffer
   Branch round 1: 1 branches 4.4 to 4.4 ps ahead of gated_registers at 232.8 ps, 14.7 ps a buffer

Clock arrival by group at SS (late, with the port's driver model), in ps:

.. code-block:: text

   (estimate)             group               sinks   min_ps  mean_ps  max_ps
   route 2, global route  ungated_registers    1968    261.9    282.1   303.2
                          gated_registers      4716    253.3    278.2   296.4
   route 3, tree          ungated_registers    1968    213.7    224.9   233.3
                          gated_registers      4716    213.3    229.5   255.5
   route 3, global route  ungated_registers    1968    222.2    235.1   245.7
                          gated_registers      4716    221.4    240.0   270.9
                          clock_gates           118    151.7    166.3   177.6
                          blocks (banks)          8    201.8    212.7   224.1

The insertion delay came down by about 45 ps. The spread of 49 ps is still over the 20 ps band:
the gated registers' late end (270.9 ps) is the half-rows of the register files, whose gate drives
32 flops over up to 72 um.

.. list-table::
   :header-rows: 1

   * - Stage (estimate)
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - detailed placement (placement, ideal clocks)
     - -2.79 ps
     - -12.2 ps
     - +8.55 ps
   * - clock tree, after repair (2,469 hold buffers; 12,867 um2)
     - -22.1 ps
     - -857 ps
     - +4.2 ps
   * - global route, first routes
     - -43.1 ps
     - -13.7 ns
     - -1.8 ps
   * - after repair on those routes
     - -50.5 ps
     - -1.87 ns (endpoints)
     - -4.7 ps
   * - every net routed afresh
     - -54.1 ps
     - -14.1 ns
     - +6.1 ps
   * - after the last repair (37 hold buffers), routed incrementally
     - -35.6 ps
     - -2.77 ns
     - +10.0 ps

Global routing: no overflow; 642,761 um; M3 at 65.6% of its capacity. The worst path after the
last repair is from the input port ``rx_flit[66]`` into the receive FIFO's head register.

Detailed routing (8 threads, 1 h 04 min): violations by iteration 28,379, 9,707, 9,566, 677, 62,
10, 10, 0; **no router marker**, 542,419 um of wire and 751,119 vias. The bank gap removed the six
markers of run *tile route 2*.

Narrower outlines
-----------------

The tile's utilization is 49.3% of its free area against 56%. Two narrower outlines were tried
with the same scripts, in a build of their own, each to global route:

.. list-table::
   :header-rows: 1

   * - Width
     - Placement density
     - Placer's utilization
     - Global route
   * - 102.6 um
     - 0.65
     - 60.2%
     - overflow in 423, 80, 3, 4, 2, 2 gcells at extra iterations 5 to 30; stopped with 34
       overflowing tracks (M5 32, M3 2), M3 at 80.6%, 722,586 um of wire (GRT-0116)
   * - 105.3 um
     - 0.62
     - 57.8%
     - overflow in 1,270, 435, 128, 93, 111 gcells at extra iterations 5 to 25; stopped by
       hand, not converging

Both miss where the register files sit: the five-read, three-write vector register file needs the
tracks that the 113.4 um outline gives it on M2 to M6. The tile stays 113.4 um wide.

Final and sign-off
------------------

``make tile-final`` on the detailed route (six threads; the ECO stage stopped, record *Tile ECO
3*), extracted at both corners: setup -72.8 ps, TNS -33.2 ns; hold -4.55 ps; 270 pins over the slew
limit; 12,929 um2. The worst setup path runs from ``u_fetch_issue/ex_kill`` through the vector
register file's read-address decode, where a ``BUFx2`` that repair placed on global routes drives
a long net with 202 ps of delay.

Run *tile sign-off 3*: ``signoff run signoff/tile.toml -j 10 --record`` on the scripts of commit 7d17d0d,
with the tile's views written from the final database:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1506 s
   PASS  drc          3 of 3 items passed, 1563 s
           note: the deck ran on 46 of the die's 228 windows; --seed draws others
           note: 26897 markers lie in 14 rules that stock blocks break too, and are not judged
   OPEN  electrical   7 of 13 items passed, 469 s
           fail slew/func/SS: 270 pins over; worst u_vector_unit/u_regfile/_20115_/B 0.5548 ns (at most 0.32)
   OPEN  slack        33 of 36 items passed, 481 s
           fail setup/func/SS: -0.072772 ns (at least 0), u_fetch_issue/ex_kill$_SDFF_PN0_/QN to u_vector_unit/u_regfile/g_row[8].g_half[0].value[8]$_DFF_P_/D; 1510 of 14078 endpoints miss, by 28.34 ns in all
           fail hold/func/FF: -0.004555 ns (at least 0), u_channel_unit/u_input_queue/entry[0][55]$_DFFE_PP_/QN to u_vector_unit/u_regfile/g_row[29].g_half[0].value[29]$_DFF_P_/SI; 20 of 14078 endpoints miss, by 0.04533 ns in all
   SIGNOFF OPEN tile (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Other figures of the run: IR drop VDD 0.41% and VSS 0.41% at 39.9 mW; clock latency 230 ps and
skew 51 ps at SS; gate-level simulation, LVS, equivalence and coverage pass; mutants 30 of 30 and 17
of 20. The project's own checks on the final tile: SLVT 23.4% of 49,457 cells (``make check-vt``),
utilization 49.6% (``make check-utilization``), both scan chains of 3,342 flops shift (``make
check-scan``).

Rebuild from a clean build folder
---------------------------------

The build folder was lost with its machine, so the tile was built again from the committed files
of commit cd557c5 (its tile scripts and RTL are those of commits 7d17d0d and 6fa32e4) with
``make tile-final NUM_CORES=8``, ``make tile-abstract NUM_CORES=8`` and ``make tile-image``, in
3 hours 5 minutes from synthesis to the views. Every figure above came out again to the last digit:
setup -22.07 ps and hold +4.23 ps after the tree; -35.57 ps, TNS -2.77 ns and +10.00 ps after the
last repair on global routes; detailed routing with the same violation counts by iteration, ending
with none; and on the final database setup -72.77 ps, TNS -33.20 ns and hold -4.55 ps. The routed
picture (``make tile-image``) is the same file, byte for byte, as ``doc/images/tile_routed.png``. The
final stage ran at eight threads here and at six in the first build, with the same result. Run
*tile sign-off 3* was not repeated on the rebuilt tile.
