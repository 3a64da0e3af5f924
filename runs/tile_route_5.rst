Tile route 5: one-hot read selects, link loads without the valid, a built reset tree
====================================================================================

The tile built from synthesis with the RTL and scripts of commit 977ba1e: ``make tile-final
NUM_CORES=8`` and ``make tile-abstract NUM_CORES=8``, beside an eight- and then six-thread cluster
run. The changes come from the sign-off paths of run *tile sign-off 3* (record *Tile setup paths
1*):

- **RTL.** The vector unit registers one-hot row selects for the register file's read ports; port 4
  (slot-0 ``vmv.v.v`` and vector stores) follows the registered ``vr0_move``, and ``store_reg`` no
  longer carries ``ex_kill``; the link input queue and the receive FIFO load their data registers
  without the late ``rx_valid`` and ``write``.
- **Reset tree.** The clock-tree stage rebuilds the ``rst_n`` tree by location after setup repair
  (``rebuild_reset_tree``, as at the cluster): 3 buffers added and 5 resized.
- **Global route.** The first try ended with two gcells over by one track on M5 over the register
  file (157 in the overflow total, M5 42% used); M5 and M6 now keep 15% instead of 20%, and the
  second try had no overflow.

Synthesis gave 46,322 cells and 11,597 um2 (46,233 and 11,722 um2 before).

.. list-table::
   :header-rows: 1

   * - Stage (estimate)
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Run *tile route 3* (WNS, TNS, hold)
   * - clock tree, repaired (placement)
     - -7.6
     - -7.6
     - +8.58
     - -22.07, -857, +4.23
   * - global route, before repair
     - -35.0
     - -2,605
     - -7.44
     - -43.08, -13,743, -1.82
   * - final routes, before the last repair
     - -118.8
     - -8,976
     - +1.49
     - -54.10, -14,106, +6.11
   * - global route, after the last repair
     - -22.8
     - -29
     - +10.01
     - -35.57, -2,766, +10.00
   * - final (extracted, both corners)
     - -63.2
     - -8,362
     - +5.85
     - -72.77, -33,199, -4.55

The tree stage put in 3,877 hold buffers (2,469 in run *tile route 3*), global routing 439 more.
Registers are clocked at 220.1 to 266.0 ps on the final global routes (gated mean 244.6 ps,
ungated 236.4 ps). 165 pins were over the slew limit on the final global routes (the stage now
reports the count).

Detailed routing (eight threads, 1 h 05 min): violations by iteration 34,078, 13,751, 13,010,
1,735, 580, 217, 98, 49, 47, 42, 12, 9, 9, then **0**; 522,789 um of wire and 748,181 vias.
Design area 12,963 um2.

On the final database
---------------------

An OpenROAD session at one thread on ``6_final.odb`` with ``6_final.spef`` (the flow's SDC, both
corners): 536 endpoints miss setup, TNS -8.36 ns (1,693 and -33.2 ns in run *tile route 3*), and
405 pins are over the slew limit (270 at sign-off of run *tile route 3*).

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Endpoints
     - Worst (ps)
   * - ``u_int_pipe/ex_vector_store``
     - register-file rows
     - 251
     - -63.2
   * - ``u_int_pipe/ex_a``
     - register-file rows
     - 96
     - -56.2
   * - ``u_int_pipe/ex_vector_store``
     - ``u_channel_unit/tx_flit``
     - 13
     - -47.0
   * - ``u_channel_unit/u_input_queue/entry``
     - the same queue's entries
     - 157
     - -24.7
   * - ``rx_flit[66]``
     - ``u_channel_unit/recv_ready``
     - 1
     - -37.1
   * - ``rst_n``
     - vector unit, fetch unit and integer pipe registers
     - 12
     - -19.0

The worst path now starts at ``ex_vector_store``: the integer pipe's ``store_reg`` select (three
levels, 125 ps), the row decode and the ``vr0_move`` select of port 4 (150 ps), the port's select
buffers and AND-OR mux, then the slot-0 move source and its fan-out to the rows' write data. The
path through ``store_reg`` into the move data is structural only: the move data reaches a row only
with ``vr0_move`` set, and then port 4 takes ``move0_select``. It is not excepted in the SDC.

Of the 405 slew pins, 150 are the loads of one tie cell (``u_vector_unit/_3910_``, ``TIELOx1``,
1.68 ns): port 3 reads only the odd register of a pair, so 15 of its 30 row selects are always 0,
and synthesis, which keeps the register file a module of its own, could not remove the read logic
behind them. Most of the rest are the select flops' ``INVx1`` drivers (the scan flop has only
``QN``) and select buffers with 22 to 43 loads over about 28 x 50 um.

