Cluster route 13: both levels rebuilt, scan inputs false for setup in func
=========================================================================

Both levels built again from an empty ``build/`` at commit 83b42a7, which differs from commit
be9f0b3 (run *cluster route 12*) in the cluster's functional constraints only: the setup check
from every ``scan_in`` port is declared false there (``set_false_path -setup``), because
``scan_en`` is held at 0 in that mode, and ``tools/scan_isolation.py`` proves on the final
netlists that no ``scan_in`` value then reaches a register (*Tringa physical flow*, section "Port
budgets"). The hold checks from those ports stay. Run *cluster sign-off 10* had failed only on
such a path, ``scan_in[7]`` into tile 3 (-7.75 ps; flat timing -26.2 ps).

Commands: ``make build/tile/6_final.gds NUM_CORES=8``, ``make tile-abstract NUM_CORES=6``, ``make
build/cluster/6_final.gds NUM_CORES=8``.

The tile: run *tile route 13*
-----------------------------

The tile's inputs are those of run *tile route 12*, and it came out the same at every stage that
was compared: global route after its repair -9.54 ps and +10.02 ps; detailed route violations by
iteration 28,068, 9,123, 8,501, 609, 49, 10, 10, then 0, with 504,585 um of wire; after the
threshold stage setup +1.59 ps, TNS 0 and hold +9.94 ps.

Run *tile sign-off 14*: ``signoff run signoff/tile.toml -j 6`` on these databases, without
``--record``. **SIGNOFF PASS**, 29 checks passing, among them ``record`` (every main figure within
2% of those that run *tile sign-off 13* recorded in ``runs/signoff.csv``): setup +1.588 ps, hold
+9.938 ps, 505,970 um of wire, 42.666 mW, 7,200.6 um2 of cells, DRC no class beyond stock in 46 of
228 windows (23,150 stock markers in 13 rules). Own checks on the final tile: SLVT 28.7% of 50,990
cells (PASS), utilization 49.3% (FAIL against 56% within 3 points, as before), both chains shift
(3,400 and 3,399 flops), four-state reset PASS.

The cluster: run *cluster route 13*
-----------------------------------

On the tile's views from ``make tile-abstract`` (spine target: tile pins at 270.1 ps plus 224.7 ps
inside the tile, as in run *cluster route 12*):

- Clock tree, after repair: the cluster's gated registers at a mean of 499.2 ps, ungated 505.0 ps,
  ``cfg_clk`` registers 506.1 ps, tile clock pins 269.4 to 270.8 ps; setup -42.18 ps and hold
  +9.02 ps on placement estimates.
- Global route: no overflow (M2 24.7% used, the most); setup -4.45 ps and hold +10.00 ps after its
  repair (-3.43 ps and +10.01 ps in run *cluster route 12*).
- Detailed route: violations by iteration 19,101, 5,384, 4,775, 315, 37, then **0**; 556,308 um
  of wire, 538,248 vias.
- First ECO pass: setup -15.24 ps, TNS -127 ps and hold -9.19 ps on the detailed route's
  extraction; after the pass, on its own extraction, setup **+0.98 ps**, TNS 0, hold +10.00 ps.
- Scan port stage: 52 of 96 chain buffers sized, 24 repeaters (16 on the scan_in side); +0.98 ps
  and +10.00 ps on estimates and +0.97 ps and +10.00 ps on its own extraction, no pin over the slew
  or capacitance limits. Final stage: setup +0.97 ps, hold +10.00 ps, design area 174,322 um2.

The worst setup path is now inside the switch, from input 7's FIFO head (``head_port[3]``) to output
2's ``out_flit[62]`` register, +1.0 ps. A slack-only sign-off run (``signoff run
signoff/cluster.toml -j 8 --only slack --out build/signoff/cluster.slack``) read setup +0.974 ps
and hold +10.001 ps, and failed only because nothing failed under the pending row
``cluster:slack:setup/func/SS`` any more; the row was then removed.

Own checks on the final databases (``make check-scan-isolation``, ``check-vt``, ``check-scan``,
``check-flat-timing``, ``check-gate-bist``):

- Scan input isolation: PASS; both of the tile's ``scan_in`` ports reach one SI pin each, the
  cluster's ``scan_in[0]`` to ``[15]`` one tile pin each and ``[16]``, ``[17]`` one SI pin each,
  every SE held by ``scan_en``; ``SDFHx1_ASAP7_75t_L``'s next state ignores SI at SE 0. A copy of
  the tile's netlist with a ``NAND2x1`` added on ``scan_in[0]`` failed it, at the tile and at the
  eight cluster ports that feed the tiles' ``scan_in[0]``.
