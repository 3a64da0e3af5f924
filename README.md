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
tile of run *tile route 7* (M2 blue, M3 green, M4 red, M5 yellow, banks at
both sides), drawn from its GDS by `make tile-image`. Later cluster runs
placed the tiles and the spine in the same places; their own placements were
not drawn.

**Status: not signed off.** Both levels are routed to GDS at full size, with
scan chains stitched, and every check of `signoff` has been run on each level.

The tile (outline 113.4 x 185.22 um) was rebuilt in run *tile route 7*
(commit 1a6b81c; final stage and views again at d5247a1), with the scoreboard
array `vector_wait_q` declared packed and the ECO stage in the tile's chain.
It routes with no router marker. Its full `signoff` run (run *tile sign-off
7*, commit d5247a1, `runs/signoff.csv`) gives SIGNOFF FAIL only because the
pending row for the `rtl` check of run *tile sign-off 6* had nothing left to
hold (the row is now removed; every register is proved equal to the RTL), with
25 checks passing and two open: setup -14.9 ps in 60 endpoints (TNS -0.37 ns)
on the channel unit's input-queue path, and 18 pins over the slew limit at SS,
all loads of one register-file net. Hold is met at every corner (+9.5 ps at
FF). Against run *tile sign-off 6*: setup -23.2 ps in 187 endpoints, hold
-4.6 ps in 30, 98 slew pins, and the `rtl` check failing on register pairing.

