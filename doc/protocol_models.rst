Tringa protocol models
======================

The credit links, the switch and the tile's channel flags are checked by two
Murphi models before their RTL is written. ``formal/link.m`` follows flits and
credits message by message between two tiles, the mesh port and the switch.
``formal/issue.m`` follows one tile's issue stage cycle by cycle while it reads
the registered ``send_ready`` and ``recv_ready`` flags that later stages change.
Both models follow *Tringa compute cluster specification*, sections "Channels",
"Switch", "BIST" and "Clocks, modes and resets", and *Tringa cluster
interface*, section "Links" and the tables of requests and outcomes.

Running the models
------------------

You need Debian's ``rumur`` package and a C compiler. Run the design models
from the top of the repository:

.. code-block:: sh

   formal/run_models.sh
   formal/run_models.sh --model issue

The script checks that ``rumur``, ``cc`` and ``timeout`` exist, then generates,
compiles and runs each verifier with two threads and a limit of five minutes.
The generated C is compiled with ``cc -O2 -mcx16 ... -lpthread``. Generated
files, verifiers and logs go to ``build/model/``. A model passes when its
verifier reports no error. The script exits non-zero when a model finds an
error, fails to build or runs out of time, and it ends with a line such as
``2 passed, 0 failed``.

``--broken`` runs every broken variant instead. Each variant is the model with
its ``FAULT`` constant set to a nonzero value, and each must stop with a
counterexample within ten minutes. A variant that passes, fails to build or
runs out of time counts as a failure. The broken runs take about ten minutes, most of it in the
C compiler.

Results
~~~~~~~

These figures are from the design models on two threads of the project's
machine. The times are the range over three runs, and they change with the
load on the machine.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - ``link.m``
     - 991,390
     - 4,971,637
     - 42 to 48 s
   * - ``issue.m``
     - 1,263,041
     - 15,572,742
     - 90 to 110 s

Link and switch model
---------------------

What it covers
~~~~~~~~~~~~~~

The model has tiles 0 and 1, the switch with three inputs and three outputs,
and a neighbour cluster on the mesh port. Each tile sends from a credit
counter through its link registers into its switch input FIFO. Each switch
output takes head flits that name it, rewrites the port field to the source,
spends a credit and sends the flit through its link registers. A tile's input
queue feeds the receive FIFO and the store-write port, and the store-write
port keeps a pointer for each source tile and for each mesh tag. The
neighbour reads the mesh output into its own FIFO and sends into the mesh
input FIFO. Every credit returns through a register.

Each source sends a fixed script of flits, and the model explores every order
of sending, arbitration, delivery, reading, bank grant and credit return. The
arbiter may pick any requesting input, which covers the round-robin order
among others. A store-write flit is written when the rule that stands for a
bank grant fires, so a lost bank is that rule not firing for any number of
steps.

The scripts are split into five scenarios, each a start state of the model:

.. list-table::
   :header-rows: 1

   * - Scenario
     - Traffic
     - Events
   * - Streams
     - Tile 0 sends an address flit, two data flits and a channel flag to tile
       1. The neighbour sends address flits for tags 0 and 1, a data flit for
       each tag and a channel flag to tile 1. Tile 1 sends a channel flit to
       tile 0.
     - none
   * - Reset
     - Tile 0 sends an address flit, two data flits and a flag to tile 1.
       Tile 1 and the neighbour each send a channel flit.
     - tile 1 reset, once, at any point
   * - Codes
     - Tile 0 sends a flit with a bad port code, a kind 3 flit to tile 1, a
       channel flit to tile 1 and a kind 3 flit to the mesh port. Tile 1 sends
       to the mesh port. The neighbour sends to tile 1 and a flit with port 8.
     - none
   * - Test
     - Tile 0 sends three channel flits and the neighbour one to tile 1. Tile
       1 sends one to tile 0.
     - tile 1 marked under test, once, at any point
   * - Mesh setup
     - Tiles 0 and 1 send to the mesh port. The neighbour sends to tile 0.
     - ``MESH_CTRL.HOLD`` set and cleared, ``MESH_CREDIT`` loads of 1 and of
       more than the depth, ``rst_n`` once
   
