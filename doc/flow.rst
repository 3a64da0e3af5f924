Physical flow
=============

The tile and the cluster are built by the same flow. OpenROAD-flow-scripts (ORFS) synthesizes each
level, and the project's own Tcl stages then take the netlist through floorplan, scan and placement
in OpenROAD. Every stage writes a database under ``build/<level>/``, so you can open any of them and
start the next stage from it.

Running the flow
----------------

The targets are in ``flow/flow.mk``, which the top ``Makefile`` includes. Run them from the
repository root.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make tile-synth``
     - ``build/tile/1_synth.v`` and the cell counts per unit in ``build/tile/1_synth_stat.txt``
   * - ``make tile-floorplan``
     - ``build/tile/2_floorplan.odb``: outline, banks, taps, scan flops, pins and power grid
   * - ``make tile-gpl``
     - ``build/tile/3_2_scan_stitch.odb``: global placement with the chains stitched (run by CI)
   * - ``make tile-place``
     - ``build/tile/3_place.odb``: repaired and legalized placement
   * - ``make cluster-synth``
     - ``build/cluster/1_synth.v``, with ``tile`` as a black box
   * - ``make cluster-place``
     - the cluster through detailed placement, on the tile's abstract

Each stage runs with four threads (``NUM_CORES=4``). A stage reruns only when the content of one of
its inputs changes: the previous database, its script, ``flow/scripts/load.tcl``, the SDC files or
the level's settings. Touching a file without changing it reruns nothing. Synthesis reruns on a
change of the RTL, of ``flow/<level>/config.mk`` or of the functional SDC, and never on a change of
the placement settings in ``flow/<level>/place.mk``.

The stages of one level are:

.. list-table::
   :header-rows: 1

   * - Database
     - Script
     - What it does
   * - ``1_synth.v``
     - ORFS
     - Yosys with the slang front end, hierarchy kept to count cells per unit
   * - ``2_1_floorplan.odb``
     - ``floorplan.tcl``
     - outline, tracks, banks found by master and placed, rows cut at the halos, taps
   * - ``2_2_scan_swap.odb``
     - ``scan_swap.tcl``
     - every ``DFFHQN`` rebuilt as the ``SDFH`` of the same drive and threshold, ``SE`` on ``scan_en``
   * - ``2_3_pins.odb``
     - ``pins.tcl``
     - pins by interface group on the spine edge
   * - ``2_4_power_grid.odb``
     - ``power_grid.tcl``
     - rails, straps and bank connections, checked for open shapes
   * - ``3_1_global_place.odb``
     - ``global_place.tcl``
     - timing-driven global placement
   * - ``3_2_scan_stitch.odb``
     - ``scan_stitch.tcl``
     - chains stitched by location, ``scan_out`` driven through a buffer at its pin
   * - ``3_3_repair.odb``
     - ``repair.tcl``
     - port buffers, slew, capacitance and fanout repair, setup repair
   * - ``3_4_detail_place.odb``
     - ``detail_place.tcl``
     - legalization, placement check and the placed timing report

Every stage loads both corners: slow (SS, 0.63 V, 100 C) and fast (FF), each with the bank's
Liberty. The flow reads the functional SDC and then releases the case analysis on ``scan_en``, so
that shift paths are timed, and get hold repair, together with the functional ones. Sign-off holds
``scan_en`` at 0 in ``func`` and at 1 in ``shift``.

Synthesis settings
------------------

The platform lets Yosys map every flop to ``DFFHQx4``, which has no scan twin. The flow therefore
adds ``DFFHQx4_ASAP7_75t_*`` to ``DONT_USE_CELLS`` on the ORFS command line, where the platform
cannot overwrite it, and Yosys maps the flops to ``DFFHQNx1`` to ``DFFHQNx3``. The scan swap then
replaces each with ``SDFHx1`` to ``SDFHx3``. ``SDFH`` has only ``QN``, so every chain inverts from
flop to flop. The adder map file is empty and ``SYNTH_ARGS`` is ``-noabc``, because the stock adders
and ABC's own pass leave the multipliers short at this clock. ``ASAP7_USE_VT`` is LVT, RVT and SLVT,
and the first of them gives the flops and clock buffers.

Checking the floorplan
----------------------

``tools/check_floorplan.tcl`` holds a placed database and the level's settings to the floorplan and
scan targets. Run it on the database from ``tile-gpl`` or ``tile-place``::

   CHECK_LEVEL=tile FLOW_VARS=build/tile/vars.tcl CHECK_DB=build/tile/3_place.odb \
     openroad -exit -no_init tools/check_floorplan.tcl

It prints one line for each check and ``N passed, N failed``, and exits with 1 on any failure.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - ``routing_layers``
     - the flow's top routing layer is the specification's (M6 for the tile)
   * - ``pin_layers``
     - no signal pin above the top routing layer, no supply pin above the top supply layer
   * - ``macro_orientation``
     - four banks flush west in MY, four flush east in R0, none in the spine band
   * - ``keepouts``
     - no standard cell in a bank's pin-side halo or under a bank column
   * - ``utilization``
     - cells over the free rows at most 56%, and no less than 56% / 1.3 before the tree and hold
       buffers
   * - ``pin_sides``
     - every signal pin on the south edge
   * - ``scan_enable``
     - every scan flop and clock gate reached by ``scan_en``
   * - ``chains``
     - the level's number of chains, each from ``scan_in[k]`` to ``scan_out[k]`` through
       ``SI`` and ``QN``, with every scan flop in exactly one

