Reference model
===============

The reference model gives the expected results of tile programs before and
beside the RTL. It has four parts, all in Python 3.11 with the standard library
only:

.. list-table::
   :header-rows: 1

   * - Tool
     - Use
   * - ``tools/tasm.py``
     - assembler for the tile's instruction set
   * - ``model/tringa_model.py``
     - functional model of the eight tiles, the switch and the mesh port
   * - ``tools/make_case.py``
     - builds the load, mesh and expect files of a cluster test case
   * - ``model/issue_schedule.py``
     - cycle model of the issue stage, used to schedule the sustained kernel

The model follows *Tringa compute cluster specification* only. Where that
document leaves a choice open, the choice made here is listed under
`Decisions`_.


Assembler
---------

Run the assembler on a source file and write a word image:

.. code-block:: sh

   python3 tools/tasm.py tests/cases/send.s -D TILE=3 -D DEST=4 -D KIND=0 -D TAG=0 -D COUNT=8 -o send.hex --list

The assembler accepts the RV32I instructions, the CSR instructions,
``FENCE.I`` and the vector subset of the specification section "Instruction
set", with the standard RVV 1.0 and Zvfbfwma encodings and ``vm`` = 1. Vector
operands are written in RVV order: ``vfwmaccbf16.vv vd, vs1, vs2``,
``vfadd.vv vd, vs2, vs1``, ``vmflt.vv vd, vs2, vs1``, ``vmv.v.v vd, vs1``,
``vl8re64.v vd, (rs1)`` and ``vs8r.v vs3, (rs1)``.

.. list-table::
   :header-rows: 1

   * - Item
     - Forms
   * - Pseudo-instructions
     - ``li``, ``mv``, ``nop``, ``j``, ``ret``, ``beqz``, ``bnez``, ``csrr``,
       ``csrw``, ``csrwi``, ``jal label``, ``jalr rs``
   * - CSR names
     - ``cycle`` (0xC00), ``mailbox`` (0x7C0), ``chdest`` (0x7C1), or any
       number from 0 to 4095
   * - Directives
     - ``.org`` (byte address), ``.balign`` (bytes), ``.word``, ``.dword``,
       ``.equ NAME, value``
   * - Expressions
     - integers, symbols, ``+ - * // % << >> & | ^ ~``, parentheses,
       ``%hi()`` and ``%lo()``
   * - Comments
     - ``#``, ``//`` or ``;`` to the end of the line

A branch or jump operand is a target address, normally a label. ``li`` takes
one instruction when its value is known in the first pass and fits in 12 bits,
and ``lui`` plus ``addi`` otherwise. ``-D NAME=VALUE`` defines a symbol, and it
overrides an ``.equ`` of the same name, so a source can give defaults that a
case changes. ``.word`` must be 4-byte aligned and ``.dword`` 8-byte aligned.
Writing a byte twice, or past 0x3FFF, is an error.

The image holds 64-bit words of the local store. The instruction at byte
address 8w is bits [31:0] of word w and the one at 8w + 4 is bits [63:32].
Bytes that the source does not write are zero. ``-o`` writes the image in
``$readmemh`` form: a comment line, then ``@`` and a word address wherever the
words stop being consecutive, then one 16-digit word a line.

``python3 tools/tasm.py --selftest`` encodes instructions whose encodings were
typed in from the RISC-V base, RVV 1.0 and Zvfbfwma manuals, and a short
program that checks branch and jump offsets and the image layout.


Functional model
----------------

Run a case description, or name programs on the command line:

.. code-block:: sh

   python3 model/tringa_model.py --case tests/cases/latency.case
   python3 model/tringa_model.py --tile 0-7=tests/cases/kernel.s --dump 0:0xf40:2

``--tile TILES=FILE`` assembles a file for one tile or a range (``3``, ``0-7``,
``all``) with ``TILE`` defined as the tile number, ``--mesh-in FILE`` adds
mesh input flits, ``--loopback`` joins the mesh output to the mesh input, and
``--dump TILE:ADDRESS:WORDS`` prints store words after the run. The command
prints each tile's state, mailbox and counters, the mesh output flits grouped by
source, and warnings. It exits with 0 when every tile stopped, and with 2 on a
deadlock or at the round limit.

The model loads each program through the mesh port as store-write flits, exactly
as the testbench does, then sends the case's extra mesh flits, then runs. In
each round every running tile executes one instruction. A tile that pops an
empty receive FIFO waits.

What the model covers:

* RV32I, the CSRs and the vector subset, with the address wrapping of the
  specification section "Scalar instructions" and every illegal form of the
  section "Vector instructions" stopping the tile with ``illegal`` set
