Cluster route 8: the cluster on the signed-off tile
====================================================

The cluster rebuilt from its floorplan on the final views of run *tile route 9*, with the scripts of
commit 899dbf1: ``make cluster-place cluster-final NUM_CORES=8`` (the bump map and the feed points
came out the same as those in the repository). Against run *cluster route 7* the cluster's own
scripts changed only in the ECO stage: the slew split after ``repair_design``, and the constraints
read again on the extracted wires. A first start on the views of run *tile route 8* was stopped in
global routing.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - detailed placement (placement)
     - -55.57
     - -1,765
     - +3.75
   * - clock tree, repaired (placement)
     - -38.20
     - -428
     - +9.02
   * - global route, after the last repair
     - +0.77
     - 0
     - +10.01
   * - detailed route, extracted (ECO's first report)
     - -16.95
     - -191
     - +7.58
   * - after the ECO (its own extraction)
     - +9.04
     - 0
     - +9.70

Global routing: no overflow, 643,862 um. Detailed routing (eight threads, 18 min 20 s): violations
by iteration 19,713, 5,615, 5,129, 311, 19, 1, 1, then **0**; 538,148 vias.

ECO stage (eight threads, 17 min): 27 pins over the slew limit before it; ``repair_design`` put 15
buffers on 12 nets and left none for the split; 2 cells to a faster threshold for setup, 105 hold
buffers; 527 nets routed again, the router's violations by pass 2,943, 209, 114, 13, 2, 1, 1, then
**0**. After it, on its own extraction: setup +9.04 ps, hold +9.70 ps, and **7 pins over the slew
limit** at SS: ``u_control_regs/wire1288/A`` (351 ps), the input of a buffer that
``repair_design`` put on a long net, and the D pins of bit 18 of the six entries of the switch's
tile-7 input FIFO (336 ps). Both are nets that the repair judged on placement estimates, as on the
tile in run *tile route 7*. Design area 174,306 um2, 78% of the core.

Own checks on the final databases
---------------------------------

Run on the final netlists of this run and of run *tile route 9*, with the flow's SPEF of each:

- SLVT share (``make check-vt``): 24.7% of the cluster's 39,598 cells, PASS.
- Scan shift (``make check-scan CHECK_LEVEL=cluster``): all 18 chains pass, 16 through the tiles at
  3,400 and 3,399 flops, the cluster's own ``clk`` chain of 7,137 flops and ``cfg_clk`` chain of 95.
- Flat gate-level BIST (``make check-gate-bist``): 64 banks pass in each of four runs (registers
  started at random with seeds 1 to 3, and at all ones), GATE-BIST PASS; the tile's one SLVT scan
  flop is modelled from Liberty with the others.
- Flat timing (``make check-flat-timing``: both netlists, the tile's SPEF read for each of the eight
  copies, one sta session a corner, func constraints):

.. code-block:: text

   slow  setup -14.80 ps, 4 endpoints failing, TNS -39.92 ps: scan_in[6] over the cluster's
         four-buffer chain into tile 3, through four hold buffers inside the tile, to the SI pin of
         u_tile3/u_int_pipe/ctl_mailbox[21] (clocked at 415.9 ps, 33 ps before the tile's mean)
   slow  hold  +26.40 ps
   fast  setup +143.86 ps
   fast  hold  +9.61 ps
   tile-input hold, fast: +46.11 ps at worst (scan_in[1] into tile 0), none failing
   crossings clk/cfg_clk, slow and fast: none failing; worst hold +9.61 ps (cfg_rst_n into
         u_control_regs at FF), worst setup +15.19 ps (cfg_clk register into clk at SS)
   clock latency at SS: tiles' registers 392.1 to 516.8 ps (means 439.7 to 449.1), banks 378.1 to
         457.6 ps, the cluster's clk registers 414.7 to 513.0 ps (mean 467.5), cfg_clk registers
         450.3 to 521.2 ps (mean 484.8)

The tile's own worst path (the input-queue path, -14.93 ps in run *cluster route 7*) no longer
misses in the flat run; the four misses are scan-in paths in the functional mode, as
``scan_out[4]`` was in run *cluster route 7*.

Second ECO pass (run *cluster ECO 1*)
-------------------------------------

A run of the ECO stage on this run's first-pass database (``build/cluster/5_3_eco.odb``), with the
script of commit 899dbf1, the cluster's ECO settings and ``ECO_UNROUTE_CRITICAL=1``, at four
threads, written outside the build folder while run *cluster sign-off 6* ran. On the first pass's
extraction ``repair_design`` found 2 nets over the slew limit and put a buffer on each, left none
for the split; no endpoint lay under the cluster's setup margin of zero, so no critical net was
taken off; one hold buffer; 246 nets routed again (violations by pass 1,704, 99, 26, 1, then
**0**), 25 minutes. After it, on its own extraction: setup +9.08 ps, hold +9.99 ps, **no pin over
the slew or capacitance limits**, design area 174,307 um2.

The cluster's chain now takes this pass (``cluster_ROUTED`` is ``build/cluster/5_3_eco_2.odb``).
The database of this run was put in the build folder as the stage's result, since script,
settings and input are the chain's; ``make`` at another thread count may route it differently.
Neither its final stage nor a sign-off run has been made on it.

Sign-off
--------

Run *cluster sign-off 6*: ``signoff run signoff/cluster.toml -j 9 --record`` on commit 589df68 (the
cluster of this run, on the tile of run *tile route 9*; pending row ``cluster:levels`` removed and
``cluster:electrical`` added before it); 57 minutes in all.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 1195 s
   OPEN  electrical   7 of 13 items passed, 1193 s
           fail slew/func/SS: 7 pins over; worst u_control_regs/wire1288/A 0.3507 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst u_control_regs/wire1288/A 0.3462 ns (at most 0.32)
           fail slew/func/FF: 1 pins over; worst u_control_regs/wire1288/A 0.3464 ns (at most 0.32)
           (and the same three in shift)
   PASS  ir           2 of 2 items passed, 2075 s
   PASS  drc          3 of 3 items passed, 3666 s
           note: the deck ran on 450 of the die's 2250 windows; --seed draws others
           note: 406846 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN cluster (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Figures of the run: setup +9.0 ps at SS and hold +9.6 ps at FF in func (+4.48 ns of setup in
shift, the same hold); port registers within 12.8 ps of their mean at SS (467.5 ps for ``clk``,
484.8 ps for ``cfg_clk``); IR drop 1.14% (8.0 mV) on VDD and 1.11% on VSS at 359.9 mW, with the bump
map's 405 VDD and 540 VSS points; DRC no class beyond stock in 450 of 2,250 windows; LVS passes
(metal and vias traced to the cells' pins, no device deck); coverage 99.8% of lines and branches;
mutants 30 of 30 and 19 of 20 in control logic (survivor: the ``!bist_busy`` guard of
``hold_issue``). ``levels`` passes: the tile's own run passes (run *tile sign-off 9*).

IR-drop sum (``make check-ir-sum`` on runs *tile sign-off 9* and *cluster sign-off 6*):

.. code-block:: text

   rail    tile %  cluster %    sum %  at 1.25x %  limit %  verdict
   VDD      0.417      1.141    1.558       1.947      3.0  PASS
   VSS      0.398      1.106    1.505       1.881      3.0  PASS

``make handoff NUM_CORES=2`` wrote the hand-off views from this run's final databases.
