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
tile of run *tile route 3* (M2 blue, M3 green, M4 red, M5 yellow, banks at
both sides), drawn from its GDS by `make tile-image`. Run *cluster route 4*
placed the cluster exactly as run *cluster route 3* did.

**Status: not signed off.** Both levels are routed to GDS at full size, with
scan chains stitched. The tile was rebuilt in run *tile route 3* (scripts of
commit 7d17d0d): with a gap between stacked banks it routes with no router
marker, and with one clock trunk for both of its trees its registers are
clocked at 221 to 271 ps on global routes instead of 257 to 307 ps. Its full
`signoff` run (run *tile sign-off 3*) gives SIGNOFF OPEN: 26 checks pass,
and slack (setup -72.8 ps at SS, hold -4.6 ps at FF) and electrical (270
pins over the slew limit at SS, in the vector register file) are open. The
ECO stage now finishes on this tile with no router marker, but leaves setup
at -85.8 ps (run *tile ECO 4*), so the tile's chain keeps the detailed route.

The build folder was lost with its machine. On a new machine `make` built the
tile again from the committed files (commit cd557c5) and every figure of run
*tile route 3* came out the same to the last digit, the routed picture byte
for byte (record *Tile route 3*, section *Rebuild from a clean build
folder*). An analysis of that tile (record *Tile global route and extraction
1*) found that the 270 slew pins were already over on the final global
routes, where the last repair pass did setup and hold only, and that the
worst setup path loses 62 of its 85 ps at the far end of one long
read-address net. A trial that repaired slew and capacitance in that pass too,
with margins, on an estimate whose wire capacitance was scaled to the
extraction, and hold to 20 ps (run *tile route 4*, to global route only)
came out worse: setup -149.6 ps against -35.6 ps on the same estimate, 68
slew pins against 59, through a long detour of the incremental routing. It
was not taken; the committed scripts build the tile of run *tile route 3*.

