Tile route 4: repair against the extraction on global routes (trial, not taken)
===============================================================================

A trial of the changes that record *Tile global route and extraction 1* suggested, run to global
route only, in a build of its own from the clock-tree database of the rebuilt run *tile route 3*
(``make tile-final`` at eight threads, stopped by hand at the start of detailed routing). The
trial's scripts were not committed; against commit cd557c5 they differed in these points only:

- ``flow/scripts/global_route.tcl`` set the platform's layer capacitances again, read from its
  ``setRC.tcl``, times ``GRT_WIRE_CAP_SCALE``, for every estimate of the stage;
- its first ``repair_design`` and a new ``repair_design`` at the start of each repair pass on
  routes (so also in the last pass, on the routes that go to the detailed router) ran with
  ``-slew_margin GRT_SLEW_MARGIN -cap_margin GRT_CAP_MARGIN``;
- ``flow/tile/route.mk`` set ``GRT_WIRE_CAP_SCALE`` 1.1, ``GRT_SLEW_MARGIN`` 20,
  ``GRT_CAP_MARGIN`` 10 and the stage's hold margin to 20 ps (10 ps in run *tile route 3*).

The stage took 1 hour 47 minutes (1 hour 7 minutes in the rebuild of run *tile route 3*).

.. list-table::
   :header-rows: 1

   * - Point in the stage (estimate times 1.1)
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Repair
   * - first global route
     - -60.8
     - -37,296
     - -0.28
     - 136 buffers in 80 nets and 10 cells resized for slew, then 45 buffers in 33 nets
   * - after setup and hold repair
     - -51.6 (estimate of repair)
     - n/a
     - n/a
     - 68 buffers, 630 cells resized, 27 clones, 62 pin swaps; only 17 hold buffers, with 3,643
       endpoints under the 20 ps margin
   * - final routes, before the last repair
     - -88.4
     - -19,146
     - +4.0
     - 
   * - after the last repair
     - -201.2
     - -7,686
     - +19.0
     - 46 buffers in 29 nets for slew, 24 buffers and 114 cells resized for setup, 324 hold buffers

No overflow; 645,195 um of global routes (642,761 um in run *tile route 3*).

Both global-route databases timed the same way, on the platform's estimate and on the estimate times
1.1 (OpenROAD sessions at one thread):

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile route 3, times 1.0
     - Tile route 3, times 1.1
     - Tile route 4, times 1.0
     - Tile route 4, times 1.1
   * - setup WNS
     - -35.6 ps
     - -39.0 ps
     - -149.6 ps
     - -201.2 ps
   * - setup TNS
     - -2,766 ps
     - -6,726 ps
     - -4,011 ps
     - -7,686 ps
   * - hold WNS
     - +10.0 ps
     - +10.0 ps
     - +18.2 ps
     - +19.0 ps
   * - pins over the slew limit
     - 59
     - 100
     - 68
     - 102
   * - core area
     - 12,929 um2
     -
     - 13,234 um2
     -

The trial is worse on setup and no better on slew. The worst path runs from
``u_vector_unit/read0_address[2]`` into ``u_vector_unit/hold_a[18]``, with 458 ps in the wire from
``u_regfile/place7089`` (BUFx5) to ``_20346_``: the net has 14 loads over a 20 x 100 um box and 59 fF
of wire in 430 route guides, a detour of the incremental routing after the last repair. Slew repair
with a 20% margin left more pins over the limit than before, so ``repair_design`` does not see these
pins as over on the stage's estimate; why was not found.

Not taken: the committed scripts keep run *tile route 3*. Open for the next trial: why
``repair_design`` leaves the slew pins that the same session's timing reports, and the detours of
the incremental global routing after the last repair.
