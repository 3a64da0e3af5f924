# Tringa compute cluster

Tringa is a message-passing SIMD compute cluster for AI inference, built in
the ASAP7 kit for a 937.5 MHz core clock. A cluster holds eight tiles, a 9x9
credit-based flit switch, an AXI4-Lite register block and a BIST sequencer.
Each tile is a dual-issue RV32I core with BF16/FP32 vector lanes (`LANES` = 2),
a 16 KB local store in eight SRAM banks, and a channel unit. The `tile`
partition is hardened once and placed eight times under the `cluster` top,
which is 500 x 450 um.

![Placed cluster](doc/images/cluster_placed.png) ![Routed tile](doc/images/tile_routed.png)

The pictures are the placed 500 x 450 um cluster of run *cluster route 3*
(tiles blue, register block red, switch green, mesh port orange, other cells
grey), drawn by `flow/scripts/cluster_image.tcl` during `make cluster-place`, and the routed
tile of run *tile route 5* (M2 blue, M3 green, M4 red, M5 yellow, banks at
both sides), drawn from its GDS by `make tile-image`. Run *cluster route 4*
placed the cluster exactly as run *cluster route 3* did; the placement of run
*cluster route 5*, which sizes the `scan_in` chains, was not drawn.

**Status: not signed off.** Newest runs (commit b93411d): tile route 6 and its full sign-off (record *Tile route 6*: setup -23.2 ps, hold -4.6 ps, 98 slew pins, rtl check failing on register pairing), and cluster route 6 on that tile (setup -4.1 ps after its ECO stage; its sign-off run 4 was cut off after slack -6.8 ps and a grid miss); the paragraphs below predate them. Both levels are routed to GDS at full size, with
scan chains stitched. The tile was rebuilt in run *tile route 5* (commit
977ba1e) with RTL changes from the setup paths of run *tile sign-off 3*
(record *Tile setup paths 1*): one-hot registered read selects for the vector
register file, its store-and-move port selected by a register instead of the
late kill, and the link input queue and receive FIFO loaded without the late
valid; its clock-tree stage now rebuilds the reset tree by location. It
routes with no router marker. Its full `signoff` run (run *tile sign-off 5*)
gives SIGNOFF OPEN: 26 checks pass, and slack and electrical are open: setup
-63.2 ps in 524 endpoints, TNS -8.3 ns (was -72.8 ps in 1,510, TNS -28.3 ns),
hold -3.6 ps in 8 endpoints (was -4.6 ps in 20), and 405 pins over the slew
limit at SS (was 270), 150 of them the loads of one tie cell. That tie cell
drives the read logic behind port 3's 15 constant row selects, which
synthesis kept because the register file is a module of its own.

Two more RTL changes from that run are committed but **not yet built**: port
3 takes a select by pair (no constant selects; synthesized alone, 44,959
cells instead of 46,322), and the register-file rows select their write data
load, then lane, then move, so that a move's kill from a branch resolved in
EX reaches only the rows' clock gates (96 setup endpoints went through it). The
testbench, coverage and mutants pass on them (record *Tile route 5*, section
*Next changes*). Run *tile route 6* builds the tile with them (commit
85d841a); its record holds the stages finished so far (on the final global routes:
setup -3.6 ps, hold +10.0 ps, no overflow and no pin over the slew limit,
against -22.8 ps and 165 pins in run *tile route 5*). The tile's figures below are those of commit 977ba1e.

The cluster was rebuilt in run *cluster route 5* (scripts of commit a16daf6)
on the tile of run *tile route 3*, with its reset trees rebuilt by location,
its long `scan_in` repeater chains sized for M6, and a 5% slew margin in its
ECO stage. After its ECO stage it has setup -2.80 ps in one endpoint, hold
+9.82 ps and no slew miss, and `signoff` on slack, electrical and clocks
only (run *cluster sign-off 3 (partial)*) agrees: setup -2.8 ps in one
endpoint, of 15,205, inside the register block, hold met, electrical passes
(run *cluster sign-off 2*, the last full run, missed setup by 33.2 ps on the
reset and scan ports). The cluster has not been rebuilt on the tile of run
*tile route 5*, and its full sign-off, flat timing, IR-drop sum and flat
gate-level BIST were not run again: those figures below are from run
*cluster sign-off 2* (tile of run *tile route 2*). Every check still open is
listed in `signoff/pending`.