The cluster (outline 500 x 450 um) was last built in run *cluster route 6*
(commit f63c6d8) on the tile of run *tile route 6*: after its ECO stage,
setup -4.06 ps, hold +9.83 ps and no router marker. Its full sign-off run
(run *cluster sign-off 4*) was cut off before IR drop, DRC, levels, goals and
record reported; of the rest, 22 checks passed, slack was open at -6.8 ps (one
`scan_in` path into tile 2) and the grid check failed on 32 supply pins of
port buffers on no net. Both causes are fixed in the placement stage (commits
1a6b81c and the one after it) but not yet built. The cluster has not been
built on the tile of run *tile route 7*; its flat timing, IR-drop sum and
flat gate-level BIST were last run in run *cluster sign-off 2* (tile of run
*tile route 2*). Every check still open is listed in `signoff/pending`.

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
figures are from run *tile route 7* and its full sign-off run (run *tile
sign-off 7*, commit d5247a1, `runs/signoff.csv`). The cluster's timing,
routing and own-check figures are from run *cluster route 6* (commit f63c6d8,
tile of run *tile route 6*) and its cut-off sign-off run (run *cluster
sign-off 4*); its DRC and IR-drop figures, flat timing, IR-drop sum and flat
gate-level BIST are from run *cluster sign-off 2* (flow scripts of commit
73dc446, tile of run *tile route 2*), not run since.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup at 937.5 MHz, SS, 5% OCV, 32 ps | met at sign-off | tile -14.9 ps (60 endpoints, TNS -0.37 ns), from the link input queue through the store write port and the local store back into the input queue; cluster -6.8 ps in 1 endpoint (`scan_in[5]` into tile 2); flat (tile of run *tile route 2*) -83.5 ps, the tile's own path in every copy | tile sign-off 7, cluster sign-off 4, cluster sign-off 2 (flat) | open |
| Hold, FF, 8 ps | met | tile met, +9.5 ps; cluster met; flat (tile of run *tile route 2*) -2.2 ps in 32 endpoints, the tile's own; tile inputs +44.1 ps at worst | tile sign-off 7, cluster sign-off 4, cluster sign-off 2 (flat) | met at each level; flat not run again |
| Slew and capacitance | Liberty's and the SDC's limits | tile: 18 pins over 320 ps at SS (worst 0.41 ns), all loads of one register-file net, no capacitance miss; cluster: none | tile sign-off 7, cluster sign-off 4 | open (tile) |
| Tile clock tree | about 200 ps at SS, registers within 20 ps | latency 228 ps and skew 53 ps at SS at sign-off, port registers within 21 ps of their mean (sign-off's clocks check passes); registers at 218 to 269 ps on the final global routes | tile sign-off 7, tile route 7 | over budget |
| Cluster clock tree | tile pins matched, spine registers at the tiles' register latency | tile pins 270.0 to 271.4 ps and registers 490 to 530 ps after the tree (route 5); sign-off's clocks check passes | cluster route 5, cluster sign-off 4 | met |
| Tile routing | no router marker | no marker after detailed routing and after the ECO stage; 509,158 um of wire and 723,664 vias; sign-off's routing check passes | tile route 7, tile sign-off 7 | met |
| Cluster routing | no router marker | no overflow, no marker after detailed routing and after the ECO stage; 557,894 um and 539,737 vias; sign-off's routing check passes | cluster route 6, cluster sign-off 4 | met |
| Scan | every chain shifts on the final netlist | tile: 2 chains of 3,400 and 3,399 flops pass (tile route 7); cluster: all 18 chains pass (16 through the tiles, the cluster's own `clk` and `cfg_clk` chains, the latter of 95 flops) on run *cluster route 6* | tile route 7, cluster route 6 | met |
| Throughput | 16 MACs a cycle in the cluster | 16.000 | bench `workload` | met on RTL |
| Flits | one a cycle each way per tile | 1.000 (lowest of 16 rates) | bench `workload` | met on RTL |
| Load-to-use | at most 4 cycles | 4 | bench `latency` | met on RTL |
| Tile to tile | at most 6 cycles | 5 | bench `latency` | met on RTL |
| BIST | 64 banks pass on the final netlist | 64 on the flat final netlists of both levels (tile of run *tile route 2*), four runs (`make check-gate-bist`); the tile's fault run finds its bank | cluster sign-off 2, tile sign-off 3 | met on older netlists |
| Coverage | 90% of lines and branches | cluster 99.8% and 99.8%, tile 100% and 100% | cluster sign-off 4, tile sign-off 7 | met |
| Mutants | 85% of 30, 70% of 20 in control logic | cluster 30 and 19, tile 30 and 18 | cluster sign-off 4, tile sign-off 7 | met; survivors listed below |
| SLVT share | at most 32% of cells | tile 27.9% of 52,476 cells, cluster 24.6% of 39,709 cells | `make check-vt` on tile route 7 and cluster route 6 | met |
| Tile utilization | 56% of the free area | 50.3% routed; outlines of 102.6 and 105.3 um overflowed in global routing (run *tile route 3*) | `make check-utilization` on tile route 7 | open |
| Static IR drop | 3% per rail at 1.25 x peak | summed at 1.25 x: VDD 1.92%, VSS 1.80% (`make check-ir-sum`, tile of run *tile sign-off 3* with the cluster grid of run *cluster sign-off 2*; not run again); tile 0.42% at 42.8 mW (run *tile sign-off 7*); cluster grid VDD 1.12% and VSS 1.04% at 337.8 mW (run *cluster sign-off 2*) | tile sign-off 7, cluster sign-off 2 | met on older runs |
| DRC and LVS | no class beyond a stock block's | tile: no class beyond stock (24,700 stock markers), LVS passes (run *tile sign-off 7*); cluster: LVS passes (run *cluster sign-off 4*), DRC no class beyond stock in 450 of 2,250 windows (run *cluster sign-off 2*) | tile sign-off 7, cluster sign-off 4 and 2 | met |
| Tile cells | planned 27,000 (limit 1.5 x 54,000) | 47,877 synthesized, 52,476 placed | tile sign-off 7 | within the size limit |
| Cluster own cells | planned 15,000 (limit 1.5 x 30,000) | 32,170 synthesized | *First synthesis* record | within the size limit |

## What is closed and what is open

Closed: specification, interface and integration documents; design review
with 21 cases; both Murphi models (`make model`, outside CI); the
reference model and assembler; full RTL, frozen; the self-checking testbench
with coverage above the bar; constraints by mode for both levels; both levels
placed, routed and streamed to GDS, with the misses listed below; the tile's
ECO stage in its chain; the tile's sign-off checks for placement, grid,
structure, equivalence, RTL match, crossings, constraints, clocks, hold,
power, IR drop, routing, DRC, LVS, gate-level simulation, coverage and mutants
(run *tile sign-off 7*); the cluster's clock trunk, routing without a marker,
its ECO stage and GDS, and its sign-off checks for equivalence, RTL match,
bench, coverage, mutants, structure, crossings, gate-level simulation,
placement, macros, LVS, power, parasitics, corners, clocks, constraints and
electrical (run *cluster sign-off 4*); the hand-off views (`make handoff`);
the project's own checks for SLVT share, utilization, four-state reset, scan
shift and flat gate-level BIST, and the scripts for flat timing and the
IR-drop sum.

Open: the tile's setup (-14.9 ps) and slew (18 pins on one net) on extracted
wires (run *tile sign-off 7*); the tile tree's spread over its 20 ps band;
tile utilization below 56%, where narrower outlines did not route; the
cluster's rebuild on the tile of run *tile route 7*, with the fixes for its
grid and `scan_in` misses of run *cluster sign-off 4*, and a full sign-off run
of it with IR drop and DRC, then flat timing, the IR-drop sum and flat
gate-level BIST on it; the cluster's levels check, which waits for the tile to
pass. `signoff/pending` lists each row.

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
- The tile's registers are clocked over a 51 ps spread on global routes
  (218 to 269 ps, run *tile route 7*; 46 ps in run *tile route 5*), against a 20 ps band: a register-file half-row's gate
  drives 32 flops spread over up to 72 um. Its clock pin is narrowed after
  routing, because `pins.tcl` still places it two minimum widths wide.
- The ECO stage reroutes routed nets that meet a cell pin away from its
  access points (run *tile ECO 4*); it does not check top-level ports, and
  its own routing may leave such wire ends too.
- On global routes `repair_design` judges far fewer pins over the slew limit
  than the timer reports (6 of 63 on the tile of run *tile route 3*, record
  *Tile setup paths 1*); the cause was not found, and the tile's slew misses
  go to the detailed router. In the ECO stage of run *tile route 7* it found
  14 nets where the timer counted 66 pins, and left 18 far loads of one
  register-file net (a `BUFx6f` driving 26 inputs over 40 fF of wire) over the
  limit; in a scratch session it "repaired" that net with no buffer and no
  resize, having judged it on its placement estimate.
- The tile's worst setup path in runs *tile sign-off 5* and *6* ran from
  `store_reg` through port 4 into the move data, which reaches a row only
  when port 4 follows the move's own select: the path is structural only. It
  is timed, not excepted; in run *tile sign-off 7* it meets setup.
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
  *tile route 3* (run *tile ECO 4*); in the tile's chain (run *tile route
  7*) it took setup from -29.8 to -14.9 ps and hold from +3.9 to +9.5 ps on
  the extraction; on the
  cluster it cleared 67 slew misses but, at a 20% slew margin, buffered nets
  that met the limit and took 64 reset paths from +2.8 to -33.2 ps and
  `scan_out[6]` from +59.8 to -23.1 ps (run *cluster sign-off 2*, record
  *Cluster slack analysis 1*).
- The cluster's DRC runs on 450 windows of 10 um, a fifth of the die, and
  took 2 hours 8 minutes of a sign-off run at 12 cores; the other four
  fifths have not been checked.
- Up to commit d5247a1, `make build/tile/6_final.gds` (and so `make
  signoff`, which asks for the final GDS) made the final stage write its
  database under the GDS's name and then move it over the GDS; the views
  were then written from the clock-tree database. Runs named before run
  *tile route 7* were made with `make tile-final`, which asks for the
  database first and was not affected.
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
