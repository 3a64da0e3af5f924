Cluster route 6: the cluster on the tile of run *tile route 6*
==============================================================

The cluster rebuilt from its floorplan with the scripts of commit f63c6d8 on the final views of run
*tile route 6* (``make cluster-final NUM_CORES=8``), on a machine whose build folder had been
emptied. No cluster script changed against run *cluster route 5*; the tile views are new.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage (estimate)
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Run *cluster route 5*
   * - detailed placement (placement)
     - -55.6
     - -702
     - +3.75
     - n/a
   * - clock tree, repaired (placement)
     - -33.6
     - -382
     - +9.31
     - -38.9, -343, +9.31
   * - global route, after the last repair
     - +5.64
     - 0
     - +10.00
     - +1.33, 0, +10.00
   * - after the ECO (its own extraction)
     - -4.06
     - -4.1
     - +9.83
     - -2.80, -2.8, +9.82

The tree stage put in 3,494 hold buffers (3,428 in run *cluster route 5*). Eight pins over the slew
limit on the final global routes.

Detailed routing (eight threads): violations by the last iterations 29, 2, 1, 1, then **0**;
557,894 um of wire and 539,737 vias.

ECO stage: 18 buffers on 13 nets for slew, 96 hold buffers, 299 nets routed again, **0** router
markers after it.

Own checks on the final database: SLVT 24.6% of 39,709 cells (``make check-vt``, PASS); all 18 scan
chains shift (``make check-scan CHECK_LEVEL=cluster``, PASS; the ``cfg_clk`` chain has 95 flops).

Sign-off
--------

Run *cluster sign-off 4*: ``signoff run signoff/cluster.toml -j 12 --record`` on the final
database of this run. The session ended before the run did: the checks ``ir``, ``drc``,
``levels``, ``goals`` and ``record`` had not reported, so the run gave no verdict and wrote no row
to ``runs/signoff.csv``. Of those that reported:

- pass: lock, size, structure, design, equiv, bench, coverage, rtl, crossings, gatesim, mutants,
  lvs, electrical, parasitics, corners, placement, exceptions, constrained, clocks, sdc, power,
  macros;
- open: slack, setup -6.8 ps at SS in func in one endpoint, from ``scan_in[5]`` into
  ``u_tile2/scan_in[1]``; hold met at every corner;
- fail: grid, 32 supply pins of port buffers (``input133``, ``input134``, ``input142`` and others)
  on no supply net.

Causes, found after the run
---------------------------

- Grid: ``buffer_ports`` makes its buffers with the supply pins on no net, and ``global_connect``
  leaves a don't-touch cell alone (both seen in a scratch session on a placed tile). The placement
  stage sets the ``scan_in`` chains' buffers, the port buffers among them, don't-touch before any
  ``global_connect``, so the final stage's ``global_connect`` did not reach them. From commit
  1a6b81c the placement stage joins the supplies first and stops if a chain buffer's supply pin is
  on no net.
- Slack: the chain from ``scan_in[5]`` to tile 2 (about 340 um) was below the 400 um from which the
  placement stage sizes a chain and keeps repair off it. The bound is 300 um from the commit after
  1a6b81c.

Open after this run
-------------------

- The tile of run *tile route 6* fails sign-off (run *tile sign-off 6*), so the cluster's
  ``levels`` check cannot pass on it.
- IR drop, DRC, flat timing, the IR-drop sum and the flat gate-level BIST were not run on this
  cluster.
