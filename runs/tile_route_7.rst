Tile route 7: packed scoreboard, the ECO stage in the chain
===========================================================

The tile built from synthesis on an emptied build folder with commit 1a6b81c and the cluster-only
change after it: ``make build/tile/6_final.gds NUM_CORES=12``, then ``make tile-abstract
NUM_CORES=12``. Two changes against run *tile route 6*:

- ``vector_wait_q`` of ``fetch_issue`` is declared packed (``logic [29:0][3:0]``), so that synthesis
  keeps its 120 register bits by name (``vector_wait_q[0]`` to ``[119]`` in the netlist) instead of
  a memory of two 64-bit words, which failed sign-off's ``rtl`` pairing in run *tile sign-off 6*;
- the ECO stage (``flow/scripts/eco.tcl``) is in the tile's chain, with slew and capacitance margins
  of 5% and 10% (the cluster's), for the hold and slew misses that detailed routing left in run
  *tile route 6*.

The make command asked for the final GDS, and the final stage, whose rule has several targets, took
``$@`` (the GDS) as the name of its database: it wrote the database and then moved it over the GDS,
and the views that followed were written from the clock-tree database, the newest one left. The
recipe now names the database itself (commit d5247a1); the final stage and the views were made
again with it, and every figure below is from that second final stage.

Synthesis gave 47,885 cells and 11,705 um2 (47,172 and 11,657 um2 in run *tile route 6*).

.. list-table::
   :header-rows: 1

   * - Stage (estimate)
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Run *tile route 6* (WNS, TNS, hold)
   * - detailed placement (placement, ideal clocks)
     - +0.85
     - 0
     - +9.18
     - -4.99, -170, +7.34
   * - clock tree, before repair
     - -32.98
     - -3,683
     - -29.89
     - -32.65, -9,017, -36.80
   * - clock tree, repaired
     - -4.46
     - -4.8
     - +6.98
     - -1.18, -1.6, +5.95
   * - global route, before repair
     - -35.37
     - -2,419
     - -10.53
     - -30.42, -1,326, -3.34
   * - final routes, before the last repair
     - -40.42
     - -3,284
     - +4.24
     - -47.56, -14,122, +3.23
   * - global route, after the last repair
     - -0.28
     - -0.3
     - +9.68
     - +0.31, 0, +10.02 (second try)
   * - detailed route, extracted (ECO's first report)
     - -29.75
     - -2,325
     - +3.90
     - -23.20, -1,035, -4.56 (final report, no ECO)
   * - after the ECO (its own extraction; final report the same)
     - -14.93
     - -234
     - +9.51
     - n/a

The clock-tree stage put in 3,809 hold buffers (3,951 in run *tile route 6*); the reset tree
resized 5 buffers and added none. Global routing had no overflow (M3 61.9% used, the most) and
put in 587 more hold buffers; no pin over the slew limit on its final routes. Registers are clocked
at 218 to 269 ps on the final global routes (clock gates 150 to 194 ps, banks 201 to 221 ps).

Detailed routing (12 threads, 15 min 20 s): violations by iteration 29,047, 9,263, 8,625, 522, 34,
2, 1, then **0**; 508,649 um of wire and 722,038 vias.

ECO stage (12 threads, 13 min): the timer counted 66 pins over the slew limit before it, and
``repair_design`` found 14 nets, which took 22 buffers and one resize; setup repair resized 20
cells (5 up, 15 to a faster threshold); hold repair put in 108 buffers. 765 nets were routed again
(154 changed, 437 ending on a box edge over a pin, 30 meeting a pin away from its access points);
the router's violations by pass 5,199, 387, 187, 16, 1, 1, then **0**. After it: setup -14.93 ps,
TNS -234 ps, hold +9.51 ps, and 18 pins still over the slew limit, all loads of one net in the
vector register file (``u_vector_unit/u_regfile/net5139``: a ``BUFx6f`` driving 26 ``AO22`` and
``AO221`` inputs over 40 fF of wire, 330 to 406 ps at the far pins), which ``repair_design`` did
not count among its 14. The worst setup path runs from the link input queue through the store
write port and the local store back into the input queue.

From synthesis to the views, 1 h 05 min on this machine.

Sign-off
--------

Run *tile sign-off 7*: ``signoff run signoff/tile.toml -j 6 --record`` on commit d5247a1, with the
tile's views written from the final database:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 256 s
           fail slew/func/SS: 18 pins over; worst u_vector_unit/u_regfile/_23986_/A2 0.4064 ns (at most 0.32)
           fail slew/func/TT: 17 pins over; worst u_vector_unit/u_regfile/_23986_/A2 0.3929 ns (at most 0.32)
           fail slew/func/FF: 17 pins over; worst u_vector_unit/u_regfile/_23986_/A2 0.3914 ns (at most 0.32)
   OPEN  slack        35 of 36 items passed, 257 s
           fail setup/func/SS: -0.01493 ns (at least 0), u_channel_unit/u_input_queue/entry[0][69]$_DFFE_PP_/QN to u_channel_unit/u_input_queue/entry[3][59]$_DFFE_PP_/D; 60 of 14308 endpoints miss, by 0.3661 ns in all
   FAIL  rtl          6 of 7 items passed, 807 s
           fail pending/*: nothing fails under the pending row tile:rtl: remove the row
   PASS  drc          3 of 3 items passed, 1029 s
   PASS  mutants      2 of 2 items passed, 1168 s
   SIGNOFF FAIL tile (not signed off): 25 passed; failed: rtl; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``rtl`` check proves every register now; it failed only because the pending row written for run
*tile sign-off 6* had nothing left to hold, and the row is removed. The shift mode gives the same
slew misses. Against run *tile sign-off 6*: setup -14.9 ps in 60 endpoints (-23.2 ps in 187), TNS
-0.37 ns (-1.13 ns); hold met at every corner, +9.5 ps at FF (-4.6 ps in 30 endpoints); slew 18
pins at SS, all on one net (98 pins).

Other figures of the run: IR drop 0.42% at 42.8 mW; clock latency 228 ps and skew 53 ps at SS, port
registers within 21 ps of their mean (the clocks check passes); DRC: no class beyond stock (24,700
stock markers); LVS, equivalence, gate-level simulation (22 of 22), coverage (100% of lines and
branches), crossings, constraints and routing pass; mutants 30 of 30 and 18 of 20 in control logic
(survivors: the ``!bist_busy`` guard of ``hold_issue`` in ``local_store`` and ``ex_valid &&
ex_branch`` stuck at 1 in ``branch_mispredict``). 52,476 cells placed, 7,344 um2 of standard cells,
509,158 um of wire and 723,664 vias after the ECO.

The project's own checks on this final tile: SLVT 27.9% of 52,476 cells (``make check-vt``, PASS);
utilization 50.3% of the free area (``make check-utilization``, FAIL against 56% within 3 points);
both scan chains shift, 3,400 and 3,399 flops (``make check-scan``, PASS); the four-state run of the
RTL shows no unknown control output after reset (``make check-four-state``, PASS).

Open after this run
-------------------

- Setup -14.9 ps in 60 endpoints, on the channel unit's input-queue path through the store write
  port and the local store.
- 18 slew pins on one register-file net whose far loads ``repair_design`` does not mend. In a
  scratch session on the final tile with its SPEF, ``repair_design`` run as the ECO stage runs it
  (parasitics source set to placement, margins 5% and 10%) reported one slew violation and one net
  repaired with no buffer and no resize, and the timer still counted 18 pins: the repair judges the
  net on its placement estimate, which is far shorter than the routed 40 fF. A next change would
  split such nets' loads in the ECO stage by the timer's own slew report (``insert_buffer
  -load_pins``).
- Utilization below its 56% target.