* BF16 and FP32 arithmetic of the section "Arithmetic", bit for bit, with
  exact integer arithmetic and one rounding
* ``v30`` pops and ``v31`` pushes with the ``chdest`` header, the switch's port
  rewrite, drops of port codes 9 to 15 at the switch input
* the in-order input queue, the two-entry receive FIFO, kind 3 drops, and the
  twelve store-write pointers with their drops
* the mesh port, with flits to port 8 recorded in order, and an optional
  loopback in which tile k reaches tile k
* the ``MACS``, ``FLITS_SENT``, ``FLITS_RECEIVED``, ``SW_DROPS`` and
  ``DROP_PORT`` counts at the end of the run

What it leaves out:

* Time. The ``cycle`` CSR returns the number of instructions that the tile has
  executed, and a tile that reads it is flagged, so its mailbox and mesh output
  data are not compared.
* Back-pressure. Queues other than the receive FIFO have no limit, so a program
  that would stall on send credits in hardware runs on here.
* Arrival order between sources. Flits from one source keep their order, but
  the interleaving of several sources at one tile follows the model's rounds.
  A warning names every tile that takes channel flits from more than one port.
* Tile reset, BIST, ``MESH_CTRL.HOLD``, ``MESH_CREDIT`` and the register block.
* The fetch buffer. The model fetches from the store, so it warns instead when
  a tile executes a word that was written after the run began with no
  ``FENCE.I`` since.

The model also warns when a program reads an integer or vector register, or a
store word, before anything wrote it, because the hardware resets neither.

``python3 model/tringa_model.py --selftest`` checks 78 cases:

.. list-table::
   :header-rows: 1

   * - Group
     - Cases
     - Examples
   * - ``vfwmaccbf16`` elements
     - 29
     - 0x3F000000 + 0x3F80 x 0x4000 = 0x40200000; ties to even both ways;
       a product of 2^128 kept exact; max + half an ulp to infinity;
       2^-126 - 2^-151 rounding up to the smallest normal; an infinity or a
       NaN in either factor; NaN cases; zero signs
   * - ``vfadd.vv`` elements
     - 14
     - underflow to the sign of the exact value; (-0) + (-0) = -0;
       subnormals as zero; infinity minus infinity
   * - compares
     - 8
     - +0 equals -0; NaN gives 0; -infinity below the largest finite value
   * - decode legality
     - 22
     - both sources on ``v30``; odd pairs; unaligned groups; writes to
       ``cycle``; masked ``vmv``; ``vsetvli``
   * - programs
     - 5
     - scalar loads and stores, push and pop with a multiply-add, store-write
       pointers and drops, mesh output and the illegal stop, loopback


Test cases
----------

A case description names a program for each tile that runs and any flits that
the testbench sends on ``mesh_in`` after the tiles start. Paths are relative to
the case file, and ``#`` starts a comment.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``tile TILES FILE [NAME=VALUE ...]``
     - assemble FILE for tile ``3``, ``0-7`` or ``all``, with ``TILE`` defined
       as the tile number and the given symbols
   * - ``mesh PORT KIND TAG DATA``
     - one mesh input flit by fields
   * - ``mesh FLIT``
     - one mesh input flit as 18 hex digits
   * - ``mesh_file FILE``
     - mesh input flits, one a line, as in a ``.mesh.hex`` file
   * - ``loopback``
     - the mesh output is returned to the mesh input
   * - ``rounds N``
     - round limit of the model (default 1,000,000)

``tools/make_case.py`` writes three files for each case, by default in
``build/cases`` (``-o`` changes it):

.. code-block:: sh

   python3 tools/make_case.py tests/cases/latency.case

Each file begins with a ``//`` line that names its generator and case, which
``$readmemh`` skips. A flit is 72 bits written as 18 hex digits: port [71:68],
kind [67:66], tag [65:64] and data [63:0].

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``CASE.load.hex``
     - the flits that load every tile, to be sent on ``mesh_in`` while
       ``TILE_RUN`` is 0: for each run of consecutive image words of tile k, an
       address flit (port k, kind 1, tag 0, data = word address << 3), then one
       data flit (port k, kind 2, tag 0) for each word
   * - ``CASE.mesh.hex``
     - the case's extra mesh flits, to be sent after ``TILE_RUN`` is written
   * - ``CASE.expect.hex``
     - the expected results, one record a line, listed below

