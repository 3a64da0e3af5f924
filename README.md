# Tringa compute cluster

Tringa is a message-passing SIMD compute cluster for AI inference, built in
the ASAP7 kit for a 937.5 MHz core clock. A cluster holds eight tiles, a 9x9
credit-based flit switch, an AXI4-Lite register block and a BIST sequencer.
Each tile is a dual-issue RV32I core with BF16/FP32 vector lanes (`LANES` = 2),
a 16 KB local store in eight SRAM banks, and a channel unit. The `tile`
partition is hardened once and placed eight times under the `cluster` top,
which is 500 x 400 um.

![Placed cluster](doc/images/cluster_placed.png)

The picture is the placed cluster of run *cluster place 2* (tiles blue,
register block red, switch green, mesh port orange), drawn by
`flow/scripts/cluster_image.tcl` during `make cluster-place`.

**Status: not signed off.** Both levels are synthesized at full size and
placed with scan chains stitched. CI (`bash .ci/run`) passed all eleven steps
from an empty build folder on commits f3f43ac (21 minutes) and e74035d
(31 minutes, beside other runs). The testbench passes all eleven runs on the
RTL and meets every throughput and latency target. Clock trees, routing, GDS,
the full `signoff` run, IR drop and gate-level BIST have not been run, and
every check that needs them is listed in `signoff/pending`.

## Targets

Figures are from the runs named, listed in `runs/runs.rst`; the bench figures
are from `signoff run signoff/cluster.toml --only lock,design,bench,mutants`
at commit b408154.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup at 937.5 MHz, SS, 5% OCV, 32 ps | met at sign-off; within 53 ps when placed | tile -1.36 ps, cluster -50.0 ps (placed, ideal clocks) | tile place 2, cluster place 2 | placement target met; sign-off open |
| Hold, FF, 8 ps | met | tile +7.65 ps, cluster +2.1 ps (placed, before the tree) | same | open |
| Throughput | 16 MACs a cycle in the cluster | 16.000 | bench `workload` | met on RTL |
| Flits | one a cycle each way per tile | 1.000 (lowest of 16 rates) | bench `workload` | met on RTL |
| Load-to-use | at most 4 cycles | 4 | bench `latency` | met on RTL |
| Tile to tile | at most 6 cycles | 5 | bench `latency` | met on RTL |
| BIST | 64 banks pass on the final netlist | 64 on the RTL | bench `bist` | final netlist open |
| SLVT share | at most 32% of cells | tile 22.4%, cluster 25.2% | `make check-vt` on the placed levels | met at placement |
| Tile utilization | 56% of the free area | 45.8% before the clock tree | `make check-utilization` | open |
| Static IR drop | 3% per rail at 1.25 x peak | not run | | open |
| DRC and LVS | no class beyond a stock block's | not run | | open |
| Tile cells | planned 27,000 (limit 1.5 x 54,000) | 45,752 | *First synthesis* record | within the size limit |
| Cluster own cells | planned 15,000 (limit 1.5 x 30,000) | 32,170 | *First synthesis* record | within the size limit |
| Mutants | 85% of 30, 70% of 20 in control logic | 28 of 30, 18 of 20 | `signoff --only mutants` at 3722b84 | met; four survivors listed below |

## What is closed and what is open

Closed: specification, interface and integration documents; design review
with 21 cases; both Murphi models (`make model`, outside CI); the
reference model and assembler; full RTL; the self-checking testbench;
constraints by mode for both levels; the flow through detailed placement at
both levels; the project's own checks for SLVT share, utilization, four-state
reset and scan shift.

Open: the tile's clock tree (built once, 190 ps of skew, see run *tile route
1*), routing, GDS and the hand-off views; the full
`signoff` run at both levels; flat timing across both levels; IR drop with the
bump map; coverage (from RTL freeze); tile utilization below 56% before the
tree; BIST on the final netlist. `signoff/pending` lists each row.

Known weaknesses:

- Four mutants survive the bench: the halt decoded as the younger of a decode
  pair (`rtl/decoder.sv:240`), a lost reset on a vector-load flag
  (`rtl/int_pipe.sv:427`), and two changes to the local store's `hold_issue`
  (`rtl/local_store.sv:234-235`). Directed tests were added for the first two
  and do not catch them yet.
- The AXI readies are registers, so a handshake at the first `cfg_clk` edge
  at which `rst_n` is low still completes; its write has no effect. The
  interface document states this one-edge window.
- The cluster's worst placed path (-50 ps) is `rst_n` from the west edge to
  the mesh port's drop flag at the north end of the channel between tiles 5
  and 6.
- The tile is 1.7 times its planned cell count, mostly in the vector register
  file's five read and three write ports (*First synthesis* record).
- CI takes 21 to 31 minutes, over its 20-minute aim: the tile's placement
  (20 to 22 minutes) runs beside the benches and the mutant check (about
  11 minutes).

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
| `make checks` | SLVT share, utilization, four-state and scan-shift checks |
| `make model` | the two Murphi models |
| `make cases` | regenerates the test programs' images and expected results |

## Test command

    bash .ci/run
