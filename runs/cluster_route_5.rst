Cluster route 5: reset trees by location, sized scan-in chains, ECO slew margin of 5%
=====================================================================================

The cluster rebuilt from its floorplan on the tile of run *tile route 3* (rebuilt at commit cd557c5;
views unchanged by this run), with the scripts of commit a16daf6: ``make cluster-final``, at ten
threads through placement, then at six from the clock tree on. Three changes from record *Cluster slack analysis 1*,
measured here for the first time:

- the clock-tree stage rebuilds the ``rst_n`` and ``cfg_rst_n`` trees by location after setup repair
  (``flow/scripts/reset_tree.tcl``);
- the placement stage sizes each ``scan_in`` repeater chain of 400 um or more to ``BUFx12f`` (SLVT)
  and keeps repair off it;
- the ECO stage repairs slew with a 5% margin.

Two stops on the way, neither a result of the changes' method:

- The first clock-tree stage crashed. ``rebuild_reset_tree`` passed ``remove_buffers`` a name with
  escaped brackets, which matched no instance, and ``remove_buffers`` then removed every buffer in
  the design (5,768, the clock trees too) before it stopped. The procedures now hand the timer's
  own instance object to ``remove_buffers`` and ``replace_cell``, and check the instance count after
  each removal (commit 2820830). The tile's databases were not touched.
- After the pin stage, ``make`` set out to rebuild the tile's global route, because the
  global-route script (stamped at both levels) had gained a report line after the tile was routed.
  That rebuild was stopped, and the cluster's final stage was run by hand with the make recipe's
  command (``final.tcl`` at six threads, on ``5_route.odb``, with the tile's GDS). The tile's
  databases are those of run *tile route 3*.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage (estimate)
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Run *cluster route 4*
   * - clock tree, repaired (placement)
     - -38.9
     - -343
     - +9.31
     - -72.0, -484, +9.3
   * - global route, before repair
     - -9.5
     - -46
     - +0.97
     - -19.6, -196, +1.2
   * - global route, after the last repair
     - +1.33
     - 0
     - +10.00
     - -19.5, -515, +7.1
   * - detailed route (extracted, ECO's first report)
     - -28.5
     - -111
     - +6.23
     - n/a
   * - after the ECO (its own extraction)
     - -2.80
     - -2.8
     - +9.82
     - n/a

Reset trees: on ``rst_n`` one series buffer removed, 12 buffers added at their groups' centroids,
12 resized; ``cfg_rst_n`` needed nothing. Each ``scan_in`` chain to the far tiles has four
``BUFx12f`` over about 466 um. The tree stage put in 3,428 hold buffers (3,533 in run *cluster
route 4*). No pin over the slew limit on the final global routes.

Detailed routing (six threads, 1 h 04 min): violations by iteration 19,427, 5,722, 5,375, 321,
17, 5, 5, then **0**; 556,369 um of wire and 539,747 vias.

ECO stage (six threads): 33 pins over the slew limit before it; 12 buffers on 9 nets for slew,
2 cells swapped to a faster threshold for setup, 103 hold buffers; 547 nets routed again, the
router's violations by pass 2,572, 169, 71, 10, 8, 8, then **0**. After it: setup -2.80 ps in one
endpoint, hold +9.82 ps, no slew or capacitance miss.

Sign-off, in part
-----------------

Run *cluster sign-off 3 (partial)*: ``signoff run signoff/cluster.toml -j 4 --only
slack,electrical,clocks --out build/signoff/cluster.timing`` on the final database of this run:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1478 s
   OPEN  slack        29 of 30 items passed, 1478 s
           fail setup/func/SS: -0.0028 ns (at least 0), u_axi_regs/read_address[5]$_DFFE_PP_/QN to u_control_regs/read_data[24]$_DFFE_PP_/D; 1 of 15205 endpoints miss, by 0.0028 ns in all
   PASS  clocks       16 of 16 items passed, 2187 s
   SIGNOFF PARTIAL cluster (not signed off): 2 passed; open: slack

Hold is met at every corner (+9.8 ps at FF), the shift mode meets setup, clock latency is 498 ps
and skew 36 ps at SS. Against run *cluster sign-off 2*: the 72 reset paths, the three ``scan_in``
paths and the ``scan_out[6]`` output all meet; the one miss left lies inside the register block.
The other checks (DRC, LVS, IR drop, gate-level simulation and the rest) were not run on this
cluster, nor were flat timing, the IR-drop sum and the flat gate-level BIST.

Scan shift (``make check-scan`` on the tile of run *tile route 3*, then on this cluster's final
database): all 18 chains shift with no error, 16 through the tiles at 3,342 flops each, and the
cluster's own ``clk`` chain of 7,137 flops and ``cfg_clk`` chain of 95.