Sign-off
--------

Run *tile sign-off 5*: ``signoff run signoff/tile.toml -j 10 --record`` on commit 977ba1e, with the
tile's views written from the final database:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 320 s
           fail slew/func/SS: 405 pins over; worst u_vector_unit/u_regfile/_20679_/A 1.68 ns (at most 0.32)
           fail slew/func/TT: 247 pins over; worst u_vector_unit/u_regfile/_20679_/A 1.724 ns (at most 0.32)
           fail slew/func/FF: 246 pins over; worst u_vector_unit/u_regfile/_20679_/A 1.792 ns (at most 0.32)
   OPEN  slack        33 of 36 items passed, 322 s
           fail setup/func/SS: -0.063156 ns (at least 0), u_int_pipe/ex_vector_store$_DFF_P_/QN to u_vector_unit/u_regfile/g_row[10].g_half[0].value[21]$_DFF_P_/D; 524 of 14308 endpoints miss, by 8.283 ns in all
           fail hold/func/FF: -0.003569 ns (at least 0), rx_flit[18] to u_channel_unit/u_input_queue/entry[4][18]$_DFFE_PP_/D; 8 of 14308 endpoints miss, by 0.009732 ns in all
   PASS  drc          3 of 3 items passed, 1237 s
           note: the deck ran on 46 of the die's 228 windows; --seed draws others
           note: 28733 markers lie in 14 rules that stock blocks break too, and are not judged
   SIGNOFF OPEN tile (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The shift mode gives the same slew and hold misses. Other figures of the run: IR drop VDD 0.40%
and VSS 0.43% at 40.7 mW; clock latency 233 ps and skew 41 ps at SS; LVS, equivalence,
gate-level simulation (22 of 22), coverage (100% of lines and branches) and crossings pass;
mutants 30 of 30 and 17 of 20 in control logic, the same three survivors as before. The project's
own checks on the final tile: SLVT 25.7% of 51,332 cells (``make check-vt``), utilization 49.8%
(``make check-utilization``, target 56%), both scan chains (3,400 and 3,399 flops) shift (``make
check-scan``).

Against run *tile sign-off 3*: setup -63.2 ps in 524 endpoints (-72.8 ps in 1,510), TNS -8.3 ns
(-28.3 ns), hold -3.6 ps in 8 endpoints (-4.6 ps in 20), but 405 slew pins (270).

Next changes, from this run
---------------------------

- Port 3 takes a select by pair, which removes the 15 constant selects, the tie net with 150 loads
  and about 1,360 cells of dead read logic (synthesis: 44,959 cells and 11,456 um2). Built to
  synthesis only (commit bcbac9a); not yet placed or routed.
- The register-file rows select their write data load first, then lane, then move, so the move's
  kill (a branch resolved in EX, the ``ex_a`` paths above) reaches only the half-rows' clock gates
  (commit d85ab4c). Not synthesized.
- With both changes, ``signoff run`` of lock, design, bench, coverage and mutants passes at both
  levels (mutants 30 of 30 and 17 of 20 at the tile, with the same three survivors), and the
  four-state check passes.
- Not changed: the ``ex_vector_store`` path through ``store_reg`` into the move data; the input
  queue's shift paths; the hold misses from ``rx_flit`` into the input queue, which the flow's own
  extraction put at +5.9 ps.

The ``store_reg`` path into the rows is false by the RTL: a half-row's clock runs only for a lane,
load or move write; with the write-data select of commit d85ab4c a lane or load write takes its own
data, and a move write comes with ``vr1_move`` (data from port 0) or ``vr0_move`` (port 4 on
``move0_select``), so ``store_reg`` never reaches a captured value. No exception is set for it: one
would need names that survive every stage (the read-data nets of port 4 and the ``store_reg``
sources) and an assertion in the testbench. The ``tx_flit`` paths from ``ex_vector_store`` run the
same way through ``push_data``.

The hold misses: sign-off measures the input budget from the mean register arrival at FF, here a
register-file row clocked at 147.6 ps, and the input queue's entries are clocked at 181.8 ps, so the
``rx_flit`` paths start 34 ps behind; the flow's hold buffer on ``rx_flit[18]`` leaves them 3.6 ps
short at sign-off.