- SLVT share: 25.1% of the cluster's 39,624 cells, PASS. Scan shift: all 18 chains pass.
- Flat timing, SS: setup +0.97 ps (the switch path above; no scan path fails, now that their setup
  is false in func), hold +21.58 ps; FF: setup +128.84 ps, hold +9.93 ps (inside a tile, the
  tile's own worst hold path). Tile-input hold at worst +28.77 ps at FF (``scan_in[0]`` into tile
  0). Crossings met at both corners: worst hold +14.12 ps (``cfg_rst_n`` into
  ``u_control_regs`` at FF), worst setup **+2.69 ps** (``u_axi_regs/read_address[5]`` on
  ``cfg_clk`` into ``u_control_regs/read_data[24]`` on ``clk`` at SS; +46.46 ps in run *cluster
  route 12*). Latency at SS, means: tiles' registers 435.9 to 445.7 ps, cluster ``clk``
  registers 454.2 ps, ``cfg_clk`` registers 469.6 ps.

Sign-off, and a rebuild that a hand-off started
-----------------------------------------------

The first full run (``signoff run signoff/cluster.toml -j 10 --record``, commit 8c20765) ended
**SIGNOFF FAIL** with 27 checks passing and two failing:

- ``constrained``: ``scan_out[0]`` to ``[15]`` unconstrained in both modes;
- ``ir``: 2.837% on VDD and 2.852% on VSS, against 1.8% (1.137% and 1.104% in run *cluster
  sign-off 10*).

Both ran after 00:25, when ``make handoff NUM_CORES=4``, started beside the run, rewrote the
tile's views from ``build/tile/2_floorplan.odb`` and began to build the cluster again from its
floorplan (stopped at its clock tree; the final databases, written at 23:46, were not touched).
The checks that ran before that time passed. The cause: the tile's abstract was written from the
*newest* of its databases by date, and the cluster's final stage, which reads the tile's GDS, had
run the tile's floorplan and global placement stages again at 23:37, because each stage's stamp
holds every SDC file and ``constraints/cluster_func.sdc`` had changed since the tile's run began.
Those stages came out the same, so nothing after them ran, but the floorplan database was now the
newest. A floorplan view has no scan paths through the tile, hence the unconstrained
``scan_out`` ports. ``flow/flow.mk`` now takes the furthest database that exists (final, clock
tree, placed, floorplan) instead; ``make tile-abstract NUM_CORES=6`` wrote the views from
``6_final.odb`` again, and the sign-off was run again in full.

The sign-off configuration also lists the sixteen ``scan_in`` ports into the tiles under
``[[crossing]]`` with scheme ``other`` and a reason: with their setup declared false, the crossing
search takes them as asynchronous inputs (the first try of the run failed ``crossings`` on them
before this entry; a run of ``--only crossings,exceptions,constrained,sdc`` then passed all four).

Run *cluster sign-off 11*: ``signoff run signoff/cluster.toml -j 14 --record`` on the final
databases of this run with the tile's views written again (commit 8c20765; the ``flow/flow.mk``
fix changes no database); about 40 minutes. **SIGNOFF PASS**, 29 checks passing (not applicable:
frozen, antenna, rebuilt, faults, record). Figures: setup +0.974 ps at SS in func (the switch path
above), +4.47 ns in shift; hold +10.0 ps at FF; no pin over the slew or capacitance limits (worst
slew 304.0 ps at SS against 320 ps); port registers within 14.0 ps of their mean at SS for ``clk``
(mean 454.2 ps) and 3.2 ps for ``cfg_clk`` (469.6 ps), clock-pin edges at most 28.9 ps at TT; IR
drop 1.137% (7.96 mV) on VDD and 1.104% on VSS at 359.0 mW; DRC no class beyond stock in 450 of
2,250 windows (404,116 stock markers in 17 rules); LVS passes (metal and vias traced to the cells'
pins, no device deck); coverage 99.8% of lines and branches; mutants 30 of 30 and 19 of 20 in
control logic; 556,511 um of wire, 6,067.9 um2 of standard cells; 30,654 timed endpoints, 3
exceptions covering 18 endpoints. ``crossings`` prints the listed ``scan_in`` entry as not verified.

IR-drop sum (``make check-ir-sum`` on runs *tile sign-off 14* and *cluster sign-off 11*): VDD
1.563%, 1.954% at 1.25 times; VSS 1.505%, 1.882% at 1.25 times; limit 3%, PASS. Flat gate-level
BIST (``make check-gate-bist``): 64 banks pass in each of four runs (seeds 1 to 3 and all ones),
GATE-BIST PASS.

Hand-off: after the sign-off, ``make build/cluster/4_cts.odb NUM_CORES=8`` ran the cluster's
stages from the floorplan to the clock tree again on the restored tile views, to set their stamps
right; the clock-tree database came out byte for byte the same as this run's, so no later stage
ran. ``make handoff NUM_CORES=4`` then wrote only the cluster's abstract and copied the views; the
final database, GDS, netlist and SPEF are unchanged (compared byte for byte with copies taken
before). The tile's picture was not drawn again: the tile is that of run *tile route 12*, whose
picture stands.
