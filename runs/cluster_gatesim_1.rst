Cluster gate-level simulation 1: assertions wait for the first reset
====================================================================

Run *cluster sign-off 2* failed its gate-level simulation in all 88 runs (11 tests, synthesized and
final netlists, three random starts and all ones). Each stopped at the first ``clk`` edge on a tile
assertion, for example:

.. code-block:: text

   %Error: tile_input_queue.sv:54: Assertion failed in cluster_tb.dut.u_u_tile0.u_channel_unit.u_input_queue: tile_input_queue: overflow

Each tile's ``rst_n`` is the output of the cluster's ``tile_reset`` register, which has a
synchronous reset. Before the first edge it holds its power-on value, so a tile may see ``rst_n``
high at that edge while its registers still hold power-on values, and its assertions, guarded by
``rst_n`` alone, fired on them. The hardware needs no change: from the second edge on, the tiles
are held in reset for as long as ``rst_n`` is low.

The fix is in the RTL of the seven tile modules that hold assertions (input queue, receive FIFO,
channel unit, local store, fetch and issue, integer pipeline, vector unit): a register
``reset_seen`` starts at 0, is set at the first edge at which ``rst_n`` is low, and guards the
assertions together with ``rst_n``. It drives only assertions, so synthesis removes it.

``signoff run signoff/cluster.toml --only gatesim`` on the netlists of run *cluster route 4* (the
cluster's netlists hold no tile RTL, so they are unchanged by the fix), with the fixed RTL: all 22
items of runs pass, synthesized and final netlist, from every start. The only failing item is the
pending row for gate-level simulation, which no longer has a failure under it and is removed.
