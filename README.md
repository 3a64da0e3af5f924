# Tringa compute cluster

Tringa is a message-passing SIMD compute cluster for AI inference, built in
the ASAP7 kit for a 937.5 MHz core clock. A cluster holds eight tiles, a 9x9
credit-based flit switch, an AXI4-Lite register block and a BIST sequencer.
Each tile is a dual-issue RV32I core with BF16/FP32 vector lanes, a 16 KB
local store in eight SRAM banks, and a channel unit. The `tile` partition is
hardened once and placed eight times under the `cluster` top.

Status: the specification and the build skeleton are in place; RTL, testbench
and flow are being brought up. Nothing is signed off.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | the plan of record: instruction set, pipeline, switch, registers, floorplan, clocking |
| doc/design_review.rst | review cases and what covers each |
| doc/integration.rst | clocks, resets, mesh link and power for chip integration |

## Tools

The project needs the installed `signoff` command (the sign-off of both
levels), OpenROAD-flow-scripts with its asap7 platform, Yosys, OpenROAD,
Verilator, Icarus Verilog and Python 3. `make model` also needs Debian's
`rumur`.

## Test command

    bash .ci/run
