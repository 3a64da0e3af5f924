Tringa cluster interface
========================

The cluster is reached through four interfaces: its clocks and resets, an
AXI4-Lite slave on ``cfg_clk``, a mesh link on ``clk`` and the scan ports.
Inside it, each of the eight tiles is a copy of one hardened partition, joined
to the switch by a link of two flit channels and to the register block and the
BIST sequencer by control ports. The behaviour behind the ports is given in
*Tringa compute cluster specification*, and what the chip must provide around
the cluster is given in *Tringa cluster integration notes*.

In this document a cycle is a ``clk`` cycle unless it is called a ``cfg_clk``
cycle. Every reset is active low and synchronous, so a register takes its
reset value at the first rising edge at which its reset is low.


Cluster ports
-------------

The "In reset" column gives the value of an output, or the treatment of an
input, while the named reset is low. An output shows that value from the cycle
after the first cycle in which the reset is low, up to and including the first
cycle after the reset ends.

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 22 40

   * - Port
     - Dir
     - Width
     - Clock
     - In reset
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock
   * - ``cfg_clk``
     - in
     - 1
     -
     -
     - configuration clock, divided from ``clk`` by two, with rising edges
       aligned to ``clk`` at the ports
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     -
     - reset of the ``clk`` domain (see `Resets`_)
   * - ``cfg_rst_n``
     - in
     - 1
     - ``cfg_clk``
     -
     - reset of the ``cfg_clk`` domain (see `Resets`_)

AXI4-Lite ports
~~~~~~~~~~~~~~~

The slave has no ``AxPROT`` ports. Every port is synchronous to ``cfg_clk``.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 34 38

   * - Port
     - Dir
     - Width
     - In reset
     - Meaning
   * - ``axi_awaddr``
     - in
     - 20
     - ignored while ``cfg_rst_n`` is low
     - byte address of a write, bits [1:0] ignored
   * - ``axi_awvalid``
     - in
     - 1
     - ignored while ``cfg_rst_n`` is low
     - write address valid
   * - ``axi_awready``
     - out
     - 1
     - 0 while ``cfg_rst_n`` is low, and 0 while ``rst_n`` is low
     - write address accepted
   * - ``axi_wdata``
     - in
     - 32
     - ignored while ``cfg_rst_n`` is low
     - write data
   * - ``axi_wstrb``
     - in
     - 4
     - ignored while ``cfg_rst_n`` is low
     - byte strobes, of which only bit 0 has an effect
   * - ``axi_wvalid``
     - in
     - 1
     - ignored while ``cfg_rst_n`` is low
     - write data valid
   * - ``axi_wready``
     - out
     - 1
     - 0 while ``cfg_rst_n`` is low, and 0 while ``rst_n`` is low
     - write data accepted
   * - ``axi_bresp``
     - out
     - 2
     - 0 while ``cfg_rst_n`` is low
     - write response, OKAY (0) or SLVERR (2)
   * - ``axi_bvalid``
     - out
     - 1
     - 0 while ``cfg_rst_n`` is low
     - write response valid
   * - ``axi_bready``
     - in
     - 1
     - ignored while ``cfg_rst_n`` is low
     - write response accepted by the master
   * - ``axi_araddr``
     - in
     - 20
     - ignored while ``cfg_rst_n`` is low
     - byte address of a read, bits [1:0] ignored
   * - ``axi_arvalid``
     - in
     - 1
     - ignored while ``cfg_rst_n`` is low
     - read address valid
   * - ``axi_arready``
     - out
     - 1
     - 0 while ``cfg_rst_n`` is low, and 0 while ``rst_n`` is low
     - read address accepted
   * - ``axi_rdata``
     - out
     - 32
     - 0 while ``cfg_rst_n`` is low
     - read data
   * - ``axi_rresp``
     - out
     - 2
     - 0 while ``cfg_rst_n`` is low
     - read response, OKAY (0) or SLVERR (2)
   * - ``axi_rvalid``
     - out
     - 1
     - 0 while ``cfg_rst_n`` is low
     - read data valid
   * - ``axi_rready``
     - in
     - 1
     - ignored while ``cfg_rst_n`` is low
     - read data accepted by the master

The ready outputs are registers. They fall at the first ``cfg_clk`` edge at
which ``rst_n`` is low and rise again at the first ``cfg_clk`` edge at which it
is high. `Resets`_ describes an access at those edges.

Mesh ports
~~~~~~~~~~