The cluster has not yet been rebuilt on the tile of run *tile route 3*. Its
figures are from run *cluster route 4* and its full `signoff` run (run
*cluster sign-off 2*), both on the tile of run *tile route 2*: it routes with
no overflow and no router marker, goes through the ECO stage, and passes
every check but slack (33 ps short, on the reset and scan ports' budgets),
gate-level simulation and levels. The gate-level simulation stopped at the
first clock edge on a tile assertion during reset; with the tile assertions
waiting for a first reset, all 22 of its runs pass on the same netlists (run
*cluster gatesim 1*). Of its slack misses, 64 reset paths and the `scan_out`
miss came from buffers that the cluster's ECO put on nets that met the slew
limit; its slew margin is now 5% (commit 7d17d0d). The other eight reset
paths (register block, worst -21.1 ps, behind one low-leakage buffer) and
three `scan_in` paths (worst -13.7 ps, 465 um from the west ports) are not
from the margin: the clock-tree stage now rebuilds the reset trees by
location after setup repair, and the placement stage sizes the long
`scan_in` repeater chains for M6 and keeps repair off them (commit cd557c5).
The two new scripts ran without error on a trial placement of the cluster
(on a tile abstract written from the tile's floorplan); none of the three
changes has been measured on the real cluster yet: a cluster rebuild on
the rebuilt tile was started and stopped in its floorplan stage, to give its
cores to run *tile route 4*, since a changed tile rebuilds the cluster from
its floorplan. Flat timing across both levels shows only the tile's own
misses, and the flat gate-level BIST passes all 64 banks on the final
netlists. Every check still open is listed in `signoff/pending`.

**RTL freeze** is declared at commit 9b9757d (the RTL itself last changed in
b408154). From here on, an RTL change needs a reason from a
report, a review case or a failing test. One change since: the tile
assertions wait for a first reset, for the gate-level simulation that
failed in run *cluster sign-off 2* (record *Cluster gate-level simulation 1*);
it changes no gate.

## Targets

Figures are from the runs named, listed in `runs/runs.rst`. The tile's
sign-off figures are from `signoff run signoff/tile.toml --record` on the
tile of run *tile route 3* (run *tile sign-off 3*, scripts of commit 7d17d0d,
RTL of commit 6fa32e4; `runs/signoff.csv`). The cluster's figures are
from run *cluster route 4* on the scripts of commit 73dc446, and from its full
sign-off run, flat timing, IR-drop sum, scan shift and gate-level BIST (run
*cluster sign-off 2*, started at commit 3323460, whose flow scripts are
those of 73dc446).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup at 937.5 MHz, SS, 5% OCV, 32 ps | met at sign-off | tile -72.8 ps (1,510 endpoints, TNS -28.3 ns), from `ex_kill` through the vector register file's read address; cluster -33.2 ps in 75 endpoints (72 from `rst_n`, 3 from `scan_in`), output -23.1 ps at `scan_out` 6, all port budgets; flat (tile of run *tile route 2*) -83.5 ps, the tile's own path in every copy | tile sign-off 3, cluster sign-off 2 | open |
| Hold, FF, 8 ps | met | tile -4.6 ps in 20 endpoints (scan-in of register-file rows); cluster met; flat (tile of run *tile route 2*) -2.2 ps in 32 endpoints, the tile's own; tile inputs +44.1 ps at worst | tile sign-off 3, cluster sign-off 2 | open (tile) |
| Slew and capacitance | Liberty's and the SDC's limits | tile: 270 pins over 320 ps at SS (worst 555 ps, in the vector register file), no capacitance miss; cluster: none after its ECO stage | tile sign-off 3, cluster sign-off 2 | open (tile) |
| Tile clock tree | about 200 ps at SS, registers within 20 ps | registers at 221 to 271 ps on global routes (257 to 307 ps in run *tile route 2*); at sign-off 230 ps latency and 51 ps skew at SS; sign-off's clocks check passes | tile route 3, tile sign-off 3 | over budget |
| Cluster clock tree | tile pins matched, spine registers at the tiles' register latency | tile pins 290.9 to 292.4 ps, spine registers 535 to 574 ps against 554 ps, `cfg_clk` 567 to 571 ps after the tree; on global routes the tiles' registers came about 25 ps ahead of the spine's | cluster route 3 and 4 | met before routing |
| Tile routing | no router marker | no marker, 542,419 um of wire and 751,119 vias (run *tile route 2* left 6 at bank pins, before the bank gap) | tile route 3, tile sign-off 3 | met |
| Cluster routing | no router marker | 13,062 overflowing gcells on a 29.6 um spine (route 2); on a 79.6 um spine no overflow and no marker, 556,139 um and 538,418 vias, and no marker after the ECO stage (route 4); sign-off's routing check passes | cluster route 2 and 4, cluster sign-off 2 | met |
| Scan | every chain shifts on the final netlist | tile: 2 chains of 3,342 flops pass on run *tile route 3*; cluster (tile of run *tile route 2*): all 18 chains pass (16 through the tiles, 7,137 `clk` and 95 `cfg_clk` flops of its own), the tiles taken at their chain lengths (`tools/scan_shift.sh`) | tile route 3, cluster sign-off 2 | met |
| Throughput | 16 MACs a cycle in the cluster | 16.000 | bench `workload` | met on RTL |
| Flits | one a cycle each way per tile | 1.000 (lowest of 16 rates) | bench `workload` | met on RTL |
| Load-to-use | at most 4 cycles | 4 | bench `latency` | met on RTL |
| Tile to tile | at most 6 cycles | 5 | bench `latency` | met on RTL |
| BIST | 64 banks pass on the final netlist | 64 on the flat final netlists of both levels (tile of run *tile route 2*), four runs (`make check-gate-bist`); the tile's fault run finds its bank | cluster sign-off 2, tile sign-off 3 | met |
| Coverage | 90% of lines and branches | cluster 99.8% and 99.8%, tile 100% and 100% | `signoff --only coverage`, tile sign-off 3 | met |
| Mutants | 85% of 30, 70% of 20 in control logic | cluster 30 and 19, tile 30 and 17 | `signoff --only mutants`, tile sign-off 3 | met; survivors listed below |
| SLVT share | at most 32% of cells | tile 23.4% of 49,457 cells routed (run *tile route 3*), cluster 24.8% of 39,719 cells routed | `make check-vt`, cluster sign-off 2 | met |
| Tile utilization | 56% of the free area | 49.6% routed (run *tile route 3*); outlines of 102.6 and 105.3 um overflowed in global routing | `make check-utilization`, tile route 3 | open |
| Static IR drop | 3% per rail at 1.25 x peak | summed at 1.25 x: VDD 1.92%, VSS 1.80% (`make check-ir-sum`, tile of run *tile sign-off 3* with the cluster grid of run *cluster sign-off 2*); tile VDD 0.41% and VSS 0.41% at 39.9 mW; cluster grid VDD 1.12% and VSS 1.04% at 337.8 mW, against its 1.8% share (VDD was 4.21% before the grid reached the spine's first rail) | tile sign-off 3, cluster sign-off 2 | met |
| DRC and LVS | no class beyond a stock block's | tile: no class beyond stock in 46 of 228 windows (26,897 markers in 14 stock classes); cluster: no class beyond stock in 450 of 2,250 windows (419,112 markers in 18 stock classes); LVS passes at both levels (traced without a device deck) | tile sign-off 3, cluster sign-off 2 | met |
| Tile cells | planned 27,000 (limit 1.5 x 54,000) | 46,233 synthesized, 49,457 placed | tile sign-off 3 | within the size limit |
| Cluster own cells | planned 15,000 (limit 1.5 x 30,000) | 32,170 synthesized | *First synthesis* record | within the size limit |

## What is closed and what is open

Closed: specification, interface and integration documents; design review
with 21 cases; both Murphi models (`make model`, outside CI); the
reference model and assembler; full RTL, frozen; the self-checking testbench
with coverage above the bar; constraints by mode for both levels; both levels
placed, routed and streamed to GDS, with the misses listed below; the tile's
sign-off checks for placement, grid, structure, equivalence, crossings,
constraints, clocks, power, IR drop, routing, DRC, LVS, gate-level simulation,
coverage and mutants (run *tile sign-off 3*); the cluster's clock trunk, routing without a marker,
its ECO stage and GDS, and its sign-off checks for equivalence, bench,
coverage, mutants, structure, crossings, placement, grid, macros, LVS, power,
parasitics, corners and electrical (run *cluster sign-off 2*); the hand-off
views (`make handoff`); flat timing of both levels at both corners; flat
gate-level BIST and scan shift on the final netlists; the project's own
checks for SLVT share, utilization, four-state reset, scan shift and flat
gate-level BIST, and the scripts for flat timing and the IR-drop sum.

Open: the tile's setup (-73 ps), hold (-5 ps) and slew on extracted wires,
which its ECO stage does not close (it now routes with no marker, but leaves
setup at -85.8 ps, run *tile ECO 4*); the tile tree's spread over its 20 ps band; tile utilization
below 56%, where narrower outlines did not route; the cluster's rebuild on
the tile of run *tile route 3*, and its setup misses on the reset and scan
ports' budgets (below); the cluster's levels check, which waits for the tile
to pass. `signoff/pending` lists each row.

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
  them, and miss by up to 33 ps at sign-off; the tile's view times its scan
  arcs whatever `scan_en` is.
- The tile is 1.7 times its planned cell count, mostly in the vector register
  file's five read and three write ports (*First synthesis* record).
- The tile's registers are clocked over a 49 ps spread on global routes
  (run *tile route 3*), against a 20 ps band: a register-file half-row's gate
  drives 32 flops spread over up to 72 um. Its clock pin is narrowed after
  routing, because `pins.tcl` still places it two minimum widths wide.
- The ECO stage reroutes routed nets that meet a cell pin away from its
  access points (run *tile ECO 4*); it does not check top-level ports, and
  its own routing may leave such wire ends too.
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
