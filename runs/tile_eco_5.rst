Tile ECO 5 and 6: load split for slew, setup margin
===================================================

Two what-if runs of the ECO stage on the detailed route of run *tile route 7*
(``build/tile/5_2_detail_route.odb``), each from a scratch copy of ``flow/scripts/eco.tcl`` of commit
d5247a1 with the tile's ECO settings, its database written outside the build folder. Neither is in
the chain or in the repository's scripts; their figures are the stage's own report on its own
extraction, not sign-off's. Run *tile ECO 5* at three threads, run *tile ECO 6* at eight.

The change common to both, inserted after ``repair_design``: the pins that the timer still reports
over the slew limit (``report_check_types -max_slew -violators``, on the extracted parasitics that
the unchanged nets keep) are gathered by net, and each such net's loads are split into groups by
location with the reset tree's procedures (median cuts until a group has at most 8 loads and spans
at most 20 um), each group driven by a ``BUFx4f`` (SLVT) at its centroid through ``insert_buffer
-load_pins``. Run *tile ECO 6* also repairs setup to a margin of 20 ps instead of the flow's 0.

.. list-table::
   :header-rows: 1

   * - After the ECO (stage's own extraction)
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Slew pins
   * - run *tile route 7* (the chain's ECO)
     - -14.93
     - -234
     - +9.51
     - 18
   * - run *tile ECO 5*: load split
     - -15.14
     - -241
     - +9.55
     - 0
   * - run *tile ECO 6*: load split, setup margin 20 ps
     - -5.00
     - -40
     - +8.48
     - 0

In both, the one net left by ``repair_design`` (``u_vector_unit/u_regfile/net5139``, 26 loads) was
split into 5 groups, and the timer's slew count fell from 18 to 0. Run *tile ECO 5* resized 28
cells (6 up, 22 to a faster threshold), put in 108 hold buffers, routed 783 nets again and ended
with no router marker (violations by pass 5,638, 393, 215, 13, 1, 1, 0). Run *tile ECO 6* resized
160 cells (60 up, 100 to a faster threshold), put in 118 hold buffers, routed 993 nets again and
ended with no router marker (6,760, 529, 286, 2, 0); its estimate before routing was +2.40 ps, so
sizing alone did not reach the 20 ps margin, and routing took 7.4 ps of it away.

Not done: neither database was signed off, and the SLVT share after run *tile ECO 6* was not
counted (27.9% before it, limit 32%). The remaining miss is the channel unit's input-queue path
through the store write port and the local store, which sizing does not close.

Next change: both changes in the chain's ECO stage (the margin as a tile setting), then the tile's
final stage and views, the cluster built again on them, and both sign-off runs.
