Cluster route 7: the cluster on the tile of run *tile route 7*
==============================================================

The cluster rebuilt from its floorplan on the final views of run *tile route 7*, with the scripts of
commit d5247a1: ``make cluster-place cluster-final NUM_CORES=8``. Two changes to its placement stage
against run *cluster route 6*, both from run *cluster sign-off 4*:

- the ``scan_in`` chain buffers are joined to the supplies (``global_connect``) before they are set
  don't-touch, and the stage stops if one of their supply pins is on no net; it reports "scan_in
  chain buffers: 32, every supply pin on a net". The check was seen to fail once, in a scratch
  session on the placed tile with the old order (two port buffers set don't-touch before
  ``global_connect``: "4 supply pins of the scan_in chain buffers are on no net");
- chains of 300 um and more are sized (``BUFx12f``, don't-touch), so those to tiles 2 and 6 (341 and
  342 um) now are, with those to tiles 3 and 7 (466 and 467 um): eight chains of four buffers.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage (estimate)
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Run *cluster route 6*
   * - detailed placement (placement)
     - -55.57
     - -1,765
     - +3.75
     - -55.6, -702, +3.75
   * - clock tree, before repair
     - -123.22
     - -19,795
     - -63.61
     - n/a
   * - clock tree, repaired (placement)
     - -37.68
     - -476
     - +9.02
     - -33.6, -382, +9.31
   * - global route, before repair
     - -8.32
     - -47
     - +1.68
     - n/a
   * - global route, after the last repair
     - +1.79
     - 0
     - +10.00
     - +5.64, 0, +10.00
   * - detailed route, extracted (ECO's first report)
     - -12.08
     - -105
     - +6.98
     - n/a
   * - after the ECO (its own extraction; final report the same)
     - +3.75
     - 0
     - +9.87
     - -4.06, -4.1, +9.83

Reset trees: on ``rst_n`` one series buffer removed, 12 buffers added and 12 resized; ``cfg_rst_n``
needed nothing. The tree stage put in 3,451 hold buffers (3,494 in run *cluster route 6*); global
routing 212 more, with no overflow and 6 pins over the slew limit on its final routes.

Detailed routing (eight threads, 20 min 37 s): violations by iteration 19,276, 5,485, 5,024, 400,
50, 13, 3, 1, 1, then **0**; 556,305 um of wire and 539,049 vias.

ECO stage (eight threads, 16 min): 38 pins over the slew limit before it; 12 buffers on 9 nets for
slew, 3 cells to a faster threshold for setup, 104 hold buffers; 545 nets routed again (118
changed, 285 ending on a box edge over a pin, 17 meeting a pin away from its access points), the
router's violations by pass 2,785, 121, 50, 11, 3, 3, then **0**. After it: setup +3.75 ps, hold
+9.87 ps, no slew or capacitance miss. Final: 174,305 um2 of cells and tiles, 78% of the core.

Own checks on the final databases
---------------------------------

Run on the final netlists of this run and of run *tile route 7*, with the flow's SPEF of each:

- SLVT share (``make check-vt``): 24.7% of the cluster's 39,588 cells, PASS.
- Scan shift (``make check-scan CHECK_LEVEL=cluster``): all 18 chains pass, 16 through the tiles at
  3,400 and 3,399 flops, the cluster's own ``clk`` chain of 7,137 flops and ``cfg_clk`` chain of 95.
- Flat gate-level BIST (``make check-gate-bist``): 64 banks pass in each of four runs (registers
  started at random with seeds 1 to 3, and at all ones), GATE-BIST PASS.
- Flat timing (``make check-flat-timing``: both netlists, the tile's SPEF read for each of the eight
  copies, one sta session a corner, func constraints):

.. code-block:: text

   slow  setup -16.28 ps, 229 endpoints failing, TNS -1,923.62 ps: scan_out[4] from the last flop of
         tile 2's chain 0, then the tile's own input-queue path (-14.93 ps) in every copy
   slow  hold  +26.17 ps
   fast  setup +139.34 ps
   fast  hold  +9.51 ps (a scan path inside tile 0)
   tile-input hold, fast: +47.68 ps at worst (scan_in[8] into tile 4), none failing
   crossings clk/cfg_clk, slow and fast: none failing; worst hold +19.89 ps (cfg_rst_n into
         u_control_regs at FF), worst setup +33.04 ps (cfg_rst_n into a clock gate's enable at SS)
   clock latency at SS: tiles' registers 392.6 to 516.4 ps (means 440.2 to 448.9), banks 378.6 to
         457.4 ps, the cluster's clk registers 413.6 to 513.2 ps (mean 467.1), cfg_clk registers
         450.5 to 521.9 ps (mean 485.0)

Hold inside a tile reads the same flat as alone (+9.51 ps at FF in both).

Sign-off
--------

Run *cluster sign-off 5*: ``signoff run signoff/cluster.toml -j 12 --record`` on commit 52f9d0d
(the cluster of this run, on the tile of run *tile route 7*; the pending rows ``cluster:slack`` and
``cluster:grid`` removed before it); 43 minutes in all.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 1178 s
   PASS  electrical   13 of 13 items passed, 1176 s
   PASS  grid         7 of 7 items passed, 1689 s
   PASS  ir           2 of 2 items passed, 2085 s
   PASS  drc          3 of 3 items passed, 2575 s
           note: the deck ran on 450 of the die's 2250 windows; --seed draws others
           note: 407352 markers lie in 17 rules that stock blocks break too, and are not judged
   OPEN  levels       0 of 1 items passed, 0 s
           fail tile: build/signoff/tile/report.json says FAIL
   SIGNOFF OPEN cluster (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

Figures of the run: setup +3.8 ps at SS and hold +9.9 ps at FF in func, the same hold and +4.48 ns
of setup in shift; clock latency 485 ps and skew 35 ps at SS, port registers within 14 ps of their
mean; IR drop 1.14% (8.0 mV) at 359.7 mW, with the bump map's 405 VDD and 540 VSS points; DRC no
class beyond stock in 450 of 2,250 windows; LVS passes (metal and vias traced to the cells' pins,
no device deck); coverage 99.8% of lines and branches; mutants 30 of 30 and 19 of 20 in control
logic (survivor: the ``!bist_busy`` guard of ``hold_issue``); 39,588 cells placed, 6,051 um2 of
standard cells and 168,032 um2 of tiles, 556,420 um of wire. The only open check, ``levels``, waits
for the tile's own run to pass (run *tile sign-off 7* is open on slack and electrical).

IR-drop sum (``make check-ir-sum`` on runs *tile sign-off 7* and *cluster sign-off 5*):

.. code-block:: text

   rail    tile %  cluster %    sum %  at 1.25x %  limit %  verdict
   VDD      0.417      1.141    1.558       1.947      3.0  PASS
   VSS      0.398      1.106    1.504       1.880      3.0  PASS
   IR-SUM PASS: every rail within 3.0% at 1.25 times peak

The two worst drops are added although they lie at different places, which overstates the drop
at any one cell.
