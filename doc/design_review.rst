Design review
=============

The plan was reviewed against the requirements before design work started, by
working concrete cases through it. A second pass added cases 14 to 18, and
cases 19 to 21 came up while the specification was written. Each row gives the
failing case as it stood in the plan, its severity, what the design does now,
and the testbench run, model or flow run that covers it. Run names are the
``+test=`` plusargs of the cluster testbench (see *Tringa verification plan*),
and the models are described in *Tringa protocol models*.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - Four credits on a tile link give 0.8 flit a cycle, because the credit
       loop from issue to reuse is five cycles (six with a link register).
     - high
     - Six credits and six-entry FIFOs on tile links, eight on the mesh
       input; credit returned through a register; loops written out in the
       specification (Credit loops).
     - ``channels`` (tile 0 to tile 3 at one flit a cycle, and through the
       mesh loopback); link model with the loop length as a parameter
   * - 2
     - Slot 0 cannot feed one ``vfwmaccbf16`` every two cycles with one load,
       one increment and one send per operation, so sends fall to half a flit
       a cycle.
     - high
     - Whole-register loads of up to eight words, ``vmv.v.v`` in either slot,
       MAC operands popped from ``v30``; kernel given cycle by cycle.
     - issue-stage schedule of the reference model; ``workload``
   * - 3
     - A read of ``v30`` takes a store-write flit that sits ahead of a channel
       flit while loads hold the store-write port's bank.
     - high
     - Channel flits reach the receive FIFO only from the head of the input
       queue, so the receive count never includes a flit behind store-write
       data.
     - ``channels``; issue-stage model with a store-write flit at the head
   * - 4
     - A store between the read and the write of a partial store reads the
       old word and writes back stale bytes.
     - high
     - Issue holds every store for two cycles after a partial store and keeps
       its write cycle free; loads get the merged word by forwarding.
     - ``stores`` (pairs at one, two and three cycles apart), against the
       reference model
   * - 5
     - A push or pop on a wrong path spends a credit or loses a flit, and
       sends deadlock after a few taken iterations.
     - high
     - Counts change at issue, the push or pop takes effect one cycle later,
       and a squash restores the count.
     - ``channels`` (taken iterations then a send, branch over a ``v30``
       read); issue-stage model
   * - 6
     - A reset at one end of a credit link loses credits, or lets the far end
       overflow the near end.
     - high
     - Mesh ends share ``rst_n``; mesh credit and valid outputs are low in
       reset; a tile reset lasts at least eight cycles and leaves both
       counters of its link full.
     - ``rst``, ``tile_reset``; link model with a tile reset in mid-traffic
   * - 7
     - A credit setup written while traffic flows overwrites a live count, and
       the receiver's FIFO overflows.
     - high
     - ``MESH_CREDIT`` is written only while ``MESH_CTRL.HOLD`` is set, is
       answered with SLVERR otherwise, and is clamped to eight.
     - ``mesh``
   * - 8
     - With the port field rewritten to the source, remote senders that share
       a destination share one write pointer.
     - high
     - The mesh port joins tile k to the neighbour's tile k, and the tag
       selects one of four mesh write pointers.
     - ``mesh`` (loopback with two interleaved tagged streams); link model
   * - 9
     - A receiver reset in mid-stream sends the rest of the stream to the
       pointer's reset address, over the program.
     - medium
     - A pointer is valid only after an address flit; data without a valid
       pointer is dropped and counted.
     - ``tile_reset``
   * - 10
     - A clock trunk along the spine leaves about 70 ps of hold deficit on
       tile inputs and no setup margin on the far allocation path.
     - medium
     - Switch in the middle of the spine; ``clk`` balanced from there to the
       tiles and the switch; tile insertion budget about 200 ps within 20 ps.
     - flat timing of both levels (not run yet)
   * - 11
     - The first tile outline gives 67 to 77% utilization, and a cluster
       width off the bump pitch moves every copy's bumps.
     - medium
     - Tile sized from the first synthesis after the scan swap; cluster
       width and height multiples of 50 um.
     - floorplan check in CI; placed tile utilization
   * - 12
     - A 1.4% share of IR drop for the cluster grid is less than its own
       drop at about 2 W/mm2.
     - medium
     - Shares of 0.6% in the tile and 1.8% in the cluster at the measured
       power (3% at 1.25 times); dense M8 and M9 meshes fed over each bump.
     - ``signoff`` drop at both levels (not run yet)
   * - 13
     - The kernel issues about fifteen instructions every eight cycles, more
       than fetch can supply as the lowest-priority requester.
     - high
     - A sixteen-word fetch buffer serves a backward branch inside it as a
       loop, predicted at decode, with no fetch and no bubble.
     - issue-stage schedule; ``workload``
   * - 14
     - A slot 1 result written to ``v31`` six cycles after issue and a later
       slot 0 ``vmv.v.v`` to ``v31`` leave out of order, or collide in the
       send register.
     - high
     - Only ``vmv.v.v`` may write ``v31``, and it reaches the send register
       one cycle after issue from either slot; any other write of ``v31`` is
       illegal.
     - ``channels`` (pushes from both slots in program order); issue-stage
       model
   * - 15
     - With one in-order receive queue, the order channel, store-write,
       channel limits the kernel to two flits every three cycles.
     - high
     - Channel flits leave the queue head for a two-entry receive FIFO, so
       store-write flits behind them proceed.
     - ``channels`` (mixed order at full rate); link model
   * - 16
     - New code that arrives after the fetch buffer has filled with the old
       code at the same addresses is not run.
     - high
     - ``FENCE.I`` discards the fetch buffer and younger instructions, and
       setting run starts with an empty buffer.
     - ``isa`` (``FENCE.I`` after new code, run set again)
   * - 17
     - Flits sent to a tile under BIST are lost without credits returned, so
       its link is dead after the test.
     - high
     - The switch drops and counts flits for a tile under test and returns
       the senders' credits; the march starts after the link has drained.
     - ``bist``; link model
   * - 18
     - A flit with port code 9 to 15, or kind 3, is never removed and blocks
       its queue.
     - high
     - Such flits are dropped and counted, at the switch input for a bad
       port and at the tile queue for kind 3, and their credits are returned.
     - ``mesh``; link model
   * - 19
     - The planned kernel sends four channel and four store-write flits each
       eight cycles, but one ``chdest`` header is active at a time, so each
       change of kind costs a CSR write in slot 0.
     - medium
     - The kernel forwards half of its received flits and sends all flits as
       channel data; the store-write port is loaded in a separate test.
     - ``workload``; ``channels``
   * - 20
     - An eight-word load whose words are read in the same eight-cycle
       iteration stalls for the later words.
     - medium
     - The kernel double-buffers over sixteen cycles and reads the words in
       the order in which they become ready.
     - issue-stage schedule; ``workload``
   * - 21
     - A push paired with a younger write of ``chdest`` leaves with the old
       header.
     - low
     - CSR instructions never pair, and a push after a write of ``chdest``
       uses the new header.
     - ``isa``