Every mesh port is synchronous to ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 34 38

   * - Port
     - Dir
     - Width
     - In reset
     - Meaning
   * - ``mesh_in_flit``
     - in
     - 72
     - ignored while ``rst_n`` is low
     - flit from the neighbour, sampled in cycles in which
       ``mesh_in_valid`` is high
   * - ``mesh_in_valid``
     - in
     - 1
     - a flit that arrives while ``rst_n`` is low is dropped and counted in
       ``DROP_MESH_RESET``
     - one flit on ``mesh_in_flit`` in this cycle
   * - ``mesh_in_credit``
     - out
     - 1
     - 0 while ``rst_n`` is low
     - one credit returned to the neighbour in this cycle
   * - ``mesh_out_flit``
     - out
     - 72
     - not reset
     - flit to the neighbour, meaningful only while ``mesh_out_valid`` is
       high
   * - ``mesh_out_valid``
     - out
     - 1
     - 0 while ``rst_n`` is low
     - one flit on ``mesh_out_flit`` in this cycle
   * - ``mesh_out_credit``
     - in
     - 1
     - ignored while ``rst_n`` is low
     - one credit returned by the neighbour in this cycle

Test ports
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 16 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``scan_en``
     - in
     - 1
     - static
     - scan enable, 1 in mode ``shift`` and 0 in mode ``func``, and the
       test enable of every clock gate
   * - ``scan_in``
     - in
     - 18
     - shift clock
     - chain inputs, bits [2t+1:2t] to tile t and bits [17:16] to the
       cluster's own ``clk`` and ``cfg_clk`` chains
   * - ``scan_out``
     - out
     - 18
     - shift clock
     - chain outputs in the same order, tied low in the RTL until the chains
       are stitched after placement


Tile ports
----------

Every tile port except the scan ports is synchronous to ``clk``. Every output
except ``scan_out`` comes straight from a register, and the "In reset" column refers to the tile's
own ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 14 5 6 8 27 40

   * - Port
     - Dir
     - Width
     - Clock
     - In reset
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     -
     - tile reset, which the cluster drives from a register that combines
       its own ``rst_n`` with the tile's ``TILE_RESET`` bit
   * - ``tx_flit``
     - out
     - 72
     - ``clk``
     - not reset
     - flit to the switch, meaningful only while ``tx_valid`` is high
   * - ``tx_valid``
     - out
     - 1
     - ``clk``
     - 0
     - one flit on ``tx_flit`` in this cycle
   * - ``tx_credit``
     - in
     - 1
     - ``clk``
     - ignored
     - one credit returned by the switch input FIFO
   * - ``rx_flit``
     - in
     - 72
     - ``clk``
     - ignored
     - flit from the switch, sampled in cycles in which ``rx_valid`` is high
   * - ``rx_valid``
     - in
     - 1
     - ``clk``
     - ignored, so a flit that arrives is lost
     - one flit on ``rx_flit`` in this cycle
   * - ``rx_credit``
     - out
     - 1
     - ``clk``
     - 0
     - one credit returned to the switch, for one input entry freed
   * - ``ctl_run``
     - in
     - 1
     - ``clk``
     - ignored
     - run level, taken through a register, as in the specification section
       "Run, halt and reset"
   * - ``ctl_halted``
     - out
     - 1
     - ``clk``
     - 0
     - stopped by ``ECALL`` or ``EBREAK``, cleared from the second cycle
       after ``ctl_run`` falls
   * - ``ctl_illegal``
     - out
     - 1
     - ``clk``
     - 0
     - stopped before an illegal instruction, cleared as ``ctl_halted``
   * - ``ctl_mac``
     - out
     - 1
     - ``clk``
     - 0
     - high for one cycle when a ``vfwmaccbf16`` writes its last result
       (four MACs)
   * - ``ctl_mailbox``
     - out
     - 32
     - ``clk``
     - 0
     - the ``mailbox`` CSR
   * - ``ctl_sw_drop``
     - out
     - 1
     - ``clk``
     - 0
     - high for one cycle for each flit dropped at the tile, one cycle after
       the drop
   * - ``bist_start``
     - in
     - 1
     - ``clk``
     - ignored
     - high for one cycle to start the march test, and a start while the
       test runs restarts it
   * - ``bist_busy``
     - out
     - 1
     - ``clk``
     - 0
     - the march test runs and owns every bank, from the cycle after
       ``bist_start``
   * - ``bist_done``
     - out
     - 1
     - ``clk``
     - 0
     - the march test has finished, held until the next start
   * - ``bist_fail``
     - out
     - 8
     - ``clk``
     - 0
     - bit b set when bank b failed, cleared at a start and final while
       ``bist_done`` is high
   * - ``scan_en``
     - in
     - 1
     - static
     -
     - scan enable and clock-gate test enable
   * - ``scan_in``
     - in
     - 2
     - shift clock
     -
     - chain inputs
   * - ``scan_out``
     - out
     - 2
     - shift clock
     - 0
     - chain outputs, tied low in the RTL until the chains are stitched