**RTL freeze** is declared at commit 9b9757d (the RTL itself last changed in
b408154). From here on, an RTL change needs a reason from a
report, a review case or a failing test. Changes since, each with its reason:
the tile assertions wait for a first reset, for the gate-level simulation
that failed in run *cluster sign-off 2* (record *Cluster gate-level
simulation 1*; no gate changes); the vector register file's read selects,
port 4's select, `store_reg`'s select and the link loads (commit b294275),
for the setup misses of run *tile sign-off 3* (record *Tile setup paths 1*);
port 3's select by pair and the rows' write-data select, for the slew and
setup misses of run *tile sign-off 5* (record *Tile route 5*); the scoreboard
array `vector_wait_q` of `fetch_issue` declared packed (commit 1a6b81c, no
change of function), because synthesis had inferred the unpacked array as a
memory of two 64-bit words whose register bits no longer paired by name with
the RTL's, which failed sign-off's `rtl` check in run *tile sign-off 6*.

## Targets

Figures are from the runs named, listed in `runs/runs.rst`. The tile's
sign-off figures are from `signoff run signoff/tile.toml --record` on the
tile of run *tile route 5* (run *tile sign-off 5*, RTL and scripts of commit
977ba1e; `runs/signoff.csv`). The cluster's timing and electrical figures
are from run *cluster route 5* (scripts of commit a16daf6, tile of run *tile
route 3*) and its sign-off run of slack, electrical and clocks (run *cluster
sign-off 3 (partial)*). Its other figures are from run *cluster route 4* on
the scripts of commit 73dc446, and from its full sign-off run, flat timing,
IR-drop sum, scan shift and gate-level BIST (run *cluster sign-off 2*,
started at commit 3323460, whose flow scripts are those of 73dc446), all on
the tile of run *tile route 2*.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup at 937.5 MHz, SS, 5% OCV, 32 ps | met at sign-off | tile -63.2 ps (524 endpoints, TNS -8.3 ns), from `ex_vector_store` through `store_reg` and port 4 of the vector register file into its rows; cluster -2.8 ps in 1 endpoint (register block), on the tile of run *tile route 3*; flat (tile of run *tile route 2*) -83.5 ps, the tile's own path in every copy | tile sign-off 5, cluster sign-off 3 (partial), cluster sign-off 2 (flat) | open |
| Hold, FF, 8 ps | met | tile -3.6 ps in 8 endpoints (`rx_flit` into the link input queue); cluster met; flat (tile of run *tile route 2*) -2.2 ps in 32 endpoints, the tile's own; tile inputs +44.1 ps at worst | tile sign-off 5, cluster sign-off 3 (partial), cluster sign-off 2 (flat) | open (tile) |
| Slew and capacitance | Liberty's and the SDC's limits | tile: 405 pins over 320 ps at SS (worst 1.68 ns; 150 on one tie cell, in the vector register file), no capacitance miss; cluster: none | tile sign-off 5, cluster sign-off 3 (partial) | open (tile) |
| Tile clock tree | about 200 ps at SS, registers within 20 ps | registers at 220 to 266 ps on the final global routes (221 to 271 ps in run *tile route 3*, 257 to 307 ps in run *tile route 2*); at sign-off 233 ps latency and 41 ps skew at SS; sign-off's clocks check passes | tile route 5, tile sign-off 5 | over budget |
| Cluster clock tree | tile pins matched, spine registers at the tiles' register latency | tile pins 290.9 to 292.4 ps, spine registers 535 to 574 ps against 554 ps, `cfg_clk` 567 to 571 ps after the tree; on global routes the tiles' registers came about 25 ps ahead of the spine's (route 4); tile pins 270.0 to 271.4 ps and registers 490 to 530 ps after the tree, and sign-off's clocks check passes (route 5) | cluster route 3, 4 and 5, cluster sign-off 3 (partial) | met before routing |
| Tile routing | no router marker | no marker, 522,790 um of wire and 748,181 vias (run *tile route 2* left 6 at bank pins, before the bank gap); sign-off's routing check passes | tile route 5, tile sign-off 5 | met |
| Cluster routing | no router marker | 13,062 overflowing gcells on a 29.6 um spine (route 2); on a 79.6 um spine no overflow and no marker, 556,139 um and 538,418 vias, and no marker after the ECO stage (route 4); again no overflow and no marker before and after the ECO stage, 556,369 um and 539,747 vias (route 5); sign-off's routing check passes (route 4) | cluster route 2, 4 and 5, cluster sign-off 2 | met |
| Scan | every chain shifts on the final netlist | tile: 2 chains of 3,400 and 3,399 flops pass on run *tile route 5*; cluster: all 18 chains pass (16 through the tiles, 7,137 `clk` and 95 `cfg_clk` flops of its own) on run *cluster route 5* (tile of run *tile route 3*), as on run *cluster sign-off 2*, the tiles taken at their chain lengths (`tools/scan_shift.sh`) | tile route 5, cluster route 5 | met |
| Throughput | 16 MACs a cycle in the cluster | 16.000 | bench `workload` | met on RTL |
| Flits | one a cycle each way per tile | 1.000 (lowest of 16 rates) | bench `workload` | met on RTL |
| Load-to-use | at most 4 cycles | 4 | bench `latency` | met on RTL |
| Tile to tile | at most 6 cycles | 5 | bench `latency` | met on RTL |
| BIST | 64 banks pass on the final netlist | 64 on the flat final netlists of both levels (tile of run *tile route 2*), four runs (`make check-gate-bist`); the tile's fault run finds its bank | cluster sign-off 2, tile sign-off 3 | met |
| Coverage | 90% of lines and branches | cluster 99.8% and 99.8%, tile 100% and 100% | `signoff --only coverage`, tile sign-off 5 | met |
| Mutants | 85% of 30, 70% of 20 in control logic | cluster 30 and 19, tile 30 and 17 | `signoff --only mutants`, tile sign-off 5 | met; survivors listed below |
| SLVT share | at most 32% of cells | tile 25.7% of 51,332 cells routed (run *tile route 5*), cluster 24.8% of 39,719 cells routed (run *cluster route 4*) | `make check-vt`, cluster sign-off 2 | met |
| Tile utilization | 56% of the free area | 49.8% routed (run *tile route 5*); outlines of 102.6 and 105.3 um overflowed in global routing (run *tile route 3*) | `make check-utilization`, tile route 5 | open |
| Static IR drop | 3% per rail at 1.25 x peak | summed at 1.25 x: VDD 1.92%, VSS 1.80% (`make check-ir-sum`, tile of run *tile sign-off 3* with the cluster grid of run *cluster sign-off 2*; not run again); tile VDD 0.40% and VSS 0.43% at 40.7 mW (run *tile sign-off 5*); cluster grid VDD 1.12% and VSS 1.04% at 337.8 mW, against its 1.8% share (VDD was 4.21% before the grid reached the spine's first rail) | tile sign-off 5, cluster sign-off 2 | met |
| DRC and LVS | no class beyond a stock block's | tile: no class beyond stock in 46 of 228 windows (28,733 markers in 14 stock classes); cluster: no class beyond stock in 450 of 2,250 windows (419,112 markers in 18 stock classes); LVS passes at both levels (traced without a device deck) | tile sign-off 5, cluster sign-off 2 | met |
| Tile cells | planned 27,000 (limit 1.5 x 54,000) | 46,314 synthesized, 51,332 placed | tile sign-off 5 | within the size limit |
| Cluster own cells | planned 15,000 (limit 1.5 x 30,000) | 32,170 synthesized | *First synthesis* record | within the size limit |

## What is closed and what is open

Closed: specification, interface and integration documents; design review
with 21 cases; both Murphi models (`make model`, outside CI); the
reference model and assembler; full RTL, frozen; the self-checking testbench
with coverage above the bar; constraints by mode for both levels; both levels
placed, routed and streamed to GDS, with the misses listed below; the tile's
sign-off checks for placement, grid, structure, equivalence, crossings,
constraints, clocks, power, IR drop, routing, DRC, LVS, gate-level simulation,
coverage and mutants (run *tile sign-off 5*); the cluster's clock trunk, routing without a marker,
its ECO stage and GDS, and its sign-off checks for equivalence, bench,
coverage, mutants, structure, crossings, placement, grid, macros, LVS, power,
parasitics, corners and electrical (run *cluster sign-off 2*; electrical and
clocks again in run *cluster sign-off 3 (partial)*); the hand-off
views (`make handoff`); flat timing of both levels at both corners; flat
gate-level BIST and scan shift on the final netlists; the project's own
checks for SLVT share, utilization, four-state reset, scan shift and flat
gate-level BIST, and the scripts for flat timing and the IR-drop sum.

Open: the tile's setup (-63 ps), hold (-4 ps) and slew (405 pins) on
extracted wires (run *tile sign-off 5*), with two RTL changes for them
committed but not yet built; its ECO stage, which is not in the tile's chain
(on the tile of run *tile route 3* it routed with no marker but left setup at
-85.8 ps, run *tile ECO 4*); the tile tree's spread over its 20 ps band; tile
utilization below 56%, where narrower outlines did not route; the cluster's
setup (-2.8 ps in one endpoint in run *cluster sign-off 3 (partial)*), its
rebuild on the current tile and a full sign-off run of it, with flat timing,
the IR-drop sum and flat gate-level BIST again; the cluster's levels check,
which waits for the tile to pass. `signoff/pending` lists each row.

Known weaknesses:

- Mutants that survive the bench, each explained in `doc/verification.rst`:
  at the cluster the `!bist_busy` guard on the local store's `hold_issue`; at
  the tile a change to when a blocked fetch is served, a vector scoreboard
  count without reset, and a change to `branch_mispredict` that no output
  shows.
- The AXI readies are registers, so a handshake at the first `cfg_clk` edge
  at which `rst_n` is low still completes; its write has no effect. The
  interface document states this one-edge window.
- The cluster's gate-level simulation in `signoff` starts its registers at
  random or all-ones values. Each tile's `rst_n` is the output of the
  cluster's tile reset register (`tile_reset`), which has a synchronous reset,
  so at the first `clk` edge it still holds its power-on value and may read
  1. The tiles' assertions now wait for a first reset (`reset_seen`); the
  tile's registers still hold power-on values for that one edge, which no
  output shows, since the tiles are held in reset from the second edge.
- `rst_n` and the scan ports reach the far tiles and the switch's FIFOs over
  up to 400 um of spine in the half period that the functional mode gives
  them. They missed by up to 33 ps in run *cluster sign-off 2*, and meet in
  run *cluster sign-off 3 (partial)*, with the reset trees rebuilt by location
  and the `scan_in` chains sized; the tile's view times its scan arcs whatever
  `scan_en` is.
- The tile is 1.7 times its planned cell count, mostly in the vector register
  file's five read and three write ports (*First synthesis* record).
- The tile's registers are clocked over a 46 ps spread on global routes
  (run *tile route 5*; 49 ps in run *tile route 3*), against a 20 ps band: a register-file half-row's gate
  drives 32 flops spread over up to 72 um. Its clock pin is narrowed after
  routing, because `pins.tcl` still places it two minimum widths wide.
- The ECO stage reroutes routed nets that meet a cell pin away from its
  access points (run *tile ECO 4*); it does not check top-level ports, and
  its own routing may leave such wire ends too.
- On global routes `repair_design` judges far fewer pins over the slew limit
  than the timer reports (6 of 63 on the tile of run *tile route 3*, record
  *Tile setup paths 1*); the cause was not found, and the tile's slew misses
  go to the detailed router.
- The tile's worst setup path (run *tile sign-off 5*) runs from `store_reg`
  through port 4 into the move data, which reaches a row only when port 4
  follows the move's own select: the path is structural only. It is timed,
  not excepted.
- The read-select flops have only an inverted output, so an `INVx1` drives
  each select net; several are among the tile's slew misses.
- The global-route script is stamped at both levels, so an edit to it makes
  `make cluster-final` route the tile again. In run *cluster route 5* that
  rebuild was stopped and the cluster's final stage run by hand with the
  recipe's command.
- The cluster's `cfg_clk` reaches its registers through a chain of 32 buffers
  that matches it to `clk`, so on-chip variation on that chain adds to the
  crossing's skew.
- `flow/scripts/cluster_trunk.tcl` repeats the delay loop of
  `flow/scripts/clock_balance.tcl`, because every tile stage stamps the
  latter and an edit would route the tile again; the tile was rebuilt in run
  *tile route 3* without merging them.
- The ECO stage estimates the nets that it changes from placement, which is
  optimistic: on the tile, setup went from -85.3 to -64.1 ps with hold at
  -2.5 ps (run *tile ECO 1*), and to -142.4 ps with hold met once slew margins
  made `repair_design` build a wide buffer tree (run *tile ECO 2*), and to
  -85.8 ps with hold met and 89 slew pins left on the rebuilt tile of run
  *tile route 3* (run *tile ECO 4*); on the
  cluster it cleared 67 slew misses but, at a 20% slew margin, buffered nets
  that met the limit and took 64 reset paths from +2.8 to -33.2 ps and
  `scan_out[6]` from +59.8 to -23.1 ps (run *cluster sign-off 2*, record
  *Cluster slack analysis 1*).
- The cluster's DRC runs on 450 windows of 10 um, a fifth of the die, and
  took 2 hours 8 minutes of a sign-off run at 12 cores; the other four
  fifths have not been checked.
- CI takes 21 to 37 minutes, over its 20-minute aim.
- The Makefile's comment allows the tile's views to come from its clock-tree
  database (`4_cts.odb`) so that the cluster can start early, but such views
  stop the cluster's global route with DRT-0073: the tile's clock pin is
  narrowed only after routing. The cluster is built on the final tile's views.
- Two tries of run *tile route 6* from the same commit and thread count
  repeated synthesis, placement and the clock tree exactly but read -3.60 and
  +0.31 ps at the end of global routing; the cause was not looked for.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | the plan of record: instruction set, pipeline, switch, registers, floorplan, clocking |
| doc/interface.rst | every port and register of both levels, contention and reset behaviour |
| doc/integration.rst | clocks, resets, mesh link and power for chip integration |
| doc/design_review.rst | review cases and the test or run that covers each |
| doc/protocol_models.rst | the Murphi models of the link and the issue stage |
| doc/reference_model.rst | assembler, reference model and the kernel's issue schedule |
| doc/verification.rst | testbench runs and what each covers |
| doc/flow.rst | the physical flow, floorplans and derived sizes |
| doc/checks.rst | the project's own checks |
| runs/ | run table and records |

## Tools

The project's sign-off is the installed `signoff` command; only its
SIGNOFF PASS signs a level off. The project also needs
OpenROAD-flow-scripts with its asap7 platform, Yosys (with `read_slang`),
OpenROAD, Verilator, Icarus Verilog and Python 3. `make model` needs Debian's
`rumur`.

## Building

| Command | Result |
|---|---|
| `make bench` | the testbench on the RTL through `signoff` |
| `make tile-place`, `make cluster-place` | each level through detailed placement under `build/` |
| `make tile-cts`, `make tile-grt`, `make tile-route`, `make tile-final` | the tile's clock tree, global and detailed routes, final database and GDS |
| `make tile-eco` | the ECO stage on the routed tile |
| `make cluster-cts`, `make cluster-grt`, `make cluster-route`, `make cluster-final` | the cluster's clock trunk and tree, routes, final database and GDS |
| `make tile-abstract`, `make cluster-abstract`, `make handoff` | the tile's views for the cluster, and the cluster's hand-off views |
| `make cluster-power-sources` | the cluster's feed points under its bumps, for sign-off's IR check |
| `make signoff` | every level to GDS, `signoff` on both, then the project's own checks |
| `make checks` | SLVT share, utilization, four-state and scan-shift checks |
| `make check-gate-bist`, `make check-flat-timing`, `make check-ir-sum` | flat gate-level BIST, flat timing and the summed IR drop, on final results |
| `make model` | the two Murphi models |
| `make cases` | regenerates the test programs' images and expected results |

## Test command

    bash .ci/run
