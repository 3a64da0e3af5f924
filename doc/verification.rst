Tringa verification plan
========================

The cluster is verified by one self-checking testbench, ``cluster_tb``, that
drives only the cluster's ports. It loads tile programs through the mesh port,
starts them through the register block, and compares what it reads back with
the reference model. Eleven runs, selected with ``+test=NAME``, cover the
sustained workload, the latency limits, BIST, the three kinds of reset and the
cases listed in *Design review*. Every check follows *Tringa compute cluster
specification* and *Tringa cluster interface*, and never the RTL.


Testbench
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/cluster_tb.sv``
     - the cluster as ``dut``, clocks and resets, register access, case
       loading and checking, run selection and watchdog
   * - ``tb/cluster_tests.svh``
     - the eleven runs
   * - ``tb/axi_master.sv``
     - AXI4-Lite master with checks of the reset rules and the response
       handshake of the slave
   * - ``tb/mesh_neighbour.sv``
     - model of the neighbouring cluster on the mesh link
   * - ``tb/fakeram_256x64.sv``
     - bank model, with the planted fault of the ``bist_fault`` run (one
       read bit stuck at 0)

``clk`` has the period given by ``+period_ns``, and ``cfg_clk`` has twice that
period with its rising edges on rising edges of ``clk``. ``scan_en`` and
``scan_in`` are held at 0. Each run starts with both resets low for eight
cycles.

The AXI master carries out one transaction at a time, from a clocked process,
so its timing does not depend on the order in which the simulator runs
processes at an edge. It checks that every AXI output is low from the first
``cfg_clk`` edge at which ``cfg_rst_n`` is low, that no address or write data
is accepted while ``rst_n`` is low, and that no response arrives without a
request. It also checks that a response stays offered with the same response
code and read data until ``axi_bready`` or ``axi_rready`` takes it, and that no
ready of the same direction is high meanwhile. Its ``response_delay`` holds
``axi_bready`` and ``axi_rready`` low for that many ``cfg_clk`` cycles of each
response. It is 0 except in the ``mesh`` run.

The mesh neighbour behaves as the mesh port of a second cluster. It sends from
a queue with eight credits, through its switch output register and its port
register, and takes ``mesh_in_credit`` through a register. It receives into a
port register and an eight-entry FIFO and returns each credit through two
registers. Its consumer takes one flit a cycle, can be stopped to fill the
FIFO, or can loop every flit back to the cluster, so that tile k reaches tile
k. It shares ``rst_n`` with the cluster, and it flags a flit that arrives with
its FIFO full, a credit returned that was never spent, and ``mesh_out_valid``
or ``mesh_in_credit`` high in reset.

The bench has a watchdog on the cycle count of each run, and every wait on the
cluster has a time-out that fails the run.

Test cases
~~~~~~~~~~

Tile programs are assembly files in ``tests/cases``. A case description
(``.case``) names the program of each tile, with its symbols, and the extra
flits that the mesh neighbour sends, as *Reference model* describes.
``tests/make_cases.sh`` writes the long flit streams (``.flits``) and runs
``tools/make_case.py`` on every case, which writes three files beside it:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``NAME.load.hex``
     - store-write flits that load the programs through the mesh input
   * - ``NAME.mesh.hex``
     - the case's extra mesh input flits
   * - ``NAME.expect.hex``
     - the model's final state, mailbox and counters of each tile, the
       ``DROP_PORT`` count and the mesh output flits of each source

Run ``bash tests/make_cases.sh`` after you change a program, and
``bash tests/make_cases.sh --check`` to confirm that the committed files are
current.

A case runs in four steps. The bench reads the counters of the case's tiles,
sends the load flits while those tiles are stopped and waits for every mesh
credit to come back. It then sets their ``TILE_RUN`` bits and sends the extra
mesh flits. It waits until ``TILE_STATUS`` shows each tile halted or stopped
on an illegal instruction, and until the expected mesh output has arrived.
Last, it compares:

* each tile's halted or illegal state with the model's,
* each ``MAILBOX``, unless the tile reads the ``cycle`` CSR,
* the rise of ``MACS``, ``FLITS_SENT``, ``FLITS_RECEIVED`` and ``SW_DROPS`` of
  each tile and of ``DROP_PORT`` over the case,
* the mesh output flits of each source, in order and in number, since flits
  from different sources may interleave.