The march test takes the banks from the tile's own memory accesses, so
``bist_start`` must come only after every access that the tile issued has
finished. The longest is an eight-word vector store issued in the last cycle
before the tile sees ``ctl_run`` low. If ``ctl_run`` is first low in cycle n,
raise ``bist_start`` in cycle n + 9 or later. Store-write flits that arrive
while ``bist_busy`` is high wait in the input queue and are written after the
test.


Links
-----

Flits
~~~~~

Every flit channel carries the 72-bit flit of the specification section "Flit
format". The port field has a different meaning at each port:

.. list-table::
   :header-rows: 1

   * - Port
     - Port field [71:68]
   * - ``tx_flit``
     - destination, taken from the ``chdest`` CSR
   * - ``rx_flit``
     - source port (0 to 7 for tiles, 8 for the mesh input)
   * - ``mesh_in_flit``
     - destination tile, or 8 to send the flit straight back out on the mesh
       output
   * - ``mesh_out_flit``
     - source tile, or 8 for a flit that came in on the mesh input

A flit with a port code from 9 to 15, on ``tx_flit`` or ``mesh_in_flit``, is
dropped at the switch input and counted in ``DROP_PORT``. A tile may address
itself, and the flit then comes back with its own number as source.

Credit protocol
~~~~~~~~~~~~~~~

Each channel is a valid bit, a flit and a credit bit in the other direction.
There is no ready signal.

* A flit is transferred in every cycle in which valid is high. The flit bus is
  sampled only in those cycles.
* One credit is returned in each cycle in which the credit signal is high.
  The receiver returns one credit for each entry that it frees, whether the
  flit in it was used or dropped.
* The sender keeps a count of its credits, which starts at the number in the
  table below. It may send one flit in a cycle in which its count is above
  zero, and each flit spends one credit.
* The receiver frees an entry before it returns the credit, so a sender may
  spend a credit in the cycle in which it arrives.
* A sender must never have more flits outstanding than the receiver has
  entries. A flit sent without a credit overflows the receiver, and the result
  is undefined.

.. list-table::
   :header-rows: 1

   * - Channel
     - Sender
     - Receiver
     - Sender credits after reset
   * - ``tx_flit``, ``tx_valid``, ``tx_credit``
     - tile send counter
     - switch input FIFO of the tile
     - 6
   * - ``rx_flit``, ``rx_valid``, ``rx_credit``
     - switch output counter toward the tile
     - tile input queue
     - 6
   * - ``mesh_in_flit``, ``mesh_in_valid``, ``mesh_in_credit``
     - neighbour
     - mesh port register and mesh input FIFO
     - 8 at most
   * - ``mesh_out_flit``, ``mesh_out_valid``, ``mesh_out_credit``
     - switch output counter toward the mesh
     - neighbour
     - 8, or the value loaded through ``MESH_CREDIT``

The mesh port register takes a flit in every cycle, so it needs no credit of
its own and the neighbour may have as many flits outstanding as the mesh input
FIFO has entries. A credit on ``mesh_out_credit`` that would raise the count
above 8 is ignored.

Latency
~~~~~~~

Without contention and with credits available, the channels have these
latencies from an event in cycle n:

.. list-table::
   :header-rows: 1

   * - Event in cycle n
     - Result
     - Cycle
   * - ``tx_valid`` of a tile
     - ``rx_valid`` of the destination tile
     - n + 2
   * - ``tx_valid`` of a tile
     - ``tx_credit`` for that flit
     - n + 2
   * - ``tx_valid`` of a tile, flit to port 8
     - ``mesh_out_valid``
     - n + 3
   * - ``mesh_in_valid``
     - ``rx_valid`` of the destination tile
     - n + 3
   * - ``mesh_in_valid``, flit to port 8
     - ``mesh_out_valid``
     - n + 4
   * - ``mesh_in_valid``
     - ``mesh_in_credit`` for that flit
     - n + 4
   * - ``rx_valid`` of a channel flit with the input queue empty and room in
       the receive FIFO
     - ``rx_credit`` for that flit
     - n + 1
   * - ``rx_valid`` of a store-write flit with the input queue empty, a
       valid pointer and its bank free
     - ``rx_credit`` for that flit
     - n + 2
   * - ``rx_credit`` with the switch's count toward the tile at zero
     - earliest ``rx_valid`` that spends it
     - n + 2
   * - ``rx_valid`` of a kind 3 flit, or of store-write data without a valid
       pointer, with the input queue empty
     - ``ctl_sw_drop``
     - n + 2
   * - ``mesh_out_credit`` with the count toward the mesh at zero
     - earliest ``mesh_out_valid`` that spends it
     - n + 4


AXI4-Lite slave
---------------

The slave takes one write and one read at a time, and a write and a read
proceed independently of each other.

A write is taken in two halves. ``axi_awready`` and ``axi_wready`` are high
while the slave has no write in progress and has not yet taken that half. The
slave takes the address and the data in either order or in the same cycle, and
each ready falls once its half is taken. When it holds both, the write is
issued. Both readies stay low until the write response has been accepted, and
rise in the ``cfg_clk`` cycle after the ``axi_bvalid`` and ``axi_bready``
handshake. A read works the same way with ``axi_arready``, ``axi_rvalid`` and
``axi_rready``.

The timing of an access follows from the handshake that completes it (the last
of the two for a write). If that handshake completes at the end of
``cfg_clk`` cycle k:

* The access acts on its register in the first ``clk`` cycle of ``cfg_clk``
  cycle k + 1. That cycle is called A below. A read takes its value in A, and a
  write changes its register at the end of A.
* ``axi_bvalid`` or ``axi_rvalid`` rises in ``cfg_clk`` cycle k + 2, with the
  response and read data, and stays high until the master accepts it.
* The ready for the next access of the same direction rises in the
  ``cfg_clk`` cycle after that acceptance.

With ``axi_bready`` and ``axi_rready`` held high, the slave therefore completes
one write and one read every three ``cfg_clk`` cycles. A read and a write whose
completing handshakes fall at the same ``cfg_clk`` edge act in the same cycle
A, and the read returns the value from before the write. A read that completes
at a later edge returns the written value, except for the registers whose
value reaches them through further stages (see `Registers`_).

Every writable field is in byte 0, so only ``axi_wstrb[0]`` has an effect. A
write with ``axi_wstrb[0]`` low changes nothing and is answered as any other
write to that address. Bits [1:0] of both addresses are ignored, so an
unaligned address reaches the word that contains it.

.. list-table::
   :header-rows: 1

   * - Access
     - Response
     - Effect
   * - read of a mapped register
     - OKAY
     - the register value (``BIST_CTRL`` reads 0)
   * - read of an unmapped address
     - SLVERR
     - read data 0
   * - write to ``TILE_RESET``, ``TILE_RUN``, ``MESH_CTRL`` or ``BIST_CTRL``
     - OKAY
     - byte 0 written when ``axi_wstrb[0]`` is high
   * - write to ``MESH_CREDIT`` while ``MESH_CTRL.HOLD`` is 1
     - OKAY
     - count loaded from bits [3:0] when ``axi_wstrb[0]`` is high, values
       above 8 taken as 8
   * - write to ``MESH_CREDIT`` while ``MESH_CTRL.HOLD`` is 0
     - SLVERR
     - none
   * - write to a read-only or unmapped address
     - SLVERR
     - none

``HOLD`` is taken as it stands in cycle A, so a ``MESH_CREDIT`` write issued
after the response of the write that set ``HOLD`` is accepted.


Registers
---------

Every register is 32 bits wide. The reset values are those after ``rst_n``,
except for ``DROP_MESH_RESET``, which counts through a core reset and is reset
by ``cfg_rst_n`` only. Bits not named in the table read as 0, and every
address not in the table is unmapped.