.. list-table::
   :header-rows: 1

   * - Record
     - Meaning
   * - ``run MASK``
     - the ``TILE_RUN`` value to write, two hex digits
   * - ``status T STATE``
     - ``halted``, ``illegal`` or ``stopped`` (not run)
   * - ``mailbox T VALUE``
     - ``MAILBOX`` of tile T, 8 hex digits, or ``x`` for a tile that reads
       ``cycle``
   * - ``counter T NAME VALUE``
     - ``macs``, ``sent``, ``received`` or ``sw_drops`` of tile T, in decimal
   * - ``drop_port VALUE``
     - ``DROP_PORT``, in decimal
   * - ``mesh_count S N``
     - the number of mesh output flits whose port field is S
   * - ``mesh_out S FLIT``
     - the next mesh output flit from source S, or ``x`` for a source that
       reads ``cycle``
   * - ``// warning: ...``
     - a model warning about the case

Compare the mesh output one source at a time: take the flits whose port field
is S, in the order they leave, against the ``mesh_out S`` lines in file order.
The order between sources is free. ``received`` counts the load flits too,
because the switch delivers them to the tile. ``make_case.py`` fails when a
case deadlocks or reaches its round limit, because its results would not be
final.


Issue schedule
--------------

``model/issue_schedule.py`` assembles a program, runs it on one tile with a
channel that always has a flit and a credit to find the executed instructions,
and issues them cycle by cycle under the rules of the specification sections
"Pairing", "Result timing", "Branches and the loop buffer" and "Local store",
with at most one push and one pop a cycle. It prints two steady iterations of
the loop labelled ``loop`` and a line for each iteration between the first and
the last. ``--check`` exits with 1 unless every one of them takes 16 cycles and
29 instructions, with 8 lane operations, 16 words and one push and one pop in
every cycle.

``tests/cases/kernel.s`` is the kernel of the section "Sustained kernel". Its
prologue sets ``chdest`` to the next tile, fills eight A and nine B blocks,
clears the accumulators, loads buffer B and primes the ring. The loop body is
the specification's, unchanged. The epilogue adds the accumulators, takes back
the priming flits and writes a checksum to ``mailbox``. A and B blocks are
interleaved at a 128-byte stride, which fits the loop's ``addi a0, a0, 128``
after an eight-word load.

The table below is printed by ``python3 model/issue_schedule.py --check``
(``LANES`` = 2, ideal channel). The second iteration is identical.

=====  =======================  ================================  ====  ===  ====  ====
Cycle  Slot 0                   Slot 1                            Push  Pop  Lane  Word
=====  =======================  ================================  ====  ===  ====  ====
0      ``vmv.v.v v31, v16``     ``vfwmaccbf16.vv v8, v30, v17``   1     1    1     1
1      ``vl8re64.v v0, (a0)``   ``vmv.v.v v31, v30``              1     1    0     1
2      ``vmv.v.v v31, v18``     ``vfwmaccbf16.vv v10, v30, v19``  1     1    1     1
3      ``addi a0, a0, 128``     ``vmv.v.v v31, v30``              1     1    0     1
4      ``vmv.v.v v31, v20``     ``vfwmaccbf16.vv v12, v30, v21``  1     1    1     1
5                               ``vmv.v.v v31, v30``              1     1    0     1
6      ``vmv.v.v v31, v22``     ``vfwmaccbf16.vv v14, v30, v23``  1     1    1     1
7                               ``vmv.v.v v31, v30``              1     1    0     1
8      ``vmv.v.v v31, v0``      ``vfwmaccbf16.vv v8, v30, v1``    1     1    1     1
9      ``vl8re64.v v16, (a2)``  ``vmv.v.v v31, v30``              1     1    0     1
10     ``vmv.v.v v31, v2``      ``vfwmaccbf16.vv v10, v30, v3``   1     1    1     1
11     ``addi a2, a2, 128``     ``vmv.v.v v31, v30``              1     1    0     1
12     ``vmv.v.v v31, v4``      ``vfwmaccbf16.vv v12, v30, v5``   1     1    1     1
13                              ``vmv.v.v v31, v30``              1     1    0     1
14     ``vmv.v.v v31, v6``      ``vfwmaccbf16.vv v14, v30, v7``   1     1    1     1
15     ``bne a0, a1, loop``     ``vmv.v.v v31, v30`` (older)      1     1    0     1
=====  =======================  ================================  ====  ===  ====  ====

"Word" is the number of words that slot 0's vector loads move through the banks
in that cycle (their MA cycles). Every steady iteration takes 16 cycles and
issues 29 instructions, 8 lane operations (2 MACs a cycle) and 16 loaded words,
with one push and one pop in every cycle. The kernel as written meets the
specification's rules without a change.

The same command with other options shows where the rate depends on things
outside the loop body:

