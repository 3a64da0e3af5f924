Tile setup paths 1: where the routed tile misses setup, and the RTL changes that follow
========================================================================================

An analysis, not a flow run: OpenROAD sessions at one thread on the final database of run *tile
route 3* (rebuilt from a clean build folder at commit cd557c5), with the flow's SDC, both corners
loaded, propagated clocks and the final stage's ``6_final.spef``. The flow's sessions leave
``scan_en`` free and false-path it, so they count more endpoints than sign-off's ``func`` mode
(1,693 against 1,510, TNS -33.2 against -28.3 ns); the worst path, -72.77 ps, is sign-off's.

Failing endpoints by start and end
----------------------------------

One path per endpoint (``report_checks -format summary``), grouped by start point and end register
with bit indices folded:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Endpoints
     - Worst (ps)
     - Sum (ns)
   * - ``u_fetch_issue/ex_kill``
     - register-file rows (``u_regfile/g_row[*].g_half[*].value``)
     - 913
     - -72.8
     - -21.1
   * - ``u_fetch_issue/ex_kill``
     - ``u_channel_unit/tx_flit``
     - 44
     - -62.8
     - -1.4
   * - ``u_vector_unit/read0_address``
     - lane operand registers, register-file rows, hold registers, ``tx_flit``
     - 112
     - -68.6
     - -1.5
   * - ``rx_valid``
     - link input queue entries (``u_input_queue/entry``)
     - 401
     - -38.2
     - -4.8
   * - ``rx_flit``, ``rx_valid``
     - receive FIFO (``head_data``, ``tail_data``, ``count``, ``recv_ready``)
     - 128
     - -45.5
     - -3.0
   * - ``rst_n``
     - fetch unit, local store and vector unit registers
     - 84
     - -50.5
     - -1.2

The ``ex_kill`` paths
---------------------

``ex_kill`` kills the instruction in EX, so it gates ``store_read`` in the integer pipe. Port 4 of
the vector register file was addressed by ``store_read ? store_reg : move0_vs1``, and ``store_reg``
itself selected by ``go``, which holds ``ex_kill``. The worst path runs from ``ex_kill`` through that
select (arriving at 514 ps), the port's address decoder (a ``BUFx6f`` with 27 loads, an ``OR5x1``,
a ``BUFx10`` with 23 loads and 202 ps on its far end), the read mux, the slot-0 move source and its
fan-out to every row, into a row's write data. A slot-0 ``vmv.v.v`` and a vector store never read
in one cycle (an assertion in the vector unit), and the integer pipe's assertion keeps memory
instructions out of EX while the store sequencer runs. With ``set_false_path -through`` the port's
address bits, the worst path from ``ex_kill`` had +310 ps, and the worst remaining path was
-68.6 ps from ``read0_address``.

The read-address paths
----------------------

From ``read0_address[3]`` to a lane's operand register: the address flop's inverted output drives
an ``INVx1`` with 9 loads (109 ps, 217 ps slew), a ``BUFx6f`` with 31 loads, an ``OR2x2`` and an
``OR4x1`` of the decoder (90 and 100 ps) and a ``BUFx6f`` with 18 loads: about 420 ps from the
clock pin to the select of the AND-OR read mux, of a 1,067 ps cycle.

The link inputs
---------------

The tile has 320 ps inside it for the link (the link budget is 747 ps of 1,067). ``rx_valid`` enabled
the load of all six input-queue entries (432 flit bits) and, through the bypass decision, the
receive FIFO's two 64-bit entries.

The reset
---------

``rst_n`` has 534 ps inside the tile (reset budget 533 ps). The worst path went through a ``BUFx6f``
with 11 loads far apart (175 ps) and a ``BUFx6f`` with 48 loads, whose last load was reached with
about 100 ps of wire.

Slew on global routes
---------------------

A session at four threads read the global-route database of run *tile route 3* and routed it again
with the stage's settings (``pin_access``, ``global_route`` with the same layer reserve, critical
nets and resistance-aware layers). On its estimate 63 pins were over the slew limit at SS, the worst
``u_vector_unit/u_regfile/_20115_/B`` at 498 ps: an ``AND3x1`` driving 5 loads through 29.3 fF of
wire. ``repair_design -verbose`` then reported 6 slew violations, put 8 buffers on 6 nets, and left
45 pins over. The repairer judges far fewer pins than the timer reports; why was not found. The
global-route stage now prints the timer's count on its final routes.

Changes
-------

- The vector unit registers one-hot row selects for read ports 0 to 3 and the slot-0 move source,
  decoded in c0 from the issue's register numbers; the register file takes the selects and keeps
  only its write decoders. Port 2 steps through a source pair by moving its select within the pair.
- Port 4 follows the registered ``vr0_move`` instead of ``store_read``, and the integer pipe selects
  ``store_reg`` by ``ex_valid`` instead of ``go``. A new assertion in the integer pipe checks that no
  vector store, killed or not, is in EX while the sequencer runs, which makes the two selects agree
  wherever ``store_read`` is set.
- The input queue's first free entry and the receive FIFO's free entries take the arriving data in
  every cycle; only the counts say what is held, so ``rx_valid`` and the FIFO's ``write`` no longer
  enable data registers.
- The tile's clock-tree stage rebuilds the reset tree after setup repair, with the cluster's
  ``rebuild_reset_tree`` (``flow/scripts/reset_tree.tcl``).

On the changed RTL, ``signoff run signoff/tile.toml --only lock,design,bench`` passed, and so did the
cluster's CI set (lock, design, bench, coverage and mutants). The tile built from them is run *tile
route 5*.