The model checks these properties:

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - No overflow
     - every FIFO, queue and link register asserts room before a write
   * - Credits conserved
     - on every tile link, in both directions, the sender's count plus the
       flits on the link, the occupancy and the credits on their way back
       equals the depth, whenever the tile is out of reset. Toward the mesh
       the same sum never exceeds the neighbour's depth
   * - Order
     - a flit leaves a queue only after every earlier flit of its source to
       the same port has left the network
   * - Store-write address
     - each data flit lands at the word that its stream's address flit and
       position give, or is dropped for want of a valid pointer
   * - Flag after data
     - a channel flit is read only after every earlier store-write flit of
       its source to that tile is written or dropped
   * - Port rewrite
     - every delivered flit carries its source in the port field
   * - No deadlock
     - from every reachable state, a state can be reached in which every
       script has been sent and every flit has been read, written or dropped

Sizes
~~~~~

The model has two tiles instead of eight, two mesh tags instead of four,
two-entry switch input FIFOs, tile input queues and neighbour FIFO instead of
six and eight, and a two-entry receive FIFO as in the design. Two tiles and
the mesh port are the smallest set in which two sources contend for one output
and two streams share one store-write port, and tile 1 is the receiver in
every scenario.

The depths can be reduced because every FIFO has the same control at any
depth: a count compared with the depth, and a credit counter that starts at
the depth. The properties are order, a sum that must equal the depth, and
reachability, and none of them depends on the depth beyond the empty, partly
full and full cases. With two entries each FIFO reaches all three, and the
scripts send more flits to tile 1 than its queue and receive FIFO hold
together, so senders stall on credits.

The loop length is the constant ``LINK_REGS``, the number of registers on each
link. It is 2, the output or send register and the spare link register. At the
message level a link of two registers allows every order that a link of one
allows, so the run covers the link with and without the spare register. The
rate that the loop length sets is checked cycle by cycle in the issue model.

A first version that ran every event in one scenario with all flits at once
did not finish in thirty minutes. The five scenarios finish in under a minute
together.

What it leaves out
~~~~~~~~~~~~~~~~~~

* Timing. The model has no cycles, so it does not check rates, the eight-cycle
  minimum of a tile reset or the cycle in which ``HOLD`` takes effect.
* Tiles 2 to 7, tags 2 and 3, and pointer wrap at the end of the store.
* Data values. Flits carry their source and position, not a payload.
* The values of the drop counters. Every drop is made at the place the
  specification names, but no counter is kept.
* ``cfg_rst_n``, which leaves the links alone, and a tile reset or ``rst_n``
  during a test.

Decisions in the model
~~~~~~~~~~~~~~~~~~~~~~

* The minimum hold time of a tile reset is modelled as a release that waits
  until no flit and no credit of the tile's link is in flight. The count
  toward the tile is full from the start of the reset, and credits that reach
  either end during the reset are ignored.
* A flit for a tile in reset or under test is dropped when it reaches the head
  of its input FIFO and its output is free to take it, which is where it would
  win the output.
* A kind 3 flit is dropped as it arrives at the tile and never takes a queue
  entry. A flit with a bad port code is dropped at the head of its input FIFO.
* ``MESH_CREDIT`` is loaded only while ``HOLD`` is set and no flit sent on the
  mesh output waits for its credit. This is the software rule of the
  interface, and the model takes it as given.
* The neighbour shares ``rst_n``. After it, the neighbour's count toward the
  mesh input is full and the count toward the neighbour is 8.
* While a tile is marked under test its run input is low, so its program reads
  nothing. The march starts when no flit for the tile is left in the output
  register or on the link. Channel flits that are already in the tile stay
  there through the test and are read afterwards. The specification's rule,
  which waits until the switch's count toward the tile is full, is variant 10
  below. It never starts the march when three or more channel flits are unread
  at the tile, because the third stays in the queue.

Issue stage model
-----------------

What it covers
~~~~~~~~~~~~~~

The model runs one tile cycle by cycle. Each step is one ``clk`` cycle in
which the switch, the bank arbiter and the branch outcome are free inputs. It
has the issue stage with the pairing rules of the specification, one EX or VR
stage, the send credit counter, the send register, one link register, the
six-entry switch input FIFO, the credit return register, the switch output
register toward the tile, the input queue, the two-entry receive FIFO, the
store-write port and ``hold_issue``.

The tile runs this program. The loop branch is backward and in the fetch
buffer, so it is predicted taken, and the forward branch is predicted not
taken. Either branch can go either way in every iteration.