.. list-table::
   :header-rows: 1

   * - Command options
     - Cycles an iteration
     - MACs a cycle
   * - (none), ideal channel
     - 16
     - 2.00
   * - ``--channel fifo``: six credits, two-entry receive FIFO refilled in the
       cycle it dequeues
     - 16
     - 2.00
   * - ``--channel fifo-no-refill``: the FIFO takes a flit only when it was
       not full at the start of the cycle
     - 24
     - 1.33
   * - ``--lanes 1``
     - 32
     - 1.00
   * - ``--ring``: eight tiles, each sending to the next, 5 cycles a hop,
       six priming flits
     - 16
     - 2.00
   * - ``--ring -D PRIME=5``
     - 16
     - 2.00
   * - ``--ring -D PRIME=4``
     - 20
     - 1.60
   * - ``--ring -D PRIME=1``
     - 48
     - 0.67
   * - ``--ring -D PRIME=0``
     - deadlock
     -
   * - ``--ring --latency 6 -D PRIME=5``
     - about 19
     - 1.68
   * - ``--ring --latency 6 -D PRIME=6``
     - 16
     - 2.00

Two conditions follow for the sustained run. First, the receive FIFO must
accept a flit in the cycle in which it dequeues one while full. With two
entries, a claim at issue, a dequeue in c1 and a registered ``recv_ready``,
the FIFO is full at the end of every cycle of the loop. Second, in a ring every
tile must push at least one flit for each cycle of tile-to-tile latency before
the loop and take them back after it. Each ``vmv.v.v v31, v30`` forwards the
flit that the previous tile forwarded at the same point of its loop, so without
priming every tile waits for its neighbour, and with fewer flits in flight than
the latency the loop waits for each hop. ``kernel.s`` pushes six, which also
covers a link register.

The front end is ideal in this model except for restarts: the target of a
``JAL`` issues three cycles after it, and the next instruction after a
mispredicted branch, a ``JALR`` or a ``FENCE.I`` five cycles after it.
``hold_issue`` and bank conflicts of fetch are not modelled. Cycles before the
loop are therefore indicative only.


Decisions
---------

These points are not fixed by the specification. The model takes them as
follows.

.. list-table::
   :header-rows: 1

   * - Point
     - Choice in the model
   * - Program counter
     - 14 bits. Sequential fetch wraps at 0x4000. A link value or ``auipc``
       result is the 14-bit PC plus the offset, without wrapping.
   * - Branch targets
     - Bits [1:0] are ignored, as for jumps.
   * - Write to ``cycle``
     - Decided by the encoding as in Zicsr: ``CSRRW`` and ``CSRRWI`` always
       write, ``CSRRS`` and ``CSRRC`` (and their immediate forms) write unless
       the source is ``x0`` (or 0).
   * - ``FENCE`` and ``FENCE.I``
     - Any word with MISC-MEM funct3 000 is ``FENCE`` and with funct3 001 is
       ``FENCE.I``, whatever its other fields.
   * - Other SYSTEM words
     - Only 0x00000073 and 0x00100073 halt. ``MRET``, ``WFI`` and every other
       funct3 000 word are illegal.
   * - Vector fields
     - ``vm`` = 0, ``vmv.v.v`` with ``vs2`` other than 0, ``mew`` = 1, ``nf``
       other than 0, 1, 3 or 7, a load width other than 111 and a store width
       other than 000 are illegal.
   * - Compare destination
     - Any single register except ``v30`` and ``v31``, odd ones included.
   * - Kind 3 flits to the mesh port
     - They leave on the mesh output. Only a tile's input queue drops them.
   * - Mesh input flit to port 8
     - It leaves on the mesh output with port field 8. In loopback it is not
       returned again.
   * - Tag of a store-write flit from a tile
     - Ignored. Only the mesh port has a pointer for each tag.
   * - ``FLITS_SENT``
     - Counts flits that the switch drops for port codes 9 to 15.
   * - Arithmetic underflow
     - The exact value is rounded to 24 significant bits with an unbounded
       exponent, then a result below 2^-126 becomes zero with the sign of the
       exact value and one above the largest finite value becomes infinity. A
       value just under 2^-126 that rounds up to it stays normal. The
       exact-zero rule applies only when the exact sum is zero.
   * - Pairing dependence
     - The younger depends on the older when it reads or writes a register that
       the older writes. A CSR instruction issues alone as the older and as the
       younger.
   * - Slot of a single ``vmv.v.v``
     - Slot 1, or slot 0 if slot 1 cannot take it.
   * - ``vmv.v.v`` beside a vector store
     - A slot 0 ``vmv.v.v`` does not issue in cycles c0 to cn-1 of an n-word
       vector store, so that its register read never meets the store's reads
       in c1 to cn.
   * - Register writes after a vector store
     - An instruction that would write a register before a vector store has
       read it is held. The rules make this case impossible for the kernel.
