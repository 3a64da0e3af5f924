Tringa compute cluster specification
====================================

The cluster is a message-passing SIMD engine for AI inference. It holds eight
tiles, a 9x9 credit-based flit switch, an AXI4-Lite register block and a BIST
sequencer. It is built in ASAP7 for a 937.5 MHz core clock, in two levels:
``tile``, a hardened partition that is placed eight times, and ``cluster``, the
top. An inference chip carries 64 clusters.

Each tile is an in-order RV32I core that issues two instructions a cycle, on
the model of the synergistic processor element in *Cell Broadband Engine
Architecture and its first implementation* (section 2, "Synergistic processor
element"). Slot 0 takes scalar, branch, load, store and CSR instructions, and
vector loads and stores. Slot 1 takes the vector arithmetic subset. The
``vmv.v.v`` instruction can issue in either slot. Each tile has a local store of
16 KB that holds both its code and its data, and two vector registers bound to
channels of the switch.

This document is the plan of record. It fixes the instruction set, the
pipeline, the interfaces between units, the switch, the register block, the
floorplan and the clocking. Port and register tables for integration are in
*Tringa cluster interface*, and integration rules are in *Tringa cluster
integration notes*.


Names and sizes
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Levels
     - ``tile`` (parameter ``LANES``, 1 or 2, default 2), ``cluster``
   * - Core clock
     - ``clk``, 1.06667 ns (937.5 MHz)
   * - Configuration clock
     - ``cfg_clk``, 2.13333 ns, divided from ``clk`` and synchronous to it
   * - Scan shift clock
     - 10 ns on both clock ports, mode ``shift``
   * - Resets
     - ``rst_n`` (``clk``), ``cfg_rst_n`` (``cfg_clk``), both active low and
       synchronous
   * - Local store
     - eight ``fakeram_256x64`` banks behind ``sram_256x64``, 16 KB per tile
   * - Clock gate
     - ``ICGx1_ASAP7_75t_R`` behind ``clock_gate``, test enable on ``scan_en``
   * - Flit
     - 72 bits: 8 header bits and 64 data bits

The cluster instantiates ``tile`` eight times as ``u_tile0`` to ``u_tile7``
with no parameter override, so ``LANES`` is set by its default.


Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - Setup and hold
     - met at 937.5 MHz at SS (0.63 V, 100 C) and FF, 5% OCV, uncertainty
       32 ps setup and 8 ps hold
   * - Static IR drop
     - 3% per rail at 1.25 times peak power, shared as 0.6% in the tile and
       1.8% in the cluster grid at the measured power
   * - SLVT cells
     - at most 32% of standard cells
   * - Tile utilization
     - 56% of the area that macros, halos and keep-outs leave free
   * - Load-to-use
     - at most 4 cycles without bank conflict
   * - Tile to tile through the switch
     - at most 6 cycles without contention
   * - Throughput
     - 2 MACs a cycle per tile and 16 in the cluster, one flit sent and one
       received a cycle per tile
   * - BIST
     - all 64 banks pass in simulation of the final netlist


Instruction set
---------------

Scalar instructions
~~~~~~~~~~~~~~~~~~~

The tile implements the RV32I base instructions with these changes:

* ``FENCE`` executes as a no-operation.
* ``FENCE.I`` discards the fetch buffer and every fetched instruction younger
  than itself, and fetch restarts at the next instruction. Software must place
  a ``FENCE.I`` between the arrival of new code in the local store (announced,
  for example, by a flag in ``v30``) and the first jump into that code.
* ``ECALL`` and ``EBREAK`` halt the tile. Older instructions complete, and the
  ``halted`` status is set.
* Load, store and jump addresses ignore their low bits: a word access uses
  address bits [13:2], a halfword access bits [13:1], and a jump or branch
  target bits [13:2]. Address bits [31:14] are ignored, so the 16 KB store repeats through
  the address space.
* The program counter has 14 bits and sequential fetch wraps at 0x4000. A
  link value or ``auipc`` result is the full 32-bit sum of the program counter
  and the offset.
* An instruction that is not listed in this section is illegal. Only the
  exact words 0x00000073 and 0x00100073 are ``ECALL`` and ``EBREAK``; any
  MISC-MEM word with funct3 000 is ``FENCE`` and with funct3 001 ``FENCE.I``. The tile stops
  issuing before it, older instructions complete, and the ``illegal`` status is
  set.

The tile implements these CSRs with ``CSRRW``, ``CSRRS``, ``CSRRC`` and their
immediate forms. Any other CSR number is illegal, and so is a write to
``cycle``. As in the standard rules, ``CSRRW`` and ``CSRRWI`` always write,
and the set and clear forms write unless their source is ``x0`` or 0.

.. list-table::
   :header-rows: 1

   * - CSR
     - Number
     - Access
     - Contents
   * - ``cycle``
     - 0xC00
     - read
     - clock cycles since the tile's run bit was set, read in the
       instruction's EX cycle: 0 in the cycle after the first cycle in which
       ``ctl_run`` is high at the tile's port
   * - ``mailbox``
     - 0x7C0
     - read and write
     - 32-bit value seen by the register block as the tile's ``MAILBOX``
   * - ``chdest``
     - 0x7C1
     - read and write
     - bits [7:0] are the header of every flit pushed through ``v31``:
       destination port [7:4], kind [3:2], tag [1:0]; bits [31:8] read as
       0; reset value 0

A CSR instruction never pairs, and the instruction after it issues no earlier
than the next cycle. A push that issues after a write to ``chdest`` uses the
new header.

Vector instructions
~~~~~~~~~~~~~~~~~~~

VLEN is 64. The tile has no ``vtype`` state and no ``vsetvli``: every vector
instruction works on exactly four elements in the fixed layout below, with the
standard RVV 1.0 encodings, ``vm`` = 1 (unmasked).

.. list-table::
   :header-rows: 1

   * - Instruction
     - Slot
     - Operation
   * - ``vfwmaccbf16.vv vd, vs1, vs2``
     - 1
     - ``vd[i] = vd[i] + vs1[i] * vs2[i]``; vs1 and vs2 hold four BF16
       elements, vd is an even register pair of four FP32 elements
   * - ``vfadd.vv vd, vs2, vs1``
     - 1
     - ``vd[i] = vs2[i] + vs1[i]``; all three are even pairs of four FP32
       elements
   * - ``vmfeq.vv``, ``vmflt.vv``, ``vmfle.vv`` ``vd, vs2, vs1``
     - 1
     - ``vd`` bit i is ``vs2[i] == vs1[i]``, ``<`` or ``<=``; vs2 and vs1
       are even FP32 pairs; vd is one register with bits [63:4] zero
   * - ``vmv.v.v vd, vs1``
     - 0 or 1
     - copy one 64-bit register
   * - ``vl1re64.v``, ``vl2re64.v``, ``vl4re64.v``, ``vl8re64.v vd, (rs1)``
     - 0
     - load 1, 2, 4 or 8 consecutive 64-bit words into ``vd`` onwards
   * - ``vs1r.v``, ``vs2r.v``, ``vs4r.v``, ``vs8r.v vs3, (rs1)``
     - 0
     - store 1, 2, 4 or 8 registers from ``vs3`` onwards to consecutive words

Element layout: BF16 element i is bits [16i+15:16i] of its register. FP32
element i of a pair ``vd`` is in register ``vd + i/2``, bits
[32(i mod 2)+31 : 32(i mod 2)]. A register group of a load or store starts at a
multiple of its size and its address ignores bits [2:0].

Registers ``v30`` and ``v31`` have no storage:

* Any read of ``v30`` (``vs1`` or ``vs2`` of ``vfwmaccbf16``, or ``vs1`` of
  ``vmv.v.v``) pops one channel flit from the receive FIFO, and the operand is
  the flit's 64 data bits.
* A ``vmv.v.v`` that writes ``v31`` pushes one flit with the header in
  ``chdest`` and the source as data. ``vmv.v.v v31, v30`` forwards a flit.
* Only ``vmv.v.v`` may write ``v31``. Any other use of ``v30`` or ``v31`` is
  illegal: a pair or group that contains either, ``v30`` as a destination,
  ``v31`` as a source, or both sources of ``vfwmaccbf16`` on ``v30``.
* An odd register named as a pair, or a group that is not aligned, is illegal.
* Any other encoding in the vector opcodes is illegal: ``vm`` = 0, ``vmv.v.v``
  with ``vs2`` other than 0, ``mew`` = 1, ``nf`` other than 0, 1, 3 or 7, a load
  width other than 111 or a store width other than 000.

Arithmetic
~~~~~~~~~~

Every result is rounded once, to nearest even, from the exact value. For
``vfwmaccbf16`` the exact value is ``vd[i] + vs1[i] * vs2[i]`` with the product
kept exact (its exponent range is unbounded). For ``vfadd.vv`` it is the exact
sum. The rules for special values are:

* Subnormal inputs, BF16 or FP32, are taken as zero of the same sign.
* The exact value is first rounded to 24 significant bits with an unbounded
  exponent. A result whose magnitude is then below the smallest normal FP32
  value becomes zero with the sign of the exact value, and one that rounds up
  to the smallest normal stays normal. An exact zero sum is +0, except that (-0) + (-0)
  is -0.
* A rounded result above the largest finite FP32 value becomes infinity of its
  sign.
* Any NaN input, infinity times zero, and infinity minus infinity give the
  canonical NaN 0x7FC00000.
* Comparisons take subnormals as zero, treat +0 and -0 as equal, and return
  0 for any comparison with a NaN.


Tile pipeline
-------------

Stages
~~~~~~

Cycle numbers below count from the issue cycle of the instruction (IS = c0).

.. list-table::
   :header-rows: 1

   * - Stage
     - Slot 0
     - Slot 1
   * - IF
     - fetch address to the bank arbiter
     -
   * - IR
     - bank read into the fetch buffer
     -
   * - ID
     - decode of the two instructions at the head of the fetch buffer, loop
       branch prediction
     -
   * - IS (c0)
     - scoreboard, pairing and stall decision from registered flags,
       integer register read
     - same
   * - EX (c1) / VR (c1)
     - ALU, branch resolution, address generation, CSR access, ``vmv.v.v``
       register read and write, push into the send register, pop of the
       receive FIFO
     - vector register read, ``vmv.v.v`` write, push and pop
   * - MA (c2) / L1
     - bank pins driven for a load or store
     - BF16 multiply
   * - MR (c3) / L2
     - bank read through the read mux into the load data register
     - alignment
   * - WB (c4) / L3
     - load alignment, integer and vector register write
     - FP32 add
   * - L4
     -
     - normalize and round
   * - VW
     -
     - vector register write

Only the front end stalls. Every stage after IS has a fixed latency, so the
stall reaches only the fetch buffer and the issue registers. Issue decides the
stall from registered flags.

Result timing
~~~~~~~~~~~~~

The scoreboard lets an instruction issue in cycle ``cN`` or later after the
producer issued in c0:

.. list-table::
   :header-rows: 1

   * - Producer
     - First issue cycle of a consumer
   * - Integer ALU, shift, ``lui``, ``auipc``, jump link, CSR read
     - c1 (bypass from EX)
   * - Scalar load
     - c4 (load-to-use of four cycles)
   * - Word k of a vector load
     - c4 + k
   * - ``vmv.v.v``
     - c1
   * - Lane operation (``vfwmaccbf16``, ``vfadd.vv``, compares)
     - c5 + P, where P = 4 / ``LANES`` is its occupancy of the lanes

A lane operation occupies the lanes for P cycles, so the next lane operation
issues no earlier than cP. With ``LANES`` = 2 a BF16 operation therefore takes
two cycles of the lanes and gives 2 MACs a cycle; with ``LANES`` = 1 it takes
four. A vector store reads word k in cycle c1 + k, and issues only when every
register of its group is ready by the cycle that reads it. Write-after-write
order is kept by the scoreboard. Every source is read in c1, before any
later instruction writes, except the words of a vector store, so issue holds
a write to a register that a vector store has not read yet.

Pairing
~~~~~~~

Issue looks at the two oldest instructions. Both issue in one cycle when all of
the following hold; otherwise the older issues alone, or nothing issues:

* One goes to slot 0 and the other to slot 1 (``vmv.v.v`` takes whichever slot
  is free). Two ``vmv.v.v`` never pair.
* The younger does not depend on the older.
* At most one of them pushes and at most one pops.
* The older is not a branch predicted taken, a jump, a CSR instruction,
  ``FENCE.I``, ``ECALL`` or ``EBREAK``.

The older of a pair may be in either slot.

Branches and the loop buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Branches resolve in EX. A backward conditional branch whose target is still in
the fetch buffer is predicted taken at decode and the target is replayed from
the buffer, with no fetch and no bubble. Every other conditional branch is
predicted not taken. ``JAL`` redirects at decode. ``JALR`` redirects in EX. A
mispredicted branch discards the younger instruction of its own issue pair and
every instruction that issued in the cycle after it, and fetch restarts at the
correct target.

The fetch buffer holds sixteen 64-bit words, that is 32 instructions, of
consecutive addresses. Fetch reads one word a cycle when it wins a bank.

Run, halt and reset
~~~~~~~~~~~~~~~~~~~

While ``ctl_run`` is low, the tile issues nothing, its program counter is 0 and
its fetch buffer is empty. Instructions already issued complete, and the
channel unit and the store-write port keep working, so you can load code while
the tile is stopped. When ``ctl_run`` rises, the tile starts at address 0 with
an empty fetch buffer and the ``cycle`` CSR at 0. ``ctl_halted`` and
``ctl_illegal`` are cleared while ``ctl_run`` is low.


Local store
-----------

The store is eight ``sram_256x64`` banks, word-interleaved: byte address bits
[5:3] select the bank and bits [13:6] the row. Fetch, the load/store unit
(LSU), the store-write port and BIST contend for the banks.

.. list-table::
   :header-rows: 1

   * - Requester
     - Priority
     - Rule
   * - LSU
     - 1
     - always wins its bank, so load latency is fixed
   * - Store-write port
     - 2
     - writes one 64-bit word when it wins
   * - Fetch
     - 3
     - reads one 64-bit word when it wins
   * - BIST
     - exclusive
     - owns every bank while the march test runs

A requester that has waited four cycles raises ``hold_issue``. Issue then holds
memory instructions for one cycle, which leaves the banks free two cycles later
in MA. An issued load is never stalled.

The banks have one write enable for all 64 bits. A byte, halfword or word
store therefore reads its word in MA (c2), merges the new bytes in MR (c3) and
writes the word in c4. Issue keeps that write cycle free of any other memory
operation by issuing no memory instruction in c2 and no vector load or store
in c1 (its second word would need the bank in c4). It also issues no store in
c1 or c2, so a second store never reads the word before the first has written
it. A
load whose MA is c3 and whose word has a pending merge receives the merged word
through a forwarding path. The store-write port does not write the bank of a
pending merge between its read and its write. Vector stores write whole words
and need no merge.

A vector load or store moves one word a cycle, in MA cycles c2 to c2+n-1 for a
group of n registers. Another memory instruction issues no earlier than cn.
Other slot 0 instructions keep issuing meanwhile, except ``vmv.v.v`` in slot 0
while a vector store reads the register file.


Channels
--------

Flit format
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [71:68]
     - port
     - destination on the way into the switch, source on the way out (0 to 7
       for tiles, 8 for the mesh port)
   * - [67:66]
     - kind
     - 0 channel data, 1 store-write address, 2 store-write data, 3 unused
   * - [65:64]
     - tag
     - stream tag of a mesh store-write stream
   * - [63:0]
     - data
     - payload; for a store-write address flit, bits [13:3] are the word
       address

Flits with port codes 9 to 15 are dropped and counted at the switch input.
Flits of kind 3 are dropped and counted at the tile's input queue; sent to the
mesh port they leave the cluster like any other flit. A flit that arrives on
the mesh input with port field 8 leaves again on the mesh output. The tag
selects a write pointer only for flits from the mesh port; for flits from
tiles it is ignored. The credit
of every dropped flit is returned.

Send
~~~~

The channel unit holds the send credit counter, reset to 6, the send register
(``tx_flit``) and the ``chdest`` header. A push decrements the counter at
issue. One cycle later (c1) the flit is loaded into the send register, unless
an older branch squashes the push in that cycle, in which case the count is
restored. Issue allows at most one push a cycle. Because both slots' ``vmv.v.v``
reach the send register in c1, flits leave in program order. Issue stalls a
push while the registered flag ``send_ready`` (count > 0) is low.

Receive
~~~~~~~

Flits from the switch enter an in-order input queue of six entries. A channel
flit moves from the head of the queue into a two-entry receive FIFO, or goes
straight into the receive FIFO on arrival when the queue was empty at the
start of the cycle and the FIFO has room. Because the queue returns at most one
credit a cycle, an arrival never bypasses in the cycle in which a store-write
flit leaves the head. The room includes an entry that a pop removes in the same cycle,
so the receive FIFO passes one flit a cycle. Store-write flits at the head of
the queue go to the store-write port. A channel flit reaches the receive FIFO only after every flit that
arrived before it has left the queue, so a flag sent after a block of
store-write data is never seen before that data is written. Store-write flits
behind a channel flit are not blocked once the channel flit is in the receive
FIFO. The queue returns one credit to the switch, through a register, for each
entry freed.

A pop claims one receive FIFO entry at issue and dequeues it in c1, unless an
older branch squashes it, in which case the claim is released. Issue allows at
most one pop a cycle, and stalls a pop while the registered flag
``recv_ready`` (entries not yet claimed > 0) is low.

Store-write port
~~~~~~~~~~~~~~~~

The port keeps twelve write pointers: one for each source tile (port field 0
to 7 on arrival) and one for each tag of the mesh port (port field 8). A
pointer is valid only after an address flit from its source. Each data flit
writes its 64 bits at the pointer, and the pointer then advances by one word,
wrapping within the 16 KB store. A data flit without a valid pointer is
dropped and counted. Reset clears every pointer.

Tile to tile
~~~~~~~~~~~~

Without contention a flit takes five cycles from the issue of the push in one
tile to the issue of the pop in the other:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - c0
     - sender issues ``vmv.v.v v31, ...`` and spends a credit
   * - c1
     - EX or VR loads ``tx_flit``
   * - c2
     - link into the switch input FIFO
   * - c3
     - allocation and crossbar into the output register
   * - c4
     - link into the receiver's input queue and receive FIFO;
       ``recv_ready`` is set at the end of the cycle
   * - c5
     - receiver issues the pop

The limit is six cycles. The spare cycle is kept for a link register if a spine
link misses timing.

Credit loops
~~~~~~~~~~~~

A tile's send credit is spent at issue (c0), the flit leaves the switch input
FIFO at the end of c3, the switch returns the credit through a register in c4,
and the tile's registered flag allows a push to spend it again in c5. The loop
is five cycles, so six credits sustain one flit a cycle with one to spare. The
switch output toward a tile spends its credit in c3, and the tile returns it in
c5 at the earliest, so that loop is shorter. The mesh loop adds the port
registers and the neighbour's own registers, about eight cycles, so the mesh
input FIFO has eight entries.


Sustained kernel
----------------

The kernel below gives, at ``LANES`` = 2, 2 MACs a cycle, one 64-bit word
moved by slot 0, one flit sent and one flit received a cycle, all at once. The
tiles form a ring: each sends to the next tile (``chdest`` port = tile + 1
modulo 8, kind 0). Buffer A is ``v0``-``v7``, buffer B is ``v16``-``v23``, the
accumulators are the pairs ``v8``, ``v10``, ``v12`` and ``v14``, ``a0`` and
``a2`` point at the next A and B blocks, and ``a1`` is the end of the A blocks.
Before the loop, a prologue loads buffer B.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Slot 0
     - Slot 1
   * - 0
     - ``vmv.v.v v31, v16``
     - ``vfwmaccbf16.vv v8, v30, v17``
   * - 1
     - ``vl8re64.v v0, (a0)``
     - ``vmv.v.v v31, v30``
   * - 2
     - ``vmv.v.v v31, v18``
     - ``vfwmaccbf16.vv v10, v30, v19``
   * - 3
     - ``addi a0, a0, 128``
     - ``vmv.v.v v31, v30``
   * - 4
     - ``vmv.v.v v31, v20``
     - ``vfwmaccbf16.vv v12, v30, v21``
   * - 5
     -
     - ``vmv.v.v v31, v30``
   * - 6
     - ``vmv.v.v v31, v22``
     - ``vfwmaccbf16.vv v14, v30, v23``
   * - 7
     -
     - ``vmv.v.v v31, v30``
   * - 8 to 15
     - as 0 to 7 with ``v0``-``v7``, ``vl8re64.v v16, (a2)``,
       ``addi a2, a2, 128``, and ``bne a0, a1, loop`` after the slot 1
       instruction of cycle 15
     - as 0 to 7

The A and B blocks are interleaved in memory at a 128-byte stride, so each
pointer advances by 128 bytes per iteration. Because each forward sends on the
flit that the previous tile forwarded at the same point of its loop, the ring
needs one flit in flight for each cycle of tile-to-tile latency. The prologue
therefore pushes six flits before the loop starts (five cycles of latency and
one for a link register), and the epilogue pops them again.

The loop is 29 instructions in 16 cycles and fits in the fetch buffer. In
program order each row lists its slot 0 instruction first, except in cycle 15,
where the branch is the younger of the pair. The rows with one instruction
issue alone because two ``vmv.v.v`` never pair. Each cycle has exactly one pop
and one push. Word k of the load in cycle 1 is ready for issue in cycle
5 + k, and the second half reads ``v0``-``v7`` in the order of readiness, as
the first half reads ``v16``-``v23``. Each accumulator is reused eight cycles
later, after its result is ready in cycle 7. All received flits in this kernel
are channel flits. The store-write port is measured by a separate mixed-traffic
test, because one ``chdest`` header is active at a time.


Switch
------

The switch connects nine ports: tiles 0 to 7 and the mesh port (8). It sits in
the middle of the spine.

* Each tile input has a FIFO of six flits, and the mesh input one of eight.
* Each output has a round-robin arbiter over the inputs whose head flit names
  it, an output register and a credit counter for the receiver. The counter
  toward a tile is reset to 6. The counter toward the mesh is reset to 8 and
  can be loaded through ``MESH_CREDIT``.
* On the way out the switch replaces the port field with the source port. A
  flit that leaves on the mesh port therefore carries its source tile, and a
  flit that arrives on the mesh port names its destination tile, so two
  clusters whose mesh ports are joined connect tile k to tile k.
* Each input FIFO returns one credit, through a register, for each flit that
  leaves it, dropped flits included.
* While a tile is held in reset or is under test, flits for it are dropped and
  counted as they win their output, and their senders' credits are returned.
  When the tile leaves reset, both credit counters of its link are full.
* While ``MESH_CTRL.HOLD`` is set, the mesh output sends nothing.

The mesh port registers sit at the north end of the channel between tiles 5
and 6. ``mesh_in_flit`` and ``mesh_in_valid`` are registered there and enter the
mesh input FIFO a cycle later. The switch's mesh output register drives a
second register there, which drives ``mesh_out_flit`` and ``mesh_out_valid``.
``mesh_in_credit`` and ``mesh_out_credit`` are registered there in the same
way. One credit is returned in each cycle in which a credit signal is high.


Register block
--------------

The AXI4-Lite slave runs on ``cfg_clk`` and gives access to the reset and run
control of each tile, the mesh credit setup, status, counters and BIST control.
Registers whose value the tiles or the switch use, and the counters, are in the
``clk`` domain and are reset by ``rst_n``. The exception is
``DROP_MESH_RESET``, a ``clk`` register that counts through a core reset and is
therefore reset by ``cfg_rst_n`` only. Only the AXI state is in the ``cfg_clk``
domain. The two clocks are synchronous, so crossings between them are timed
paths without synchronizers. A write strobe from the ``cfg_clk`` domain acts
once in the ``clk`` domain.

The register map, the handshakes and the responses are given in *Tringa cluster
interface*, sections "AXI4-Lite slave" and "Registers". The behaviour behind
the registers is:

* A ``TILE_RESET`` bit holds its tile in reset while it is set, and for at
  least the minimum time of section "Clocks, modes and resets".
* ``TILE_RUN`` drives the ``ctl_run`` input of each tile, except while the BIST
  sequencer tests the tile.
* The credit count toward the mesh can be loaded through ``MESH_CREDIT`` only
  while ``MESH_CTRL.HOLD`` keeps the mesh output idle. A load is clamped to the
  depth of the mesh input FIFO, and a write at any other time is refused with
  an error and has no effect.
* Every counter wraps, and the counters of a tile are cleared while the tile
  is held in reset.


BIST
----

Writing 1 to ``BIST_CTRL`` starts the sequencer. It tests the tiles one after
another, from tile 0 to tile 7. For each tile it forces the tile's run input low, marks the tile under
test so the switch drops flits for it, waits until no flit is in the switch's
output register or on the link toward the tile and until the tile's issued
memory operations have finished, starts the tile's march-test controller,
waits for it to finish and records one pass or fail bit for each of the eight
banks. The sequencer does not wait for the switch's credit count to be full,
because channel flits that the tile never reads keep their queue entries, and
the test would never start. Such flits stay in the tile through the test, and
the credit counts stay consistent with them. Store-write flits that wait in
the queue are written after the test. Reset the tile after its test to empty
its queue. The
march controller runs March C- on all eight banks of its tile in parallel with
all-zero and all-one data: up(w0); up(r0,w1); up(r1,w0); down(r0,w1);
down(r1,w0); up(r0). It owns the banks while it runs, and leaves every word at
zero, so a test destroys the tile's code and data. Clear the tile's run bit
before you start a test.


Clocks, modes and resets
------------------------

``clk`` and ``cfg_clk`` enter on the west edge with rising edges aligned at the
ports, and the chip's skew between the two ports is 20 ps. In mode ``shift`` the
100 MHz shift clock arrives on both ports and ``scan_en`` is 1. In mode ``func``
``scan_en`` is 0. BIST runs in ``func``.

Every register has a synchronous reset or none. A reset of one domain resets
only that domain.

* ``rst_n`` alone resets the tiles, the switch, the mesh port registers and
  every control register and counter in the ``clk`` domain. While it is low,
  ``mesh_in_credit`` and ``mesh_out_valid`` are low, a flit that arrives on the
  mesh input is dropped and counted in ``DROP_MESH_RESET``, and the AXI slave
  accepts no access.
* ``cfg_rst_n`` alone ends the AXI state and leaves the tiles running.
* A tile's ``TILE_RESET`` bit resets that tile and its switch input FIFO. The
  register block holds the tile reset for at least eight cycles, longer than
  any flit or credit in flight.

No port accepts a transfer while the logic behind it is in reset.


Tile units and their interfaces
-------------------------------

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``tile``
     - the units below and their wiring
   * - ``fetch_issue``
     - fetch buffer and loop buffer, decode, pairing, scoreboard, issue,
       program counter, run and halt
   * - ``int_pipe``
     - integer register file (31 x 32), ALU, shifter, branch unit, address
       generation, CSRs, the vector load and store sequencer, load alignment
   * - ``vector_unit``, ``vector_lane``, ``vector_regfile``
     - vector register file (30 x 64) with five read and three write ports,
       ``LANES`` lanes of BF16 multiply and FP32 add
   * - ``local_store``, ``march_bist``, ``sram_256x64``
     - bank arbiter, read muxes, read-modify-write, the march-test controller
   * - ``channel_unit``
     - send register and credit counter, input queue, receive FIFO,
       store-write port
   * - ``clock_gate``
     - wrapper of the kit's integrated clock gate

``vector_unit``
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``s1_issue``
     - in
     - 1
     - a slot 1 instruction issues (c0)
   * - ``s1_op``
     - in
     - 3
     - 0 ``vmv.v.v``, 1 ``vfwmaccbf16``, 2 ``vfadd.vv``, 3 ``vmfeq``,
       4 ``vmflt``, 5 ``vmfle``
   * - ``s1_vd``, ``s1_vs1``, ``s1_vs2``
     - in
     - 5 each
     - register numbers as encoded
   * - ``s1_pop``
     - in
     - 1
     - the operand named ``v30`` comes from ``rx_data`` in c1
   * - ``s1_push``
     - in
     - 1
     - ``vmv.v.v`` to ``v31``: the source goes to ``push_data`` in c1
   * - ``s1_kill``
     - in
     - 1
     - in c1: the slot 1 instruction now in VR is squashed (no write, no lane
       operation)
   * - ``s0_issue``, ``s0_vd``, ``s0_vs1``, ``s0_pop``, ``s0_push``
     - in
     - 1, 5, 5, 1, 1
     - a slot 0 ``vmv.v.v`` issues (c0); it reads and writes in c1
   * - ``s0_kill``
     - in
     - 1
     - in c1: the slot 0 ``vmv.v.v`` in EX is squashed
   * - ``store_read``, ``store_reg``
     - in
     - 1, 5
     - read a register for a vector store in this cycle
   * - ``store_data``
     - out
     - 64
     - the register named by ``store_reg``, in the same cycle
   * - ``load_write``, ``load_reg``, ``load_data``
     - in
     - 1, 5, 64
     - write a vector load word at the end of this cycle (WB)
   * - ``rx_data``
     - in
     - 64
     - head of the receive FIFO
   * - ``push_data``
     - out
     - 64
     - data of the push in its c1
   * - ``mac_done``
     - out
     - 1
     - a ``vfwmaccbf16`` wrote its last result in this cycle

A lane operation handles ``LANES`` elements a cycle. It reads all its source
registers in VR (c1) and holds them, because a younger ``vmv.v.v`` of the same
pair may write one of them at the end of c1. It reads the accumulator of
element group j in cycle c1 + j, and writes group j at the end of cycle
c6 + j, for j = 0 to P - 1. The whole destination is
therefore written by the end of c5 + P, and a consumer may issue in c5 + P as
the result timing table states. A ``vmv.v.v``
in either slot writes its destination at the end of c1. Issue never lets two
``vmv.v.v`` write in one cycle.

``local_store``
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``fetch_request``, ``fetch_word``
     - in
     - 1, 11
     - IF: read word ``fetch_word`` (byte address bits [13:3])
   * - ``fetch_grant``
     - out
     - 1
     - the fetch request wins its bank in this cycle
   * - ``fetch_data``
     - out
     - 64
     - in the cycle after a grant (IR)
   * - ``lsu_request``, ``lsu_write``, ``lsu_partial``, ``lsu_word``,
       ``lsu_wdata``, ``lsu_strobe``
     - in
     - 1, 1, 1, 11, 64, 8
     - MA: an access that always wins; ``lsu_write`` is a full-word write,
       ``lsu_partial`` a merge of the bytes in ``lsu_strobe``
   * - ``lsu_rdata``
     - out
     - 64
     - MR: the word read in MA, with a pending merge forwarded
   * - ``sw_request``, ``sw_word``, ``sw_wdata``
     - in
     - 1, 11, 64
     - store-write port request
   * - ``sw_grant``
     - out
     - 1
     - the store-write word is written at the end of this cycle
   * - ``hold_issue``
     - out
     - 1
     - a requester has waited four cycles
   * - ``bist_start``
     - in
     - 1
     - start the march test
   * - ``bist_busy``, ``bist_done``, ``bist_fail``
     - out
     - 1, 1, 8
     - test running; test finished (held until the next start); failed banks

``channel_unit``
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``tx_flit``, ``tx_valid``, ``tx_credit``, ``rx_flit``, ``rx_valid``,
       ``rx_credit``
     - 
     -
     - the tile's link ports
   * - ``send_ready``, ``recv_ready``
     - out
     - 1 each
     - registered issue flags
   * - ``issue_push``, ``issue_pop``
     - in
     - 1 each
     - a push or pop issues (c0)
   * - ``kill_push``, ``kill_pop``
     - in
     - 1 each
     - in c1: the push or pop that issued in c0 is squashed
   * - ``push_data``
     - in
     - 64
     - data of the push in c1
   * - ``rx_data``
     - out
     - 64
     - head of the receive FIFO
   * - ``chdest_write``, ``chdest_data``
     - in
     - 1, 8
     - write the ``chdest`` header at the end of this cycle
   * - ``sw_request``, ``sw_word``, ``sw_wdata``, ``sw_grant``
     - 
     -
     - to and from ``local_store``
   * - ``sw_drop``
     - out
     - 1
     - a store-write data flit without a pointer, or a kind 3 flit, was
       dropped

Tile ports
~~~~~~~~~~

The tile's ports, with their timing and reset values, are listed in *Tringa
cluster interface*, section "Tile ports".


Floorplan
---------

Cluster
~~~~~~~

The cluster is a rectangle with two rows of four tiles. Tiles 0 to 3 form the
south row and tiles 4 to 7 the north row, numbered west to east. The tile's
pins and its macro-free band are on its south edge as drawn, so the south row
is placed mirrored about the x axis (MX) and the north row as drawn (R0), and
every tile faces the spine with its pin edge. The channels between
neighbouring tiles are at most 12 um wide.

The spine between the rows holds the register block and the BIST sequencer at
its west end, next to the AXI pins, and the whole switch in its middle, so that
allocation is a short path. Every link between a tile's spine edge and the
switch is registered at both ends and has a full cycle for its wire. About 600
link wires (eight tile links of 2 x 74 bits, plus the mesh link) cross the
middle of the spine on M2, M4 and M6, which sets the spine's height of about
30 um rather than its cell area.

The mesh pins are on the north edge above the channel between tiles 5 and 6,
and the mesh port registers sit at the north end of that channel. AXI,
resets, clocks and test pins are on the west edge. The cluster's width and
height are each a multiple of 50 um, the bump pitch, and the spine takes the
slack.

Tile
~~~~

Each tile has its eight banks in two columns of four, flush with its east and
west core edges. A bank is 16.72 x 42.0 um with all its pins on one edge on
M4, and the pins face a central logic column: the east column is placed R0 and
the west column MY. A band across the tile's south end is free of macros and
holds the channel unit and the tile's pins. The read-mux halves sit at
mid-height of each column. The vector register file and lanes take the north
part of the logic column, and fetch, issue and the integer pipeline sit
between them and the channel unit.

The banks take 8 x 702 um2 = 5,618 um2. The tile outline is sized from the
first synthesis after the scan swap so that the standard cells, with about
20% growth for the clock tree, repair and about five hold buffers on each of
the 592 SRAM inputs, fill 56% of the area that macros, halos and keep-outs
leave free. The outline and its derivation are recorded in *Tringa physical
flow*.

Clock tree
----------

``clk`` is carried without taps from its west-edge pin to the middle of the
spine. From there a balanced tree reaches the eight tile clock pins and the
switch. Each tile has an insertion budget of about 200 ps at the slow corner,
held within 20 ps across the tiles, and the spine registers on tile links and
the mesh port registers are built to the same latency as the tiles' port
registers, so the links are timed with little skew. The ``cfg_clk`` tree is
built to the ``clk`` latency at the registers where the two domains meet. SRAM
clock pins may be tapped earlier than the logic's registers, which eases hold
at the SRAM inputs and lengthens the read cycle.

Power grid
----------

Tiles have M1 and M2 rails and M5 and M6 straps, with their supply pins on M6.
The cluster's grid is M7, M8 and M9: M7 straps cross every tile and join its
M6 pins, and M8 and M9 carry only power, as dense meshes of interleaved VDD and
VSS straps on a pitch well under the bump pad, so each bump lands on several
straps of its own net. A script writes the bump map, and the same map gives
the feed points of the cluster's IR-drop analysis, with points across each pad.
The points where M7 joins a tile's M6 pins feed the tile's own analysis, so a
tile is analyzed in place under the top grid.

The limit is 3% per rail at 1.25 times peak power. Static drop is linear in
current, so that is 2.4% at the measured peak. It is shared as 0.6% inside the
tile and 1.8% in the cluster grid, measured to the tile pins, because the
cluster grid carries each bump's current the longest distance. Each SRAM is
counted at 3.0 mW at full rate, and the peak workload is the sustained
testbench run on all eight tiles at once, so figures that rest on it are
estimates.

Scan
----

Flops are swapped to ``SDFH`` cells after the floorplan and stitched by
placement after global placement. Chains invert, because ``SDFH`` has only an
inverted output. Every clock gate's test enable is ``scan_en``. There are
eighteen chains: two in each tile, one through the cluster's own ``clk``
registers and one through its ``cfg_clk`` registers. Scan ports stand in the
RTL with outputs tied low. Mode ``shift`` holds ``scan_en`` at 1 by case
analysis, and ``func`` holds it at 0.