Port budgets
------------

Every tile link is registered at both ends: the tile's send register drives the switch's input
FIFO, and the switch's output register drives the tile's input queue. Each gets one full cycle of
1,066.67 ps, which the tile and the cluster share.

.. list-table::
   :header-rows: 1

   * - Part of the link
     - Budget
   * - inside the tile: clock to output, port buffer, uncertainty (32 ps) and derate
     - 320 ps (30%)
   * - outside the tile: wire across the spine (up to about 200 um) and the switch's register end
     - 747 ps (70%)

The tile's SDC therefore sets 747 ps of input and output delay on the link ports. The control and
BIST ports get the same 747 ps, because the register block at the spine's west end is no further
from the farthest tile than the switch is. ``rst_n`` fans out to every register of the tile, so its
period is split in half (533 ps). Minimum delays are 0 ps from the mean clock arrival. The cluster's
own ports take the specification's budgets: 427 ps on the mesh ports against ``clk`` and 1,067 ps
on the AXI ports against ``cfg_clk``.

Paths between ``clk`` and ``cfg_clk`` carry 52 ps of setup and 28 ps of hold uncertainty, which is
the usual 32 ps and 8 ps plus the chip's 20 ps of skew between the two clock ports. Both periods are
rounded down by 10 fs (1,066.66 ps and 2,133.32 ps) so that ``cfg_clk`` is exactly two ``clk``
periods.

Tile floorplan
--------------

The tile is a rectangle of 113.400 x 185.220 um. The eight banks of 16.72 x 42.0 um stand in two
columns of four, flush with the east and west edges and with the north edge of the core. The east
column is in R0 and the west column in MY, so that every bank's pins face the central logic column.
The band of 16.9 um between the banks and the south edge is free of banks and holds the channel
unit. The south edge is the spine edge in every copy, because the cluster places its north row MX.

The outline comes from the first synthesis after the scan swap.

.. list-table::
   :header-rows: 1

   * - Item
     - Area
   * - standard cells from synthesis
     - 6,296 um2
   * - scan swap, 6,737 flops at 0.073 um2 each
     - 491 um2
   * - tree, repair and hold buffers, 20%
     - 1,357 um2
   * - planned cell area
     - 8,144 um2
   * - free area needed at 56%
     - 14,543 um2
   * - banks, 8 x 702 um2
     - 5,618 um2
   * - pin-side halos (2.0 um) and the halos above the band (1.08 um)
     - about 710 um2
   * - core
     - about 20,900 um2

The height is held at 185.22 um (686 rows), which leaves a band of about 17 um under the bank
stack and lets two tile rows and a 30 um spine fit a 400 um cluster. The width then follows from the
area: 20,900 um2 / 184.68 um of core height gives 113.4 um (2,100 sites), and four tiles with three
12 um channels take 490 um of a 500 um cluster. The core is inset by one row at the south and north
edges, so that the outer rails are whole.

Each bank's halo is 2.0 um wide on its pin edge, where the read muxes and about five hold buffers
for each bank input sit, and 1.08 um (four rows) deep toward the band. The floorplan cuts the rows
there, so the halos are not part of the free area.

Pins
~~~~

All signal pins are on M5 on the south edge. From west to east they are grouped by where their
other end lies in the cluster:

.. list-table::
   :header-rows: 1

   * - Span of the width
     - Ports
     - Reason
   * - 0 to 27%
     - ``rst_n``, ``ctl_*``, ``bist_*``
     - the register block and BIST sequencer are at the spine's west end
   * - 28 to 49%
     - ``tx_*``, in bit order
     - the switch is in the middle of the spine
   * - 50%
     - ``clk``
     - the tile's tree starts at its centre line
   * - 51 to 72%
     - ``rx_*``, in bit order
     - as ``tx_*``
   * - 73 to 100%
     - ``scan_*``
     - both chains start and end near them

Power grid
~~~~~~~~~~

Rails of 0.018 um run on M1 and M2 along every row. VDD and VSS straps run on M5 (0.12 um wide,
5.4 um pitch) and on M6 (0.288 um wide, 5.4 um pitch), and the M6 straps are the tile's supply pins,
where the cluster's M7 straps land. The M5 straps cross the banks and connect to the banks' M4
supply pins. The tile routes signals on M2 to M6.

Scan
~~~~

The tile has two chains. After global placement the scan flops are split west to east into two
halves of equal length. Each chain runs north through the west half of its strip and back south
through the east half, in 10 um bands of alternating direction, so both ends are near the scan pins.
Each ``SI`` is connected to the previous flop's ``QN`` net, and the last ``QN`` drives ``scan_out``
through a ``BUFx4``. The RTL's tie cell on ``scan_out`` is removed.

Cluster floorplan
-----------------

The cluster is 500 x 400 um, both multiples of the 50 um bump pitch. Tiles 0 to 3 form the south
row and tiles 4 to 7 the north row, west to east, with the north row placed MX so that every tile's
south edge faces the spine. Two rows of 185.22 um leave a spine of 29.56 um. The tiles take 453.6 um
of the width with three 12 um channels (489.6 um), and the rest is split between the east and west
edges. The cluster routes signals up to M7, and M8 and M9 carry only power.

What is not done yet
--------------------

The cluster stages after synthesis need the tile's abstract (LEF and one Liberty view for each
corner), which is written from the placed tile. Clock tree, routing and the cluster's grid and bump
map are not part of this flow yet.