.. list-table::
   :header-rows: 1
   :widths: 13 18 7 11 51

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x00010008
     - [31:16] version 1, [7:0] number of tiles
   * - 0x004
     - ``TILE_RESET``
     - RW
     - 0x00
     - [7:0] bit t holds tile t in reset, and reads 1 for as long as the tile
       is held
   * - 0x008
     - ``TILE_RUN``
     - RW
     - 0x00
     - [7:0] run bit of each tile, which reads back as written
   * - 0x00C
     - ``TILE_STATUS``
     - RO
     - 0
     - [7:0] halted, [15:8] illegal, [23:16] held by ``TILE_RESET``,
       [31:24] under test
   * - 0x010
     - ``MESH_CTRL``
     - RW
     - 0
     - [0] ``HOLD``, which stops the switch from sending on the mesh output
   * - 0x014
     - ``MESH_CREDIT``
     - RW
     - 8
     - [3:0] credit count of the switch toward the mesh, which a read gives
       live
   * - 0x018
     - ``DROP_PORT``
     - RO
     - 0
     - flits dropped at switch inputs for port codes 9 to 15
   * - 0x01C
     - ``DROP_TILE``
     - RO
     - 0
     - flits dropped because their tile was in reset or under test
   * - 0x020
     - ``BIST_CTRL``
     - WO
     - 0
     - [0] write 1 to start the BIST sequencer
   * - 0x024
     - ``BIST_STATUS``
     - RO
     - 0
     - [0] busy, [1] done, [15:8] number of banks that passed
   * - 0x028
     - ``BIST_FAIL_LO``
     - RO
     - 0
     - bit 8t + b set when bank b of tile t failed, tiles 0 to 3
   * - 0x02C
     - ``BIST_FAIL_HI``
     - RO
     - 0
     - bit 8(t - 4) + b, tiles 4 to 7
   * - 0x030
     - ``DROP_MESH_RESET``
     - RO
     - 0
     - flits that arrived on the mesh input while ``rst_n`` was low
   * - 0x100 + 0x20t
     - ``CYCLES``
     - RO
     - 0
     - cycles in which tile t was out of reset, its ``ctl_run`` was high and
       it was neither halted nor stopped on an illegal instruction
   * - 0x104 + 0x20t
     - ``MACS``
     - RO
     - 0
     - MACs completed by tile t, four for each ``ctl_mac`` pulse
   * - 0x108 + 0x20t
     - ``FLITS_SENT``
     - RO
     - 0
     - cycles in which tile t's ``tx_valid`` was high
   * - 0x10C + 0x20t
     - ``FLITS_RECEIVED``
     - RO
     - 0
     - cycles in which tile t's ``rx_valid`` was high
   * - 0x110 + 0x20t
     - ``MAILBOX``
     - RO
     - 0
     - tile t's ``ctl_mailbox``
   * - 0x114 + 0x20t
     - ``SW_DROPS``
     - RO
     - 0
     - tile t's ``ctl_sw_drop`` pulses, that is store-write data flits
       without a pointer and kind 3 flits dropped at the tile

Every counter is 32 bits wide and wraps to 0. The six registers of a tile from
``CYCLES`` to ``SW_DROPS`` are cleared by the tile's reset. They read 0 from the
second cycle after the tile's ``rst_n`` falls, and count again from the cycle
after it rises. ``DROP_PORT`` and ``DROP_TILE`` are cleared only by ``rst_n``.

A ``TILE_RESET`` bit written with 1 holds its tile for at least the minimum
time given in the specification section "Clocks, modes and resets", even when
it is written with 0 sooner. A bit left at 1 holds the tile until it is written
with 0. Writing 1 again to a bit that is already set restarts the minimum time.
``BIST_STATUS`` busy is set from the start until the last tile's result is
recorded, and done is set from then until the next start. A start clears the
bank count and both ``BIST_FAIL`` registers.

Effect of a write
~~~~~~~~~~~~~~~~~

Most effects reach the tiles and the switch through further registers. With A
the cycle in which the write acts, the first cycle of each effect is:

.. list-table::
   :header-rows: 1

   * - Write
     - Effect
     - First cycle
   * - ``TILE_RESET``, ``TILE_RUN`` or ``MESH_CTRL``
     - a read gives the new value
     - A + 1
   * - ``TILE_RESET`` bit set
     - the tile's ``rst_n`` is low
     - A + 2
   * - ``TILE_RESET`` bit reads 0 again, from cycle x
     - the tile's ``rst_n`` is high
     - x + 1
   * - ``TILE_RUN``
     - the tile's ``ctl_run`` follows its bit
     - A + 2
   * - ``MESH_CTRL.HOLD`` set
     - ``mesh_out_valid`` stays low (a flit may still leave in A + 3)
     - A + 4
   * - ``MESH_CTRL.HOLD`` cleared
     - ``mesh_out_valid`` may be high
     - A + 4
   * - ``MESH_CREDIT``
     - the switch uses the loaded count
     - A + 3
   * - ``MESH_CREDIT``
     - a read gives the loaded count
     - A + 4
   * - ``BIST_CTRL``
     - ``BIST_STATUS`` busy reads 1
     - A + 2