.. list-table::
   :header-rows: 1

   * - Address
     - Instruction
     - Channel use
   * - 0
     - ``vmv.v.v v31, v16``
     - push, either slot
   * - 1
     - ``vfwmaccbf16.vv v8, v30, v17``
     - pop, slot 1
   * - 2
     - ``beq`` forward to 4
     - slot 0
   * - 3
     - ``vmv.v.v v31, v30``
     - push and pop, either slot
   * - 4
     - ``vl8re64.v v0, (a0)``
     - slot 0, held by ``hold_issue``
   * - 5
     - ``vmv.v.v v31, v20``
     - push, slot 1 beside the load
   * - 6
     - ``vmv.v.v v31, v22``
     - push, slot 0 beside the next instruction
   * - 7
     - ``vfwmaccbf16.vv v12, v30, v21``
     - pop, slot 1
   * - 8
     - ``bne`` back to 0
     - slot 0, never paired as the older
   * - 9
     - ``vmv.v.v v31, v18``
     - push after the loop
   * - 10
     - end
     -

Each cycle the switch may send a channel flit or a store-write flit to the
tile when its count allows, and may take the head of the switch input FIFO.
The store-write port may lose its bank while it has waited fewer than six
cycles. After four cycles of waiting, ``hold_issue`` holds the load for one
cycle, and the bank is granted by the sixth.

The model checks these properties:

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - No push without a credit
     - the count is above 0 at every push, and ``send_ready`` equals count
       above 0 in every cycle
   * - No pop of an empty or store-write entry
     - every pop dequeues a receive FIFO entry, and claims never exceed the
       receive FIFO's occupancy
   * - No lost or duplicated flit, program order
     - pushes and pops on the correct path carry a sequence number, and the
       send register and the receive FIFO head must match the next one
   * - Squash
     - no push or pop on a wrong path reaches the send register or the
       receive FIFO
   * - Counts restored
     - the send count plus the pushes in EX, the send and link registers, the
       FIFO and the credit register equals 6 in every cycle, and likewise for
       the queue toward the tile
   * - Pushes from both slots
     - two pushes never load the send register in one cycle
   * - Store-write not blocked
     - a store-write flit never waits behind a channel flit at the head of
       the queue while the receive FIFO has room
   * - Loop length
     - while the switch takes every flit at once, ``send_ready`` never falls
   * - No deadlock
     - from every reachable state, a state can be reached in which an
       instruction issues, or the program has ended and its flits have left

Sizes
~~~~~

The send side is at full size: six credits, a six-entry FIFO and the spare link
register, which gives a loop of six cycles. The receive FIFO has its two
entries. The input queue has three entries instead of six, which is enough to
hold a channel flit at the head with a store-write flit behind it and to fill
the queue while the receive FIFO is full. Sequence numbers are kept modulo 4,
which is more than the number of pushes or pops in flight at once.

What it leaves out
~~~~~~~~~~~~~~~~~~

* The scoreboard and result timing, lane occupancy, the fetch buffer and
  fetch, ``JAL``, ``JALR``, CSR instructions and ``chdest``.
* Partial stores and their merge cycle.
* Kind 3 flits and write pointers, which are in the link model.
* The far ends of both links, which are free inputs.

Decisions in the model
~~~~~~~~~~~~~~~~~~~~~~

* A ``vmv.v.v`` that issues alone goes to slot 0. Its slot does not change
  when its flit leaves.
* The pair that issues in the cycle in which a mispredicted branch resolves is
  issued and then killed in its own EX cycle, which restores its counts one
  cycle later. Issue therefore needs no signal from the branch compare.
* The flags are registered from the counts at the end of the cycle, after the
  issue, the squash, the credit return and the receive FIFO updates.
* A channel flit goes straight into the receive FIFO only when the queue was
  empty at the start of the cycle. See the first counterexample below.

Counterexamples found during development
----------------------------------------

Each of these came from the models against the specification as first
written. Each should become a directed test.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Counterexample
     - Trace
     - Directed test
   * - Two credits freed in one cycle (issue model)
     - The switch sends a channel flit, a store-write flit and a channel flit
       to the tile in three consecutive cycles. The first goes straight into
       the receive FIFO. The store-write flit enters the queue. In the next
       cycle it is written and leaves, and the second channel flit arrives
       at the now empty queue and goes straight into the receive FIFO. Two
       entries are freed and one credit is returned, so the link loses a
       credit for good. Fixed by taking the bypass only when the queue was
       empty at the start of the cycle.
     - ``channels``: tile 1 sends channel flits and tile 0 sends one address
       flit and one data flit to tile 2, so that the data flit and a channel
       flit reach tile 2 on ``rx_valid`` in consecutive cycles. Sweep tile
       0's start over cycles 0 to 3 relative to tile 1. Tile 2 reads ``v30``
       for every channel flit and runs no loads. Then tile 0 sends tile 2 six
       flits in six consecutive cycles. Expect every flit delivered, no
       stall on the sender, and ``rx_credit`` pulses equal to flits received.
   * - BIST never starts (link model)
     - Tile 1's run input is low. Tile 0 sends it three channel flits, two
       reach the receive FIFO and one stays in the queue. The switch's count
       toward tile 1 stays at 5, so the sequencer never starts the march.
     - ``bist``: clear ``TILE_RUN``, send three channel flits from the mesh
       port to tile 1, then write ``BIST_CTRL``. Expect ``BIST_STATUS`` done
       with 64 banks passed before the watchdog, and the three flits still at
       tile 1 until it is reset.

