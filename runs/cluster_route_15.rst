Cluster route 15: slew pass
===========================

Commit 5a55103 for the layout; the cluster's sign-off ran with the power table of commit 8313e0a
(below). The cluster of run *cluster route 14* (commit 1ec6cc8, on the tile of run *tile
route 14*) through its scan port stage, then a new last stage of the cluster's chain, the slew
pass (``make cluster-eco-slew``): the ECO script with the second pass's settings on the scan port
stage's database and its extraction. No earlier stage ran again; the tile, its views and its
sign-off (run *tile sign-off 16*) are unchanged.

Command: ``make build/cluster/6_final.gds NUM_CORES=8`` (only the slew pass, the pin stage and the
final stage ran).

Cause
-----

Run *cluster sign-off 12* failed ``electrical``: six pins over the 320 ps slew limit at SS in both
modes, the D pins of bit 24 in the six entries of switch input 7's FIFO, the worst at 320.6 ps. The
net is ``tile_tx_flit[528]``, driven by ``u_tile7``'s ``tx_flit[24]`` pin (27.4 fF, 184 ps at the
pin, 96 ps of wire to the FIFO), with 707 ps of setup slack and 110 ps of hold slack. The scan port
stage's own extraction already read it at 320.6 ps after the stage's rerouting; its repair had run
on the extraction before that rerouting, where no pin was over the limit. With the limit lowered
to 304 ps (the ECO's 5% margin) the net was still the only one over; at 290 ps about 60 pins were.

Stage
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Slew pins over
   * - scan port stage, extracted (slew pass's first report)
     - +1.84
     - +10.01
     - 6
   * - slew pass, after ``repair_design`` (1 buffer on 1 net)
     - +1.84
     - +10.01
     - 0
   * - slew pass, routed and extracted
     - +1.85
     - +10.01
     - 0

``repair_timing`` found no setup and no hold endpoint to repair. Detailed routing ended with 0
violations. The stage took 35 minutes at 8 threads.

Checks on the final databases
-----------------------------

Own checks on the cluster's final database and the tile's of run *tile route 14*:

- ``make check-vt`` (cluster): SLVT 24.9% of 39,606 cells, PASS.
- ``make check-scan`` (cluster): all 18 chains pass (16 through the tiles, 3,400 and 3,399 cycles;
  the cluster's ``clk`` chain of 7,137 flops and ``cfg_clk`` chain of 95).
- ``make check-scan`` (tile): both chains pass (3,400 and 3,399 flops).
- ``make check-four-state``: PASS.
- ``make check-utilization`` (tile): 49.3%, FAIL against 56% within 3 points, as before.
- ``make check-gate-bist``: 64 banks pass in each of the four runs (seed1, seed2, seed3, ones).
- ``make check-scan-isolation``: PASS.

Flat timing (``make check-flat-timing``, each corner in a session of its own, with the banks'
corner derates; all setup and hold figures are estimates, since they rest on the banks' typical
view):

.. code-block:: text

   slow: setup    1.85  u_axi_regs/read_address[5] -> u_control_regs/read_data[13] (cfg_clk to clk)
         hold    21.44  u_tile0 ma_result[24] -> register_row[11].row_data[6] SI
         banks: into setup 40.35, into hold 97.22, out setup 321.74, out hold 159.87
         tile inputs: worst hold 99.95 (scan_in[9] -> u_tile4/scan_in[1])
         crossings: clk to cfg_clk setup 138.04, hold 43.41; cfg_clk to clk setup 1.85, hold 121.89
   fast: setup  148.51  rst_n -> u_mesh_port/reset_drop
         hold     9.99  u_tile0 check[0].entry[48] -> check[0].entry[44] SI
         banks: into setup 419.49, into hold 10.37, out setup 453.03, out hold 134.56
         tile inputs: worst hold 31.38 (scan_in[9] -> u_tile4/scan_in[1])
         crossings: clk to cfg_clk setup 247.80, hold 31.95; cfg_clk to clk setup 235.53, hold 14.04

Clock latency at SS in the flat netlists: the tiles' registers at means of 443.9 to 452.8 ps, their
banks at 419.1 to 428.0 ps, the cluster's ``clk`` registers at 466.5 ps and its ``cfg_clk``
registers at 484.2 ps.

Hand-off constraints: ``make build/cluster/handoff/cluster_func.sdc
build/cluster/handoff/cluster_shift.sdc`` wrote both files, each with 2 reference pins
(``u_switch/g_input[3].g_tile.u_fifo/g_entry[2].stored[60]`` for ``clk``,
``u_axi_regs/write_address[18]`` for ``cfg_clk``). Copied into an empty folder with the final
netlist, its SPEF and the tile's slow view, both were read by a fresh ``sta`` session with the
kit's SS Liberty, without an error or a warning beyond the kit's own Liberty warnings: func setup
+1.85 ps (into ``u_control_regs/read_data[13]``), as on the stage's extraction; shift setup
+4,467 ps. That read was first made by hand in a scratch folder; ``make check-handoff``, which
``make handoff`` now ends with, repeats it on the hand-off folder and passed both modes (func
setup +1.85 ps and hold +32.09 ps, shift setup +4,467.08 ps and hold +34.48 ps at SS).

Sign-off
--------

The cluster's power table set ``macro_mw`` for ``fakeram_256x64`` as the tile's does; sign-off
stopped power on it (``power.macro_mw: fakeram_256x64 must be a macro of the layout``), since the
banks are not macros of the cluster's layout and each tile instance counts with its own run's power
(45.6 mW, which holds the banks at 3.0 mW). The entry was taken out of ``signoff/cluster.toml``.
``signoff run signoff/cluster.toml -j 6 --record --only power --out build/signoff/cluster.record``
then wrote 382.51 mW (8 tiles at 45.6 mW and the cluster's own cells) into ``runs/signoff.csv``,
against 359.03 mW before.

Run *cluster sign-off 13* (``signoff run signoff/cluster.toml -j 14``, 1 hour 28 minutes):
**SIGNOFF PASS**, 30 checks, ``levels`` on the tile's PASS of run *tile sign-off 16*. Setup
+1.853 ps at SS (func; shift +4.471 ns), hold +10.007 ps at FF (estimates: the tiles' banks rest on
their typical view), worst data-pin slew 302.4 ps at SS (``u_switch/g_input[3]`` FIFO bit 35, limit
320 ps), capacitance at most 19.2 fF (limit 23.04 fF); port registers within 12.5 ps of their mean
(466.5 ps) for ``clk`` and 3.0 ps (484.2 ps) for ``cfg_clk`` at SS, clock-pin slew 28.8 ps at TT;
power 382.51 mW; IR drop 1.17% on VDD and 1.18% on VSS (8.25 mV); 556,382 um of wire, 540,008 vias,
no router marker; DRC no class beyond stock in 450 of 2,250 windows (402,848 stock markers in 18
rules); LVS passing (traced to the cells' pins, no device deck); lines 99.8%, branches 99.8%;
mutants 30 of 30 and 19 of 20 in control logic (survivor: the ``!bist_busy`` guard of
``hold_issue``).

``make check-ir-sum`` on runs *tile sign-off 16* and *cluster sign-off 13*:

.. code-block:: text

   rail    tile %  cluster %    sum %  at 1.25x %  limit %  verdict
   VDD      0.423      1.168    1.591       1.988      3.0  PASS
   VSS      0.485      1.179    1.663       2.079      3.0  PASS

``make handoff`` then collected the cluster's GDS, LEF, slow and fast views, netlist and SPEF, the
tile's GDS, the bump map, both stand-alone SDCs and that IR report.