Because ``axi_bvalid`` rises in A + 2, a read issued after the write response
acts no earlier than A + 4 and always sees the new value.

Sampling of a read
~~~~~~~~~~~~~~~~~~

A read takes all 32 bits of its register in one cycle, A. Status values come
from the tiles and the switch through registers, so a read reflects them as
follows:

.. list-table::
   :header-rows: 1

   * - Register
     - A read in cycle A reflects
   * - ``TILE_STATUS`` halted and illegal, ``MAILBOX``
     - the tile's ``ctl_halted``, ``ctl_illegal`` and ``ctl_mailbox`` in
       cycle A - 1
   * - ``MESH_CREDIT``
     - the switch's count in cycle A - 1
   * - ``CYCLES``, ``MACS``, ``FLITS_SENT``, ``FLITS_RECEIVED``,
       ``SW_DROPS``
     - every event at the tile ports up to cycle A - 2
   * - ``DROP_PORT``, ``DROP_TILE``
     - every drop in the switch up to cycle A - 3
   * - ``DROP_MESH_RESET``
     - every flit on ``mesh_in_valid`` up to cycle A - 3
   * - all others
     - their state in cycle A


Contention and ordering
-----------------------

The tables below give the outcome wherever two requests can meet on one
address or resource, or state that the order between them is free. Cycle
numbers c0, c1 and so on count from the issue of the first instruction, as in
the specification section "Tile pipeline".

Local store
~~~~~~~~~~~

Every scalar store (byte, halfword or word) reads its word in c2, merges in c3
and writes in c4. A second memory instruction after a scalar store issued in
c0 behaves as follows:

.. list-table::
   :header-rows: 1

   * - Second instruction
     - Ready in c1
     - Ready in c2
     - Ready in c3
   * - scalar load
     - issues in c1, and a load of the same word gets the merged word by
       forwarding
     - held, issues in c3
     - issues, reads the written word
   * - scalar store
     - held, issues in c3
     - held, issues in c3
     - issues, reads the written word
   * - vector load or store
     - held, issues in c3
     - held, issues in c3
     - issues

In every case the second instruction sees the bytes of the first store.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Fetch, LSU and store-write port on one bank in one cycle
     - The LSU is served, then the store-write port, then fetch, as the
       specification section "Local store" sets out. An issued load never
       waits.
   * - March test against any other requester
     - The march test owns every bank while ``bist_busy`` is high.
       Store-write and fetch requests wait and are served after it. The LSU
       has no access, because the test starts only after the tile's issued
       memory accesses have finished.
   * - Store-write port and a store to the same word
     - The store wins the bank in its own cycle and the store-write word is
       written later, so the store-write data is what remains. The
       store-write port never writes the bank between a scalar store's read
       in c2 and its write in c4. Store-write data written before c2 is
       merged into the scalar store's word, and data written after c4
       replaces the whole word.
   * - Store-write port and a load of the same word
     - The load returns the word as it stood at the end of the cycle before
       its MA cycle. The store-write port cannot write that bank in the MA
       cycle, because the LSU owns it.
   * - Store-write port and fetch of the same word
     - Fetch waits. A word already in the fetch buffer is not updated, so
       software must execute ``FENCE.I`` before it runs new code.
   * - Several sources store-writing to one tile
     - Each source tile and each tag of the mesh port has its own write
       pointer, so streams may interleave flit by flit. Flits from one source
       keep their order. The order between sources is free, because it is set
       by the switch arbitration. When two sources write the same word, the
       flit that reaches the head of the input queue last is written last.

Tile channels
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Two pops, or two pushes, in one issue pair
     - They never pair. The younger issues in a later cycle.
   * - Pushes from slot 0 and slot 1 in successive cycles
     - Both reach the send register in c1, so the flits leave on
       ``tx_flit`` in program order, one a cycle.
   * - A channel flit at the head of the input queue with store-write flits
       behind it
     - The store-write flits wait until the channel flit has moved into the
       receive FIFO, which needs a free entry there. A channel flit that the
       program never pops blocks them.
   * - Store-write flits ahead of a channel flit
     - The channel flit reaches the receive FIFO only after every earlier
       flit has left the queue, so a pop never returns it before the
       earlier data is written.

