Tringa cluster integration notes
================================

The cluster is a hard macro that the chip places 64 times. This page lists
what the chip must provide around it. Port and register tables are in
*Tringa cluster interface*, and the behaviour behind them is in *Tringa
compute cluster specification*.

Clocks
------

``clk`` (937.5 MHz) and ``cfg_clk`` (468.75 MHz) come from the chip's clock
generator, which divides ``cfg_clk`` from ``clk``. Their rising edges must be
aligned at the cluster's ports within 20 ps. The cluster's constraints add
these 20 ps to the uncertainty of every path between the two clocks, so a
larger skew at the ports is not covered by the cluster's sign-off. Both clock
pins are on the west edge.

In scan shift mode the chip drives the 100 MHz shift clock on both ports and
holds ``scan_en`` at 1.

In functional mode the chip must hold ``scan_en`` at 0. The cluster's
functional constraints then time no setup check from the ``scan_in`` ports,
because with ``scan_en`` at 0 no value on them reaches a register (the
structural check ``make check-scan-isolation`` proves this on the final
netlists). Their hold checks stay, against 0 ps of input delay, so the chip may
leave ``scan_in`` static or drive it from any register on ``clk`` (or
``cfg_clk`` for ``scan_in[17]``). The shift mode times every scan port in full.

Resets
------

``rst_n`` is synchronous to ``clk`` and ``cfg_rst_n`` to ``cfg_clk``. Both are
active low and must be driven from registers in their own clock domain, with
the input delay that the cluster's constraints state.

The two ends of a mesh link must share one reset. Drive the ``rst_n`` of two
clusters whose mesh ports are joined from the same reset register, or hold
both clusters in reset together. A cluster in reset drops the flits that
arrive on its mesh input and returns no credits, so a neighbour that leaves
reset alone would lose its credits toward it.

Mesh link
---------

Join ``mesh_out_flit``, ``mesh_out_valid`` and ``mesh_out_credit`` of one
cluster to ``mesh_in_flit``, ``mesh_in_valid`` and ``mesh_in_credit`` of its
neighbour. The link is registered at both ports. Each cluster's mesh output
starts with eight credits, the depth of the neighbour's mesh input FIFO. If the
far end has another depth, set ``MESH_CTRL.HOLD``, write ``MESH_CREDIT`` and
clear ``HOLD``.

A flit that leaves tile k for the mesh port arrives at the neighbour's tile k,
and the receiving tile sees port 8 as its source. To send a store-write stream
across the mesh, give each stream its own tag, so that up to four remote
streams can interleave at one tile. Budgets of 427 ps at the mesh ports allow
the wire between the two clusters and the neighbour's port registers.

Power
-----

The cluster's grid is fed from the package bumps over the whole outline: a
50 um pitch with VDD and VSS in a checkerboard. The cluster's width and height
are multiples of 50 um, so every copy of the cluster sees the same bump
positions. M8 and M9 carry only power, and the chip must not route signals on
them over the cluster. The bump map is written by the flow with the layout and
gives the feed points of the IR-drop analysis.

The IR-drop limit of 3% per rail at 1.25 times peak power is shared as 0.6%
inside each tile and 1.8% in the cluster grid at the measured peak power.

Views
-----

``make handoff`` collects the hand-off under ``build/handoff``, each file named
for its level:

.. list-table::
   :header-rows: 1

   * - File
     - View
   * - ``cluster.gds``
     - the cluster's layout, with the tiles' layout in it
   * - ``tile.gds``
     - the tile's layout
   * - ``cluster.lef``
     - the cluster's abstract
   * - ``cluster_slow.lib``, ``cluster_fast.lib``
     - the cluster's timing models at the slow and fast corners, each
       written in a session with that corner alone
   * - ``cluster.v``, ``cluster.spef``
     - the cluster's netlist and extracted parasitics
   * - ``cluster_func.sdc``, ``cluster_shift.sdc``
     - constraints of the functional and scan shift modes, each stand-alone:
       the port file is inlined and the port budgets' reference pins, which
       the project's constraints measure in the timer, are written as values
   * - ``bump_map.csv``
     - the bump and grid description: the VDD and VSS bumps on their 50 um
       pitch, the feed points of the IR-drop analysis
   * - ``ir_report.txt``
     - the IR-drop report at 1.25 times peak power, the tile's and the
       cluster grid's drop summed on each rail

``make handoff`` ends by reading each mode's SDC in a fresh ``sta`` session
with the handed-off netlist and SPEF, the kit's SS Liberty and the tile's slow
view, and fails if reading prints any warning or error (``make check-handoff``,
*Project checks*, section "Hand-off constraints").

The timing models and the tile's figures rest on a typical-only view of the
SRAM banks, taken to the slow and fast corners by derived factors (*Tringa
physical flow*, section "SRAM corner factors"), so their timing is an estimate.