Broken variants
---------------

Each variant breaks one rule of the design. The counterexample is the shortest
trace the verifier found, and the last column is the directed test that it
should become.

Link and switch model
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 5 20 20 25 30

   * - Fault
     - Broken rule
     - Check that fails
     - Counterexample
     - Directed test
   * - 1
     - a flit with a bad port code is dropped without its credit
     - tile link credits conserved
     - tile 0 sends one flit with a bad port code
     - ``mesh``: tile 0 sends six flits with port code 12, then twelve to
       tile 1. Expect all twelve delivered, no stall, ``DROP_PORT`` = 6.
   * - 2
     - a kind 3 flit enters the tile queue
     - no deadlock
     - a kind 3 flit from tile 0 stays at the head of tile 1's queue, and
       tile 0's channel flit behind it is never delivered
     - ``mesh``: tile 0 sends six kind 3 flits, then six channel flits to
       tile 1. Expect the six channel flits read, and six drops in
       ``SW_DROPS`` of tile 1.
   * - 3
     - a flit for a tile under test is dropped without its credit
     - tile link credits conserved
     - tile 1 is marked while tile 0's flit for it waits in tile 0's input
       FIFO
     - ``bist``: tile 0 streams to tile 1 across tile 1's test. After the
       test, tile 0 sends six flits in six consecutive cycles without stall.
   * - 4
     - the store-write port frees the queue entry before the write
     - flag after data
     - a data flit waits in the port for its bank while the flag behind it
       is read
     - ``channels``: tile 0 sends an address flit, four data flits and a
       channel flag to tile 2, while tile 2 runs stride-64 loads to the
       data's bank. Tile 2 reads the flag, then loads the four words. Expect
       the new data.
   * - 5
     - one write pointer for all mesh tags
     - store-write address
     - the neighbour sends address flits for tags 0 and 1, then a tag 0 data
       flit, which lands at the tag 1 address
     - ``mesh``: through the loopback, two streams with tags 0 and 1
       interleaved flit by flit into tile 3. Expect each stream at its own
       addresses.
   * - 6
     - reset sets a pointer's address to 0 and keeps it valid
     - store-write address
     - tile 1 takes tile 0's address flit, is reset, and the next data flit
       lands at word 0
     - ``tile_reset``: reset tile 6 after data flit 7 of a 16-flit stream.
       Expect flits 8 to 15 dropped and counted, and no word outside the
       stream changed.
   * - 7
     - ``MESH_CREDIT`` loaded while a flit waits for its credit
     - mesh output within the neighbour's free entries
     - tile 0 sends a flit that the neighbour keeps, then ``HOLD`` is set and
       the count loaded with the full depth
     - ``mesh``: a ``MESH_CREDIT`` write with ``HOLD`` clear gets SLVERR and
       leaves the count. After ``rst_n``, set ``HOLD``, load 4, clear it and
       stream to the mesh port. Expect at most four flits outstanding at the
       neighbour.
   * - 8
     - a tile reset released while a flit of its link is in flight
     - tile link credits conserved
     - tile 1 sends a flit, and its reset is asserted and released before the
       flit reaches the switch
     - ``tile_reset``: reset tile 3 while it sends and receives at one flit a
       cycle. After the reset, six flits each way in consecutive cycles.
       Expect no stall, no overflow, and both counts full when idle.
   * - 9
     - the neighbour does not share ``rst_n``
     - tile link credits conserved
     - the neighbour sends a flit, ``rst_n`` clears the mesh input FIFO, and
       the neighbour's count stays one short
     - ``rst``: ``rst_n`` while the mesh neighbour streams both ways. After
       it, eight flits each way in consecutive cycles.
   * - 10
     - the march waits for a full count toward the tile
     - no deadlock
     - as the second development counterexample
     - as the second development counterexample
   * - 11
     - the switch keeps the destination in the port field
     - port rewrite
     - tile 0 sends to tile 1, which sees port 1
     - ``isa``: every tile sends one flit to every other tile and the mesh
       port. Expect the source in every port field.
   * - 12
     - a channel flit goes straight into the receive FIFO past a non-empty
       queue
     - order
     - after tile 1's reset, a data flit waits in its queue and the flag
       behind it overtakes it
     - ``channels``: tile 0 sends one data flit and one channel flit to tile
       2 while tile 2's bank is held. Expect the data written before the
       flag is visible.
   * - 13
     - a kind 3 flit is dropped without its credit
     - tile queue credits conserved
     - a kind 3 flit from tile 0 reaches tile 1
     - as variant 2