Some runs send flits at chosen cycles, or cut a stream with a reset. There the
bench computes the expected values itself, as described with each run.

Running the testbench
~~~~~~~~~~~~~~~~~~~~~

``make bench-cluster`` runs every run through the sign-off command. To run one
by hand, build with Verilator from the repository root:

.. code-block:: sh

   verilator --binary --timing --timescale 1ns/1ps -Itb --top-module cluster_tb \
       -j 4 --build-jobs 4 --Mdir build/tb/obj -o bench \
       ICG_MODEL rtl/*.sv tb/fakeram_256x64.sv tb/axi_master.sv tb/mesh_neighbour.sv tb/cluster_tb.sv
   build/tb/obj/bench +test=workload +period_ns=1.06667

Here ``ICG_MODEL`` stands for a Verilog model of the kit's clock gate cell
``ICGx1_ASAP7_75t_R``, which the sign-off command adds by itself. A run prints ``FIGURE`` lines and ends with ``BENCH PASS``, or with
``BENCH FAIL`` after the errors.


Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 52 16 20

   * - Run
     - What it checks
     - Review cases
     - Figures
   * - ``workload``
     - The sustained kernel on all eight tiles, each sending to the next. The
       throughput over a window in the loop, then the final mailboxes,
       counters and states against the model.
     - 2, 13, 19, 20
     - ``macs_per_cycle``, ``flits_per_cycle``, ``window_start_ns``,
       ``window_end_ns``
   * - ``latency``
     - Load-to-use and tile-to-tile latency, and the issue cycle of a
       consumer of each vector register's load word on every tile, measured
       by programs with the ``cycle`` CSR.
     -
     - ``load_to_use_cycles``, ``switch_latency_cycles``
   * - ``bist``
     - BIST of all 64 banks after every bank was filled with nonzero words;
       channel and store-write flits sent to each tile while it is under
       test; then code loaded into every tile, which finds its banks zeroed
       and echoes a channel flit to the mesh port. A second BIST with a tile
       running, a tile held in reset, a tile reset in its march and a second
       start.
     - 17
     - ``bist_macros_passed``
   * - ``bist_fault``
     - BIST with ``+bist_fault=u_tile5.u_local_store.bank[2]``: exactly that
       bank fails and the other 63 pass.
     -
     -
   * - ``rst``
     - ``rst_n`` alone while the mesh port streams both ways and tile 4
       streams to tile 5; a one-cycle ``rst_n`` pulse with vector loads in
       flight on every tile.
     - 6
     -
   * - ``cfg_rst``
     - ``cfg_rst_n`` alone while the same traffic runs, in the middle of an
       AXI write.
     - 6
     -
   * - ``tile_reset``
     - A tile's ``TILE_RESET`` bit with unread flits at the tile, in the
       middle of a store-write stream while two other tiles stream, with
       vector loads in flight, which keep the vector registers, and with the
       tile's switch input FIFO full; a one-cycle ``rst_n`` pulse with that
       FIFO full.
     - 6, 9
     -
   * - ``channels``
     - Credit loops at one flit a cycle on a tile link and on the mesh link,
       channel flits behind store-write data, channel instructions on wrong
       paths, push order from both slots, alternating channel and
       store-write flits at full rate on every tile, and store-write streams
       from every tile to every tile, spread and interleaved.
     - 1, 3, 5, 14, 15, 19
     - ``tile_stream_flits_per_cycle``, ``mesh_in_flits_per_cycle``,
       ``mesh_out_flits_per_cycle``, ``mixed_flits_per_cycle``
   * - ``stores``
     - Stores to one word at one, two and three cycles apart, against the
       model, and a store-write into a bank that stores and loads keep busy.
     - 4
     -
   * - ``mesh``
     - Reset values and responses of the register block, responses taken
       late, interleaved tagged store-write streams through the mesh
       loopback, dropped port codes and kind 3 flits, and the credit setup.
     - 7, 8, 18
     -
   * - ``isa``
     - RV32I and the vector subset against the model on every tile,
       ``chdest`` writes between pushes, new code after ``FENCE.I`` and
       after ``FENCE``, illegal instructions, vector legality in the younger
       of a decode pair, new code run by setting the run bit again, ``ECALL``
       and ``EBREAK`` as the younger of a decode pair and as the older of an
       issue pair, pops through ``vs2`` and through a slot 0 ``vmv.v.v``,
       vector load words used in their first ready cycle, and jumps and loops
       at high addresses.
     - 16, 21
     -

Review cases 10, 11 and 12 are covered by timing, floorplan and IR-drop runs,
not by this testbench.

``workload``
~~~~~~~~~~~~

Every tile runs ``kernel.s`` with 64 loop iterations. Once tile 7 has
completed its first MAC, the bench waits 64 cycles and reads ``CYCLES``,
``MACS``, ``FLITS_SENT`` and ``FLITS_RECEIVED`` of every tile, 32 reads in a
fixed order. It starts the same 32 reads again exactly 512 cycles later, on the
same ``cfg_clk`` phase, so each register is sampled twice, 512 cycles apart.
Because the kernel repeats every 16 cycles and 512 is a multiple of 16, a
schedule that meets the specification gives exact counts.

Each tile's ``CYCLES`` must rise by exactly 512, which shows that the tile ran
for the whole window. Then:

* ``macs_per_cycle`` is the sum over the tiles of the rise of ``MACS``
  divided by the rise of ``CYCLES``, and must be at least 16;
* ``flits_per_cycle`` is the lowest of the sixteen rates of ``FLITS_SENT``
  and ``FLITS_RECEIVED`` over ``CYCLES``, and must be at least 1;
* ``window_start_ns`` and ``window_end_ns`` are the times of the first read
  and of the end of the last read, and bound the activity used for power.

``latency``
~~~~~~~~~~~

The ``cycle`` CSR is read in the instruction's EX cycle, which is its issue
cycle plus one, so the difference of two readings is the difference of the
issue cycles. A CSR instruction never pairs, and the instruction after it
issues no earlier than the next cycle.

Tile 0 reads ``cycle``, issues ``lw``, then an ``addi`` that uses the load
result, then reads ``cycle`` again. The difference D is one cycle from the
first read to the load, the load-to-use time L, and one cycle from the
``addi`` to the second read. The same sequence with an ``addi`` independent of
the load gives I, which is 3 because the load and the ``addi`` both need slot 0
and issue one cycle apart. The bench checks that I is 3 and reports

    ``load_to_use_cycles`` = L = D - I + 1

which must be at most 4. With the specification's timing, D = 6 and L = 4.

Tiles 1 and 4 wait until tiles 6 and 3 are stalled on a pop, then read
``cycle`` and push one flit to them in the next cycle. The sender's reading S
is therefore the push's issue cycle. The receiver reads ``cycle`` right after
its pop, and its reading R is the pop's issue cycle plus two. One write to
``TILE_RUN`` starts all five tiles, so their ``cycle`` CSRs count from the same
cycle. The bench reports the larger of the two pairs' values of

    ``switch_latency_cycles`` = R - 2 - S

which must be at most 6. The specification's timing gives 5.

Case ``lat_vload`` then runs ``lat_vload.s`` on every tile. For each of the
30 vector registers it reads ``cycle``, issues the load group that holds the
register, a ``vmv.v.v`` that reads it, and reads ``cycle`` again. A CSR
instruction never pairs, so a move that issues in c4 + k, the first cycle
that the result timing allows for word k, gives 6 + k cycles; an independent
move pairs with the load and gives 2. The program sets one mailbox bit for
each register whose count differs, and the bench requires the independent
count of 2 and no bit set.

``bist``
~~~~~~~~

All eight tiles are loaded with nonzero words in rows 0x10 to 0x13 of every
bank. The bench writes ``BIST_CTRL`` and polls ``TILE_STATUS`` and
``BIST_STATUS``. It checks that the sequencer is busy until done, that at most
one tile is under test at a time and that every tile is tested. The first time
it sees a tile under test it sends that tile twelve channel flits, an address
flit and a data flit, and then requires that every mesh credit comes back and
that ``DROP_TILE`` counts all of them. At the end, ``BIST_STATUS`` must report
64 banks passed, done and not busy, and ``BIST_FAIL_LO`` and ``BIST_FAIL_HI``
must be 0. ``bist_macros_passed`` is the count from ``BIST_STATUS``.

Then case ``bist_check`` loads code into every tile. Each tile counts the
nonzero words in 0x400 to 0x4FF, which must be none, and returns one channel
flit from the mesh neighbour to the mesh port.

A second BIST follows, disturbed in the ways that *Tringa cluster interface*
(section "Tile reset and BIST") defines:

* Tile 7 runs ``vl_spin.s`` (case ``tr_vl_spin``) when the test starts. Its
  ``CYCLES`` must rise by more than 10,000 before it is reached, and after
  its test it must stop on the illegal zero word at address 0.
* Tile 5 is held by ``TILE_RESET`` from before the start. Once it is under
  test the bench waits 300 cycles, requires that it is still held and under
  test with BIST busy, and releases it.
* Tile 2 is reset for 40 cycles, 400 cycles after it is first seen under
  test, so the reset lands in its march.
* ``BIST_CTRL`` is written with 1 again just after the start. The write must
  get OKAY, and no tile may be under test after a higher-numbered one.

The start must clear done. At the end every one of the 64 banks must pass,
with both ``BIST_FAIL`` registers 0, so the march of tile 2 that the reset cut
was dropped and run again.

``bist_fault`` reads the tile and bank from its plusarg, whose value must
contain ``u_tileT`` and ``bank[B]``, and requires exactly bit 8T + B of
``BIST_FAIL_HI`` and ``BIST_FAIL_LO`` and 63 banks passed. The bank model
reads bit 0 of that bank (or the bit given by ``+bist_fault_bit``) as 0. Only
the r1 reads of the march see such a fault, because the final up(r0) element
reads zeros, so the run also shows that the reads inside the paired elements
are compared.

``rst``
~~~~~~~

Case ``traffic`` runs tile 2 forwarding 256 flits from the mesh input to the
mesh output, and tile 4 sending 256 flits to tile 5, which forwards them to
the mesh output. After 150 cycles the bench pulls ``rst_n`` low for 16 cycles.
During the reset:

* an AXI write to ``MESH_CTRL`` is presented and must not be accepted;
* three flits are driven on the mesh input without credits, as from a
  neighbour whose reset came late;
* ``mesh_out_valid`` and ``mesh_in_credit`` must stay low.

An address flit for tile 2's count word is on the mesh input in the first
cycle after the reset, and its data flit follows. The bench then checks that
the AXI write completed with OKAY and took effect, that ``TILE_RUN``,
``TILE_STATUS``, ``DROP_PORT``, ``DROP_TILE`` and every tile register are back
at their reset values, that ``MESH_CREDIT`` is 8, that ``DROP_MESH_RESET``
counts every flit that arrived while ``rst_n`` was low, and that tile 2
received both store-write flits and dropped none. Finally the same traffic
runs again from the programs left in the banks and must match the model,
which also shows that every credit of the mesh link was full.

Then every tile runs ``vl_spin.s`` (case ``rst_vl_spin``), and after 300
cycles ``rst_n`` is pulsed low for one cycle, with vector loads in flight. The program gives every vector register a word of its block before
its loop, and every load of the loop writes the word that its register
already holds, so the registers are known wherever the loads stop. Case
``rst_vl_keep`` then runs ``vdump.s``, which pushes ``v0`` to ``v29`` to the
mesh port without writing them. The register file has no reset, so the bench
requires the 30 words of ``vl_spin.s`` from every tile in place of the
model's flits, which cannot know them.

``cfg_rst``
~~~~~~~~~~~

A short ``rst_n`` pulse with two flits on the mesh input leaves
``DROP_MESH_RESET`` at 2. While case ``traffic`` runs, the bench sends a write
address without data, then pulls ``cfg_rst_n`` low for six ``cfg_clk``
cycles, during which every AXI output must be low. A read of ``ID`` is
presented in the first ``cfg_clk`` cycle after the reset and must return
0x00010008 with OKAY. ``DROP_MESH_RESET`` must be 0, ``TILE_RUN`` and
``MESH_CTRL`` unchanged, tile 2's ``CYCLES`` still counting, and the traffic
must finish with every result, counter and mesh flit of the model.

``tile_reset``
~~~~~~~~~~~~~~

Tiles 4 and 5 stream 512 flits to the mesh port throughout. Tile 0 sends
twelve flits to tile 3, which is stopped: tile 3 takes eight, six in its input
queue and two in its receive FIFO, and four wait in the switch. The bench
holds tile 3 in reset, checks its in-reset bit in ``TILE_STATUS``, and
releases it. ``DROP_TILE`` must rise by the four waiting flits, and every
register of tile 3 must read 0.

Both credit counters of the link must then be full. Tile 0 is started again
with 24 flits to send while tile 3 stays stopped: it must send exactly 14, six
into the switch input FIFO and eight to tile 3. Tile 3 is then started and
must forward exactly the 24 new flits, in order, and none from before its
reset.

Tile 6 writes an address pattern into 0x008 to 0x3FF (``pat_init.s``). The
mesh neighbour sends it an address flit and 64 data flits for 0x200 to 0x3FF
at full rate. After 16 of them the bench writes tile 6's reset bit with 1 and,
at the response of that write, with 0, so the writes are closer than eight
cycles and the bit's minimum hold sets the length of the reset. Then
``sw_check.s`` is loaded into tile 6 and reports the number of stream words it
finds, which must form an unbroken run from the first slot, and the number of
words anywhere in 0x008 to 0x3FF that differ from both the pattern and the
stream, which must be 0. The bench requires:

* some stream words written, and some not;
* at least 8 flits dropped in ``DROP_TILE`` during the reset, which lasts at
  least eight cycles while flits arrive every cycle;
* ``SW_DROPS`` of tile 6 equal to its ``FLITS_RECEIVED`` after the reset, so
  every data flit that arrived without a pointer was dropped and counted;
* at most 7 flits unaccounted for, the six of the input queue and the flit on
  ``rx_valid`` in the first cycle of the reset, which the reset discards.

Last, the streams of tiles 4 and 5 must match the model.

Tile 7 then runs ``vl_spin.s``, vector loads of every group size back to
back, and is reset after 300 cycles with loads in flight and its run bit
cleared during the reset. ``CYCLES`` must read 0. Case ``tr_vl_keep`` then
runs ``vdump.s`` on tile 7, which must return the 30 words of ``vl_spin.s`` as
in the ``rst`` run. Case ``vl_ready`` (see ``isa``) must then match the model
on every tile, tile 7 included.

Tile 0 sends 20 flits with tag 0 to the mesh port while the neighbour takes
none: exactly 14 must leave the tile, eight to the neighbour and six into
tile 0's switch input FIFO. The bench resets tile 0, lets the neighbour drain
and runs 64 flits with tag 1 at one a cycle. The mesh output must carry the
eight flits from before the reset and then the 64, in order, and none of the
six that the reset cleared from the FIFO. The same backlog is then built
again and ``rst_n`` is pulsed low for one cycle, which is all that a
synchronous reset needs. No flit may leave the mesh output afterwards while
no tile runs; ``DROP_TILE``, ``DROP_PORT`` and tile 0's ``FLITS_SENT`` must
read 0; and the program left in the store, run again, must deliver its 20
flits exactly once.

``channels``
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Case
     - Check
   * - ``ch_stream``
     - Tile 0 sends 1,000 flits to tile 3, which pops one a cycle.
       ``tile_stream_flits_per_cycle`` is the rise of tile 3's
       ``FLITS_RECEIVED`` over a window of 512 cycles in the middle of the
       stream, and must be 1.
   * - ``ch_mesh``
     - The neighbour sends 1,000 flits to tile 3, which forwards each to the
       mesh port. ``mesh_in_flits_per_cycle`` and
       ``mesh_out_flits_per_cycle`` are the rates of tile 3's
       ``FLITS_RECEIVED`` and ``FLITS_SENT`` over the same kind of window, and
       must be 1.
   * - ``ch_swahead``
     - The neighbour sends tiles 1, 5 and 6 eight groups each of an address flit, a
       store-write data flit and a channel flit, while each keeps bank 2,
       the bank of every store-write word, busy with loads between pops.
       Every pop must return the channel flit, and the store-write data must
       be in place.
   * - ``ch_wrongpath``
     - Eight forward branches, taken though predicted not taken, jump over a
       push pair and a pop pair, and a loop exits through a mispredicted
       backward branch over a forward. Lost credits or flits would deadlock
       the later pushes or change the flits at the mesh port.
   * - ``ch_order``
     - Tiles 0, 1 and 5 push in slot 1 beside an older scalar, in slot 0
       beside a younger lane operation and in slot 0 behind an older lane
       operation, in successive cycles. The flits must leave in program
       order.
   * - ``ch_mixed``
     - The neighbour sends tile 4 504 channel flits and 504 store-write data
       flits, alternating, at full rate, while tile 4 forwards the channel
       flits. ``mixed_flits_per_cycle``, the rate of tile 4's
       ``FLITS_RECEIVED`` over a window of 512 cycles, must be 1.
       ``ch_dump`` then reads the 504 store-written words back.
   * - ``ch_mix_all``
     - The neighbour sends each tile in turn an address flit, 24 channel
       flits and 24 store-write data flits alternating, and a last channel
       flit, at full rate, so arrivals meet releases at the head of each
       tile's input queue. Each tile forwards the 25 channel flits at one a
       cycle and then sends the 24 store-written words to the mesh port; both
       must match the model.
   * - ``ch_mix_slow``
     - The same stream, with each tile popping one flit every four cycles,
       so that the input queue fills and arrivals meet releases at every
       depth.
   * - ``sw_fan``
     - Every tile sends an address flit and eight data flits to every tile,
       itself included, each into its own 64-byte block. Each tile polls the
       last word of every block with back-to-back loads and then sends all 64
       words to the mesh port, so a write pointer that did not advance, for
       any source, leaves a word missing or misplaced.
   * - ``sw_fan_same``
     - The same streams, with all eight tiles sending to tile 1 first, then
       to tile 2 and so on, so that eight streams interleave at each
       receiver and every data flit must use its own source's pointer.

``stores``
~~~~~~~~~~

Case ``stores`` runs ``stores.s`` on tiles 0 and 7 against the model.

Case ``stores_hold`` runs ``store_hold.s`` on every tile. Each tile stores to
a word of bank 2 in every third cycle, which the issue rules allow, and loads
its flag word, also in bank 2, in between. Every cycle of the bank is then
taken by a store's read, merge or write, and the flag that the mesh
neighbour store-writes can reach the bank only because the waiting port
raises ``hold_issue``. Each tile gives up after 300 rounds, and its mailbox
must show that it saw the flag.

``mesh``
~~~~~~~~

The run first checks the reset value of every register. Reads of unmapped
offsets return 0 with SLVERR, and writes to ``ID``, to ``MAILBOX`` and to an
unmapped offset are refused with SLVERR and change nothing. A write with
``wstrb`` bit 0 clear changes nothing. Then the master holds ``axi_bready``
and ``axi_rready`` low for three cycles of each response, through two writes
of ``MESH_CTRL``, a refused write of ``ID``, a read of an unmapped offset and
reads back, and every response and value must still be right.

``mesh_tags`` runs with the neighbour looping the mesh output back. Tile 2
sends two store-write streams, tags 0 and 1, interleaved flit by flit, to the
mesh port, and they return to tile 2. The neighbour sends two more, tags 2
and 3, interleaved the same way. Tile 2 waits for both flags and checks all
four areas.

``mesh_drops`` sends flits with port codes 9 to 15 and kind 3 flits between
eight channel flits for tile 1, which forwards them, and sixteen flits with
port code 8, which go straight back out on the mesh output. Tile 0 pushes ten flits
to port 12, three kind 3 flits to tile 1 and one flit to the mesh port. The
model's ``DROP_PORT`` of 17 and tile 1's ``SW_DROPS`` of 6 must match, and
nothing may block.

``mesh_credit`` has tile 3 send 40 flits to the mesh port while the neighbour
takes none. Exactly eight must arrive and ``MESH_CREDIT`` read 0. A write of
``MESH_CREDIT`` without ``HOLD`` gets SLVERR and changes nothing. With
``HOLD`` set no flit leaves; the neighbour drains, ``MESH_CREDIT`` reads 8, a
write of 15 reads back as 8 and a write of 3 as 3. With ``HOLD`` clear and the
neighbour stopped again, exactly three flits arrive. The count is restored to 8
while held and idle, and all 40 flits must match the model.

``isa``
~~~~~~~

Cases ``isa_int`` and ``isa_vec`` run the same program on all eight tiles.
``isa_int.s`` covers every RV32I instruction, loads of every width and
offset, ignored address bits, every branch both ways, jumps and every CSR
form, and ends by writing every register except its result pointer and then
storing them all, so a register that changes while others are written shows
in the results. ``isa_vec.s`` covers the multiply-accumulate, add and compare
cases of the reference model, with infinities and NaNs both as ``vs1``,
the multiplicand, and as ``vs2``, the multiplier (among them 0x7F81, the NaN
whose fraction is 1), additions of equal exponents that cancel, a
subtraction whose exponents differ by 17 and whose result is a rounding tie
only if the sticky bit is clear, a chain of dependent lane operations, and
every group size of vector load and store. It then has two moves write
registers that a ``vs8r.v`` has yet to read, as the younger of a pair and as
the older, which must wait for the store. Last, it writes every register
pair with ``vfadd.vv`` and stores each half with ``vs1r.v`` straight after,
odd half first and then even half first, so that a store which does not wait
for its half stores the old word. Case ``isa`` then runs ``order.s`` on tile
5 (``chdest`` writes between pushes), ``fencei_recv.s`` on tiles 0 and 2 with
``fencei_send.s`` on tiles 1 and 3 (two words of new code written by another
tile behind a channel flag, then ``FENCE.I``), and ``illegal.s`` on tiles 4,
6 and 7 (a zero word, ``JALR`` with a nonzero ``funct3``, and
``vmv.v.v v30, v31``). Halted and illegal bits must clear when the run bits
are cleared. Then ``run_a.s`` runs on tile 6, ``run_b.s`` is loaded at the
same addresses, and setting the run bit again must run the new code.

Case ``pop_slots`` runs ``pop_slots.s`` on every tile. Each tile sends three
flits to itself and pops the first as ``vs2`` of ``vfwmaccbf16``, the second
with a ``vmv.v.v`` beside an older ``vfadd.vv``, and forwards the third to the
mesh port with a ``vmv.v.v v31, v30`` beside a younger ``vfadd.vv``, so both
moves issue in slot 0. The results and the forwarded flit must match the
model.

Case ``decode_pair`` places an ``addi`` and a ``vfwmaccbf16`` in one 64-bit
word at 0x100, reached by a jump, so that the two are decoded together with
the multiply-accumulate as the younger. On tiles 0 to 3 it reads ``v23`` as
``vs2``, which is legal, and must run. On tiles 4 to 7 it reads ``v31``, and
the tile must stop on it as illegal.

Case ``fence_stale`` is ``fencei_recv.s`` with ``FENCE`` in place of
``FENCE.I`` (``fence_stale.s`` on tiles 0 and 2, with ``fencei_send.s`` on
tiles 1 and 3). ``FENCE`` is a no-operation and the whole program fits in the
fetch buffer, so the second call runs the routine words already fetched and
the mailbox must read 0x0101. The model runs the new code and warns, so the
bench sets these two mailboxes itself.

``halt_pair.s`` runs on every tile with ``ECALL`` (tiles 0 to 3) or
``EBREAK`` (tiles 4 to 7) at 0x2C, the younger of a decode pair behind a push
at 0x28 that could pair with it. The push must reach the mesh port, the tile
must halt, and the mailbox write and the two pushes after the halt must not
happen. ``halt_older.s`` places an ``addi`` and the halt word in one 64-bit
word at 0x100, so that the ``addi`` issues alone and the halt heads the next
issue pair, with a push behind it that could take slot 1. The push and the
mailbox write after the halt must not happen.

``vl_ready.s`` loads groups of eight, four, two and one words, each
first with old words, and pushes every register of the group straight after
the load, so that the first push waits and word k is pushed in c4 + k, the
first cycle the result timing of the specification allows; a push one cycle
early would send the old word. ``far_jump.s`` calls code at fifteen addresses
from 0x0200 to 0x3E00, which sets each of address bits 9 to 13, with
``JAL``; each target runs a short loop from the fetch buffer and returns with
``JALR``, and the checksum of counts and addresses must match the model.


Coverage and mutants
--------------------

The sign-off command measures line and branch coverage over the eleven runs
together and draws mutants into the RTL, at both levels. The tile level uses
this same testbench and counts the tile as ``dut.u_tile0``. A module's
instances count as one, so the activity of every tile counts. The bar is 90% of lines
and 90% of branches at each level.

The figures below were given by these runs:

.. code-block:: sh

   signoff run signoff/cluster.toml -j 3 --only coverage --out build/signoff/cluster.cov
   signoff run signoff/tile.toml -j 3 --only coverage --out build/signoff/tile.cov

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - ``cluster``
     - 99.78% (1,371 of 1,374)
     - 99.82% (558 of 559)
   * - ``tile``
     - 100% (990 of 990)
     - 100% (416 of 416)

The one branch left is the sequencer's ``TILE_RESET`` check while it waits
for a tile to start its march (``bist_sequencer``, the ``tile_hold`` test of
the start state), described under `What is not covered`_. The points below
cannot be reached by any input and are excluded in ``signoff/cluster.toml``
and ``signoff/tile.toml``, each with its reason:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Module
     - Code
     - Reason
   * - ``axi_regs``
     - ``default`` of the write and the read state
     - Both state registers hold only their three named codes after
       ``cfg_rst_n``, so the fourth code never occurs.
   * - ``bist_sequencer``
     - ``default`` of the sequence state
     - The state holds only its seven named codes after ``rst_n``.
   * - ``int_alu``
     - ``default`` of the operation
     - The operation code is bit 30 and ``funct3`` of a legal OP or OP-IMM
       word, and 0 for any other word, so the six unnamed codes never reach
       the ALU. Excluded at both levels.

The mutant draws were run with

.. code-block:: sh

   signoff run signoff/cluster.toml -j 3 --only mutants --out build/signoff/cluster.mut.final
   signoff run signoff/tile.toml -j 3 --only mutants --out build/signoff/tile.mut

.. list-table::
   :header-rows: 1

   * - Level
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - ``cluster``
     - 30 of 30 caught
     - 19 of 20 caught
   * - ``tile``
     - 30 of 30 caught, one proved equivalent and redrawn
     - 17 of 20 caught, one proved equivalent and redrawn

These survivors remain, each for the reason given:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no test catches it
   * - ``local_store``: ``bist_busy`` taken as 0 in the guard of
       ``hold_issue`` (cluster draw, tile 6)
     - ``hold_issue`` could then pulse only in the first cycle of a march,
       and only if a requester had been waiting four cycles. The sequencer
       starts the march at least 16 cycles after it stops the tile and only
       once the tile's memory accesses have finished, so fetch is idle and
       the store-write port is never blocked then. The stopped tile issues
       nothing that a hold could delay.
   * - ``local_store``: the fetch term of ``hold_issue`` inverted (tile
       draw)
     - Fetch then raises no hold when it has waited four cycles, and raises
       one after three cycles of waiting followed by a grant. A fetch kept
       from its bank by loads and stores is served at the latest when the
       fetch buffer runs dry and issue stops, so only the cycle in which
       code runs changes. The specification does not fix fetch timing
       closely enough to check that cycle.
   * - ``fetch_issue``: no reset of the vector scoreboard counts (tile draw)
     - A count left from before a reset can only delay an instruction, never
       change a result. After any reset the tile needs its run bit and a
       fetch from address 0 before it issues, and by then every count,
       at most ten cycles, has run out.
   * - ``int_pipe``: ``ex_valid && ex_branch`` taken as 1 in
       ``branch_mispredict`` (tile draw)
     - Every use of ``branch_mispredict`` is gated by a flag that is set only
       when a branch issues as the older of a pair, and that branch is in EX
       with both terms high in the next cycle. The mutant changes no output,
       but the proof did not finish within its time.


What is not covered
-------------------

* Only ``LANES`` = 2 is simulated, because the cluster sets it by default.
* The link-register variant of the tile links of review case 1 does not exist
  in the RTL.
* Overflow of FIFOs inside the cluster, and the idle credit counts, are seen
  only through their effects at the ports: the fill counts of the
  ``tile_reset`` and ``mesh`` runs, ``MESH_CREDIT`` and the flit checks.
* The round-robin order between switch inputs is not checked, only that flits
  from each source keep their order.
* A ``TILE_RESET`` that begins in the few cycles between the start of a
  tile's march and its busy flag is not reached. The specification does not
  fix those cycles, and the sequencer's branch for that reset is the one
  line left uncovered at the cluster level.
* The exact cycles of *Tringa cluster interface* (register write effects,
  sampling delays, the cycles in which a tile reset starts and ends) are
  checked only through their outcomes.
* Scan shift is not simulated here. ``scan_en`` and ``scan_in`` stay at 0.
* There is no random program generation. The programs are directed.