Switch and mesh
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Several inputs whose head flits name one output
     - Round-robin. After ``rst_n`` the requesting input with the lowest
       number wins first, the mesh input being number 8. After each grant the
       search starts at the input above the winner and wraps around. The
       pointer moves only on a grant, when a flit is sent or dropped, and
       not while the output waits for a credit or for ``HOLD``. A tile
       reset does not move it.
   * - A head flit that waits for its output, with flits behind it
     - The flits behind it wait as well, even those for other outputs.
   * - ``MESH_CTRL.HOLD`` set while traffic flows
     - Flits for the mesh wait at the head of their input FIFOs. A flit
       already granted still leaves, with the timing of `Effect of a
       write`_.
   * - ``MESH_CREDIT`` write against traffic
     - While ``HOLD`` is 0 the write is refused with SLVERR. While ``HOLD``
       is 1 the loaded value replaces the count, and a credit that returns
       in the cycle of the load is lost. Credits that return after the load
       are added to it, up to 8. Load the count only when no flit sent on
       the mesh output is waiting for its credit, for example after
       ``rst_n`` before any flit is sent to port 8.

Tile reset and BIST
~~~~~~~~~~~~~~~~~~~

In this table, cycle r is the first cycle in which a tile's ``rst_n`` is low,
and cycle e is the first cycle in which it is high again.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - A flit for a tile in cycle r
     - From cycle r on, flits that win the tile's output are dropped and
       counted in ``DROP_TILE``, and their senders get their credits back. A
       flit on ``rx_valid`` in cycle r won the output in the cycle before.
       The tile does not take it, and it is counted neither in
       ``FLITS_RECEIVED`` nor in ``DROP_TILE``. The switch's count toward
       the tile is full again from cycle r + 1.
   * - Flits sent by a tile whose reset starts
     - Flits of the tile that win an output in cycle r or earlier are
       delivered. The rest of its switch input FIFO, and a flit on
       ``tx_valid`` in cycle r, are discarded without being counted.
   * - A flit for a tile in cycle e
     - Flits that win the output in cycle e - 1 are still dropped. From
       cycle e the switch sends to the tile, so ``rx_valid`` is low in
       cycle e and may be high from cycle e + 1. Both credit counters of the
       link are full in cycle e.
   * - Flits to a tile under test
     - They are dropped and counted in ``DROP_TILE`` as they win their
       output, and their senders get their credits back. The tile still
       sends the flits it had already pushed. Channel flits that reached
       the tile before it was marked stay in its receive FIFO through the
       test. Reset the tile after its test to discard them.
   * - BIST start while a tile runs
     - The sequencer holds the tile's ``ctl_run`` low when it reaches that
       tile, and starts the march only after the tile's issued memory
       accesses have finished. Tiles not yet reached keep running. The test
       destroys the tile's program, and the tile's run input follows its
       ``TILE_RUN`` bit again after its test, so a tile whose bit is still
       set restarts at address 0 on a zeroed store and stops at once with
       illegal set. Clear the run bits before you start BIST.
   * - ``BIST_CTRL`` written with 1 while BIST runs
     - The write is ignored and answered with OKAY.
   * - ``TILE_RESET`` of a tile before or during its test
     - The sequencer waits until the tile's reset has ended before it
       starts the march. A reset during the march loses that tile's result,
       and the tile is tested again after the reset. A tile held in reset
       indefinitely therefore stalls BIST.

Register block
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - A read and a write to the same register at once
     - Both act in the same cycle A, and the read returns the value from
       before the write.
   * - A counter read while it counts
     - All 32 bits come from one cycle, so the value is one consistent
       sample. Events inside the sampling delay of `Sampling of a read`_
       appear in a later read.
   * - A write to ``TILE_RUN`` in the cycle a tile halts
     - The halt and the write are independent. A tile that halts stays
       halted while its run bit stays 1, and writing 1 over a 1 does not
       restart it. A write that clears the bit makes ``ctl_halted`` low from
       cycle A + 4, and the tile starts again at address 0 when the bit is
       next set.
   * - A write to ``TILE_RESET`` in the cycle a tile halts
     - The reset wins. The tile's halted and illegal flags, its counters and
       its ``MAILBOX`` are cleared. If its run bit is set, the
       tile starts again at address 0 when the reset ends.
   * - An AXI access against ``rst_n`` or ``cfg_rst_n``
     - See `Resets`_.


