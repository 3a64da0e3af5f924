Tile route 9: ECO passes on sign-off's port budgets, threshold swap
====================================================================

The tile of run *tile route 7* (its synthesis, placement, tree and detailed route unchanged) taken
again through the ECO stages with the commits after 7bc7f67: ``make build/tile/6_final.gds
NUM_CORES=8``, then ``make tile-abstract NUM_CORES=8``. Against run *tile route 8*:

- the ECO stage reads the constraints again once the extracted wires are read, so that the port
  budgets are measured from the register whose extracted clock arrival is nearest the mean (a
  register at 245.8 ps; 233 ps in run *tile route 8*, 246 ps at sign-off);
- a threshold-swap stage (``flow/scripts/eco_vt.tcl``, ``build/tile/5_3_eco_vt.odb``) follows the
  second pass: each register that captures a setup miss is swapped to its SLVT master, which has
  the same outline and pins, so no wire is routed again; the stage stops if hold breaks.

.. list-table::
   :header-rows: 1

   * - Stage (stage's own extraction)
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Slew pins
     - Router markers
   * - before the ECO (detailed route of run *tile route 7*)
     - -29.75
     - -2,945
     - +4.23
     - 66
     - n/a
   * - first pass
     - -1.23
     - -1.2
     - +8.94
     - 0
     - 0
   * - second pass
     - -1.08
     - -1.1
     - +9.99
     - 0
     - 0
   * - threshold swap
     - +7.69
     - 0
     - +9.99
     - 0
     - n/a (no wire changed)

First pass: after ``repair_design`` 18 slew pins were left on one register-file net
(``u_vector_unit/u_regfile/net5139``), whose 26 loads the split put in 5 groups; repair resized 344
cells (127 up, 217 to a faster threshold), put in 77 hold buffers, and 1,165 nets were routed again
(violations by pass 6,544, 466, 259, 15, 0). With the budgets measured on the extraction, 1,027
endpoints missed before the pass (-2.9 ns in all) against the few hundred of run *tile route 8*:
the link input paths had 12 ps less than before.

Second pass: 56 endpoints lay under the 20 ps margin and the wires of 231 nets were taken off;
repair resized 34 cells and put in 7 hold buffers, and 677 nets were routed again (3,426, 145, 63,
10, 10, 0). One path still missed: ``rx_flit[66]`` through the bypass of the channel unit
(``OR4x1``, ``NAND2x2``, ``OA21x2``, ``OA221x2``) into ``u_channel_unit/recv_ready``, an LVT
``SDFHx1`` with 36.4 ps of setup time at SS. Repair cannot swap that register, because the scan
flops are on the flow's don't-use list.

Threshold swap: ``recv_ready`` became an ``SDFHx1_ASAP7_75t_SL``; its setup time fell to 27.5 ps
and the path met with 7.69 ps; hold stayed at +9.99 ps.

Final stage and views: ``make build/tile/6_final.gds NUM_CORES=8`` and ``make tile-abstract
NUM_CORES=8`` with the scripts of commit 899dbf1.

Run *tile sign-off 9*
---------------------

``signoff run signoff/tile.toml -j 6 --record`` on the final tile (commit 899dbf1;
pending rows for slack and electrical removed before run *tile sign-off 8*): **SIGNOFF
PASS**, 28 checks passing, none open or failing (not applicable: frozen, antenna, rebuilt, levels,
faults, record).

- Setup at SS in func: +7.1 ps, ``rx_flit[66]`` to ``u_channel_unit/recv_ready``; +69.7 ps at TT,
  +104.3 ps at FF. In shift: +4.50 ns.
- Hold: +10.0 ps at FF (a register-file row's scan path), +16.6 ps at TT, +26.4 ps at SS.
- Slew and capacitance: no pin over at any corner; worst slew 0.300 ns against 0.32 ns.
- Clock tree: port registers at a mean of 228.2 ps at SS, the farthest 18.7 ps from it.
- IR drop: VDD 0.417%, VSS 0.398% (limit 0.6% at the tile) at 42.8 mW.
- DRC: no class beyond stock in 46 of 228 windows (24,697 stock markers in 14 rules); LVS passes
  (metal traced to the cells' pins, no device deck); routing passes.
- Mutants: 30 of 30, and 18 of 20 in control logic (survivors 91 and 106, as before).
- Wire 508,977 um; cell area 7,345.6 um2.

Own checks on the final database: SLVT 28.3% of 52,457 cells (``make check-vt``, limit 32%);
utilization 50.3% of the free area (``make check-utilization``, fails against 56% within 3 points);
scan shift through both chains (3,400 and 3,399 flops) passes (``make check-scan``).