Issue stage model
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 5 20 20 25 30

   * - Fault
     - Broken rule
     - Check that fails
     - Counterexample
     - Directed test
   * - 1
     - a slot 1 push reaches the send register one cycle later
     - pushes from both slots
     - ``vmv.v.v v31, v30`` issues in slot 1 beside the load, and the next
       ``vmv.v.v v31`` issues alone in slot 0 one cycle later
     - ``isa``: ``vl8re64.v`` paired with ``vmv.v.v v31, v30``, then
       ``vmv.v.v v31, v1`` alone in the next cycle. Expect two flits on
       ``tx_valid`` in consecutive cycles, in program order.
   * - 2
     - a squashed push does not restore its credit
     - counts restored
     - the forward branch is taken against its prediction, and the pair that
       issued in its resolve cycle, ``vmv.v.v v31, v30`` and the load, is
       killed
     - ``channels``: a forward ``beq`` taken on every one of eight
       iterations, followed in the next cycle by ``vmv.v.v v31, v30``, then
       six pushes in consecutive cycles. Expect no stall and no flit from
       the wrong path.
   * - 3
     - the receive count counts every flit in the input queue
     - no pop of a store-write entry
     - a channel flit goes to the receive FIFO, a store-write flit waits in
       the queue, and two reads of ``v30`` issue
     - ``channels``: one channel flit then one data flit to tile 2 while its
       bank is held by loads. Tile 2 reads ``v30`` twice. Expect the second
       read to wait for a second channel flit.
   * - 4
     - a channel flit moves only into an empty receive FIFO
     - store-write not blocked
     - one unread channel flit in the receive FIFO, a channel flit at the
       queue head and a store-write flit behind it
     - ``channels``: channel, channel, data flits to tile 2, which reads
       ``v30`` only after 20 cycles. Expect the data written within a few
       cycles of arrival.
   * - 5
     - four send credits
     - loop length
     - pushes in cycles 1, 4, 5 and 6 and a wrong-path push in cycle 8 leave
       the count at 0 while the switch takes every flit at once
     - ``channels``: tile 0 streams 1,000 flits to tile 3 with a
       mispredicted branch in the loop. Expect one flit a cycle.
   * - 6
     - the pair issued in the resolve cycle is not killed
     - squash
     - the forward branch is taken against its prediction, and
       ``vmv.v.v v31, v30`` issued in the next cycle is sent
     - as variant 2
   * - 7
     - a pop issued in the resolve cycle is not killed
     - squash
     - as variant 6, and the wrong-path read of ``v30`` takes a flit
     - ``channels``: a forward ``beq`` over a read of ``v30``, taken. Expect
       the flit read by the next correct-path read.
   * - 8
     - ``send_ready`` registered from the count before the issue
     - no push without a credit
     - pushes in consecutive cycles take the count to 0 while
       ``send_ready`` is still high
     - ``channels``: six pushes in six consecutive cycles into a stopped
       receiver, then a seventh. Expect the seventh to wait for a credit.
   * - 9
     - ``recv_ready`` ignores claims
     - no pop of an empty entry
     - one channel flit and two reads of ``v30`` in consecutive cycles
     - ``channels``: one channel flit, then reads of ``v30`` in two
       consecutive cycles. Expect the second to wait.
   * - 10
     - ``hold_issue`` stays high once raised
     - no deadlock
     - the store-write port waits four cycles, and the load is then held for
       good
     - ``stores``: loads every cycle to the bank of an arriving store-write
       stream. Expect each data flit written within six cycles of reaching
       the queue head, and the loads to go on after one held cycle.
