Tile route 6: port 3 by pair, write data without the move's kill
================================================================

The tile built from synthesis with the RTL and scripts of commit 85d841a, which add to those of
run *tile route 5* the two RTL changes of its record's section *Next changes*: ``make tile-final
NUM_CORES=12`` and then ``make tile-abstract NUM_CORES=12``. The
first try was cut off in detailed routing; the whole run was made again from synthesis on a new
machine (build folder empty), with the same commands and thread count. Synthesis, placement and the
clock tree repeated the first try's figures to the last digit; from global routing on, the figures
below are the second try's.

Synthesis gave 47,172 cells and 11,657 um2 (46,322 and 11,597 um2 in run *tile route 5*; 44,959
and 11,456 um2 with the port-3 change alone): the write-data select among three ports maps to two
cells a bit where the AND-OR took one.

.. list-table::
   :header-rows: 1

   * - Stage (estimate)
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Run *tile route 5* (WNS, TNS, hold)
   * - detailed placement (placement, ideal clocks)
     - -4.99
     - -170
     - +7.34
     - -3.33, -182, +8.57
   * - clock tree, before repair
     - -32.65
     - -9,017
     - -36.80
     - -80.86, -8,324, -30.53
   * - clock tree, repaired
     - -1.18
     - -1.6
     - +5.95
     - -7.6, -7.6, +8.58
   * - global route, before repair
     - -30.42
     - -1,326
     - -3.34
     - -35.0, -2,605, -7.44
   * - final routes, before the last repair
     - -47.56
     - -14,122
     - +3.23
     - -118.8, -8,976, +1.49
   * - global route, after the last repair
     - -3.60
     - -29
     - +10.01
     - -22.8, -29, +10.01

The reset tree added 3 buffers; the stage put in 3,951 hold buffers (3,877 in run *tile route 5*)
and still left hold at +5.95 ps against its 10 ps margin. Registers are clocked at 211.9 to
269.3 ps after the tree.

Global routing (second try) had no overflow; after its last repair setup was +0.31 ps, TNS 0,
hold +10.02 ps, with 246 more hold buffers and 6 pins over the slew limit on the final global
routes. The first try of the same commit had read -3.60 ps, -29 ps, +10.01 ps and no slew pin
there; the cause of the difference between the two tries was not looked for.

Detailed routing (12 threads, 32 min 44 s): violations by iteration 29,140, 9,851, 9,180, 600,
52, 5, 5, then **0**; 507,405 um of wire (522,790 in run *tile route 5*) and 720,551 vias. The
final stage's own extracted report: setup -23.20 ps, TNS -1,035 ps, hold -4.56 ps. Registers are
clocked at 120 to 307 ps (SRAM clock pins first) in the final report. 1 h 43 min from synthesis to
GDS.

Sign-off
--------

Run *tile sign-off 6*: ``signoff run signoff/tile.toml -j 6 --record`` on commit f63c6d8 (RTL and
scripts of 85d841a), with the tile's views written from the final database:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 436 s
           fail slew/func/SS: 98 pins over; worst u_vector_unit/u_regfile/place6870/A 0.4105 ns (at most 0.32)
           fail slew/func/TT: 83 pins over; worst u_fetch_issue/_7017_/B1 0.3826 ns (at most 0.32)
           fail slew/func/FF: 95 pins over; worst u_fetch_issue/_7017_/B1 0.4022 ns (at most 0.32)
   OPEN  slack        33 of 36 items passed, 438 s
           fail setup/func/SS: -0.023198 ns (at least 0), u_int_pipe/ex_vector_store$_DFF_P_/QN to u_vector_unit/u_regfile/g_row[20].g_half[1].value[15]$_DFF_P_/D; 187 of 14308 endpoints miss, by 1.129 ns in all
           fail hold/func/FF: -0.004562 ns (at least 0), u_int_pipe/lsu_wdata[48]$_DFF_P_/QN to u_vector_unit/u_regfile/g_row[25].g_half[1].value[17]$_DFF_P_/SI; 30 of 14308 endpoints miss, by 0.04658 ns in all
   FAIL  rtl          5 of 6 items passed, 1607 s
           fail registers: 414 of 6699 registers' next states differ from the RTL: u_fetch_issue.vector_wait_q[0], u_fetch_issue.vector_wait_q[1], u_channel_unit.pop_pending, u_channel_unit.push_pending, u_channel_unit.recv_ready and 409 more
   PASS  drc          3 of 3 items passed, 1712 s
   SIGNOFF FAIL tile (not signed off): 25 passed; failed: rtl; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The shift mode gives the same slew and hold misses. Against run *tile sign-off 5*: setup -23.2 ps in
187 endpoints (-63.2 ps in 524), TNS -1.13 ns (-8.28 ns); slew 98 pins at SS, worst 0.41 ns (405,
worst 1.68 ns: the tie net is gone). The hold misses have moved: none is on ``rx_flit`` now; all 30
are scan paths into the ``SI`` pins of register-file rows, at -4.6 ps at worst.

The ``rtl`` check failed here and passed in run *tile sign-off 5*. Its notes: all 120 outputs and
all registers' clocks and resets are proved equal to the RTL; 103 registers of the RTL and 120 of
the final netlist have no partner. The netlist names the 30 x 4-bit array ``vector_wait_q`` of
``fetch_issue`` as two words of 64 and 56 bits (``vector_wait_q[0][0]`` to ``[0][63]`` and
``[1][0]`` to ``[1][55]``), so names pair wrongly and the 412 registers whose next state reads
that array are left unmatched. Synthesis of commit 977ba1e on this machine names the array the
same way, so the naming is not new with this RTL; why the check passed before was not found. The
file ``fetch_issue.sv`` has not changed since commit 6fa32e4. Listed in ``signoff/pending``.

Other figures of the run: IR drop 0.40% at 42.6 mW; clock latency 231 ps and skew 75 ps at SS, port
registers within 20 ps of their mean (the clocks check passes); DRC: no class beyond stock in 46 of
228 windows (24,220 stock markers); LVS, equivalence, gate-level simulation (22 of 22), coverage
(100% of lines and branches), crossings, constraints and routing pass; mutants 30 of 30 and 17 of
20 in control logic, the same three survivors. 51,831 cells placed, 7,293 um2 of standard cells.

The project's own checks on this final tile: SLVT 29.6% of 51,831 cells (``make check-vt``, PASS,
limit 32%); utilization 49.9% (``make check-utilization``, FAIL against 56% within 3 points); both
scan chains (3,400 and 3,399 flops) shift (``make check-scan``, PASS).

Open after this run
-------------------

- Setup: the ``ex_vector_store`` path through ``store_reg`` and port 4 into the rows' move data
  (structural only, record *Tile route 5*), 187 endpoints.
- Hold on the rows' scan paths, -4.6 ps after routing: the tile's chain has no ECO stage.
- Slew: 98 pins at SS, worst 0.41 ns, in the vector register file and ``fetch_issue``.
- The ``rtl`` check's register pairing on ``vector_wait_q``.
