Cluster route 2: the clock trunk
================================

Run ``make cluster-cts`` and then ``make cluster-grt`` (six threads) on the scripts of commit
9928bce, with the tile's views written from its final database of run *tile route 2*. The cluster
was placed again, because the views had changed and the mesh port's region was resized.

Clock tree
----------

Run *cluster route 1* had left the tree to the builder, which clocked the eight tile pins over
134 ps. The stage now builds its own trunk (``flow/scripts/cluster_trunk.tcl``): a BUFx16f at the
west pin, the spine's centre line to the middle, and an H-tree to one buffer between each column's
two tile pins. The spine's registers hang on one tap for each placement region, fed from the
middle, with the builder's tree below each tap and each clock gate. Each tap is delayed to the
tiles' register arrival, which is the mean tile pin arrival (274.4 ps) plus the view's clock-tree
path (262.5 ps), so 536.9 ps. ``cfg_clk`` gets a chain of 32 BUFx4f ahead of its tap to the same
arrival.

The first attempt, on the earlier placement, stopped in legalization after hold repair:

.. code-block:: text

   [INFO RSZ-0032] Inserted 3675 hold buffers.
   [ERROR DPL-0016] cannot place instance u_mesh_port/switch_in_flit\[39\]$_DFF_P_.

The mesh port's region had been sized for 45% utilization by its synthesized cells, and the hold
buffers on its inputs, which join the region they sit in, filled it. Its region is now sized at
25% (19 um tall, ``MESH_PORT_UTILIZATION``). The same attempt showed the switch's ungated
registers 40 ps ahead of its gated ones and the tile pins spread over 29 ps, because the taps
loaded the trunk's west branch. The taps now have a feed buffer of their own, and each region's
ungated register trees are delayed to its gated registers.

.. code-block:: text

   group                  sinks    min_ps   mean_ps    max_ps
   cfg_clk_ungated_registers      95     558.7     562.1     563.5
   ungated_registers        953     527.8     544.7     561.3
   gated_registers         6184     517.0     537.7     553.0
   clock_gates              110     441.1     469.5     483.0
   blocks                     8     273.5     274.4     275.2

.. list-table::
   :header-rows: 1

   * - Item
     - Builder's tree (run *cluster route 1*)
     - Trunk, this run
   * - tile clock pins
     - 346 to 480 ps
     - 273.5 to 275.2 ps
   * - spine registers, ungated
     - 828 to 1,220 ps
     - 528 to 561 ps
   * - ``cfg_clk`` registers
     - 899 to 904 ps (overshot by 81 ps)
     - 559 to 564 ps
   * - setup WNS before repair
     - -564 ps
     - -174 ps
   * - setup WNS, TNS after repair
     - not reached
     - -83.1 ps, -581 ps in 13 endpoints
   * - hold WNS after repair
     - not reached
     - +9.7 ps, 3,675 hold buffers

The 13 setup misses are all scan paths between the west edge and tiles 3 and 7: ``scan_out``
6, 7, 14 and 15 and the tiles' ``scan_in`` 1. Each crosses about 400 um of the spine within the
half period that the functional mode gives scan ports. The tile's view times its scan arcs whatever
``scan_en`` is.

Global route
------------

The first global route stopped at DRT-0073 on the tiles' ``clk`` pins (run *tile DRC 1*). With the
pin narrowed and the cluster placed and its tree built again, global routing did not converge. Its
report after ten of thirty congestion iterations held 13,062 overflowing gcells:

.. list-table::
   :header-rows: 1

   * - Where
     - Gcells
     - Overflow
   * - spine, horizontal, with capacity
     - 4,506
     - 10,833
   * - spine, no capacity
     - 337
     - 585
   * - over the tiles, no capacity (detours)
     - 8,211
     - 10,886

.. code-block:: text

   violation type: Horizontal congestion
     srcs: net:u_switch/head_body\[150\] net:u_switch/head_body\[152\] ...
     comment: capacity:23 usage:26 overflow:3
     bbox = (269.0400, 188.1000) - (269.6100, 188.6700) on Layer -

Nine tenths of the spine's overflow lay between x 150 and 300 um, along the switch. Each input's
head flit runs to all nine output multiplexers across the switch's region, so several hundred nets
cross it east to west, on top of the links from the tiles. A spine of 29.6 um holds about 1,300
horizontal tracks on M2, M4 and M6 after the routing reserve, and the nets that did not fit were
sent over the tiles on M7, where they found no horizontal layer. The run was stopped in its
fifteenth iteration.

The cluster is now 500 x 450 um, so the spine is 79.6 um tall, and the switch's region, sized at
the same 45%, is 79 x 79 um. The run that follows is *cluster route 3*.
