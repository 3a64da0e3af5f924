Tile ECO 7: a second pass of the ECO
=====================================

A what-if run of the ECO stage on the database of run *tile ECO 6* (the first pass, load split and
20 ps setup margin), from a scratch copy of ``flow/scripts/eco.tcl`` at commit 118ae8a with the
block described below, the tile's ECO settings and ``ECO_UNROUTE_CRITICAL=1``, at six threads, its
database written outside the build folder. The figures are the stage's own report on its own
extraction, not sign-off's.

Why a second pass
-----------------

After run *tile ECO 6* the worst setup paths were no longer the input-queue path of run *tile
sign-off 7*. On the stage's extraction (``report_checks`` on its database and SPEF) the worst 12
endpoints were:

- ``u_channel_unit/u_receive_fifo/tail_data[44]`` (-5.00 ps), ``[24]`` (-3.62) and ``[21]``
  (-1.22), from the input ports ``rx_flit[*]``: the path to ``tail_data[44]`` runs through four
  hold buffers (119 ps at SS) that the hold repair put in front of the port's input buffer;
- ``u_fetch_issue/slot_valid_q[0..6]`` (-2.89 to -4.32 ps);
- ``u_fetch_issue/vector_wait_q[87]`` (-2.27 ps) and ``u_vector_unit/mac_done`` (-1.78 ps).

These are small misses in several places, which sizing on the routed wires should reach; the
first pass had judged them on placement estimates for the nets that it changed, and routing took
7.4 ps of its +2.4 ps estimate away.

A first try ran ``repair_timing`` with every net routed and the extracted parasitics read: the
tool crashed on its first move (signal 11 in ``grt::GlobalRouter::addDirtyNet``, called from
``odb::dbInst::swapMaster`` through the global router's database callback). The script's own
guard stops a pass in which ``repair_design`` changes no net for that reason. The second pass
therefore takes the wires off the data nets of the worst path to each endpoint under the setup
margin (``find_timing_paths -slack_max`` the margin, the path's points from its start point, clock
nets left alone), so that repair times those nets on the scaled estimate and the router routes
them again in their first guides.

Result
------

.. list-table::
   :header-rows: 1

   * - Stage's own extraction
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Slew pins
     - Router markers
   * - before (run *tile ECO 6*)
     - -5.00
     - -39.7
     - +8.48
     - 0
     - 0
   * - after run *tile ECO 7*
     - +4.74
     - 0
     - +9.87
     - 0
     - 0

109 endpoints lay under the 20 ps margin; the wires of 336 nets were taken off. Repair resized
103 cells (36 up, 67 to a faster threshold), swapped pins on 9 and put in 7 hold buffers; its
estimate came to +3.41 ps. 800 nets were routed again (violations by pass 3,609, 147, 46, 6, 5, 5,
0). Design area 13,037 um2 (13,035 before). 18 minutes.

Next change: the pass as a stage of the tile's chain (``build/tile/5_3_eco_2.odb``, from the first
pass's database), then the tile's final stage, views, the cluster and both sign-off runs.