Resets
------

A reset of one clock domain resets only that domain. Storage without a reset
keeps its contents through any reset. That is the local store, the integer and
vector register files, and the data of the flit registers and buffers. Note
that a tile reset therefore keeps the tile's code and data, and a tile whose
``TILE_RUN`` bit is set runs its program again from address 0 when the reset
ends.

No port accepts a transfer while the logic behind it is in reset. The switch
drops flits for a tile in reset instead of sending them, the mesh input drops
flits while ``rst_n`` is low, and a credit that arrives at a sender in reset is
ignored. The AXI slave completes no handshake after the first ``cfg_clk``
edge at which ``rst_n`` is low, up to and including the first ``cfg_clk`` edge
at which it is high again.

``rst_n`` alone
~~~~~~~~~~~~~~~

``rst_n`` resets the tiles, the switch, the mesh port registers, the control
registers, every counter except ``DROP_MESH_RESET`` and the BIST sequencer.
The AXI state in the ``cfg_clk`` domain keeps running.

While ``rst_n`` is low:

* ``mesh_in_credit`` and ``mesh_out_valid`` are low. A flit on
  ``mesh_in_valid`` is dropped and counted in ``DROP_MESH_RESET``, and
  ``mesh_out_credit`` is ignored.
* Each tile's ``rst_n`` is low from the cycle after the cluster's ``rst_n``
  falls, because it passes through a register, and the tile outputs take
  their reset values a cycle later still.
* ``axi_awready``, ``axi_wready`` and ``axi_arready`` fall at the first
  ``cfg_clk`` edge at which ``rst_n`` is low. A handshake at that edge or
  earlier is answered as usual. If its access acts while ``rst_n`` is low, a
  write changes nothing, a read that acts in the first cycle in which
  ``rst_n`` is low returns the value before the reset, and a later one returns
  the reset value. A
  write address taken before the reset waits for its data until the reset
  ends.

In the first cycle after ``rst_n`` rises, a flit on ``mesh_in_valid`` is taken
and ``mesh_out_credit`` is sampled again. The tiles are still in reset in
that cycle and leave it one cycle later, with the switch's tile links. The AXI
readies rise at the first ``cfg_clk`` edge at which ``rst_n`` is high, which
can be one ``clk`` cycle late because ``rst_n`` may rise in the middle of a
``cfg_clk`` cycle. The first access then completes at the following edge and
always acts on registers that are out of reset.

The two ends of a mesh link must share ``rst_n``, as *Tringa cluster
integration notes* requires, because a cluster in reset returns no credits.

``cfg_rst_n`` alone
~~~~~~~~~~~~~~~~~~~

``cfg_rst_n`` resets the AXI state and ``DROP_MESH_RESET``. The tiles, the
switch, the control registers and the other counters keep running.

While ``cfg_rst_n`` is low, every AXI output is low and every AXI input is
ignored. An access in progress is ended without a response. A write takes
effect if both of its handshakes completed at ``cfg_clk`` edges at which
``cfg_rst_n`` was high, and has no effect otherwise. Reads have no side
effects.

In the first ``cfg_clk`` cycle after ``cfg_rst_n`` rises, the readies are
still low. They rise at the end of that cycle, provided ``rst_n`` is high, so
the first handshake completes at the end of the second ``cfg_clk`` cycle.
``DROP_MESH_RESET`` counts from the first cycle after the reset.

A tile's reset bit
~~~~~~~~~~~~~~~~~~

A ``TILE_RESET`` bit resets its tile and the tile's switch input FIFO, and
sets both credit counters of the tile's link to full. It clears the tile's
counters and ``MAILBOX`` as `Registers`_ describes. The rest of the cluster, the tile's
``TILE_RUN`` bit and its local store are unaffected.

While the tile is held, its outputs have the values in `Tile ports`_, the
switch drops flits for it and returns their senders' credits, and its switch
input FIFO stays empty and returns no credits. The cycles in which the reset
starts and ends are covered in `Tile reset and BIST`_.

In the first cycle after the reset, the tile's send counter and the switch's
counter toward the tile are full, and no flit arrives on ``rx_valid``. A tile
whose ``ctl_run`` is high fetches from address 0 from the next cycle.
