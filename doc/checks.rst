Project checks
==============

These checks cover what sign-off does not measure. Each is a script under ``tools/`` with a
``make`` target, prints its progress and ends with one ``PASS`` or ``FAIL`` line and the exit code
to match. A check that cannot run (a missing tool, file or database, a parse error, a crash or a
time-out) fails.

The targets take the level and the database from ``CHECK_LEVEL`` (default ``tile``) and
``CHECK_DB`` (default ``build/<level>/3_place.odb``)::

   make check-vt CHECK_DB=build/tile/3_2_scan_stitch.odb
   make check-scan CHECK_LEVEL=cluster CHECK_DB=build/cluster/3_place.odb

Output goes to ``build/checks/``.

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 22 20

   * - Target
     - What it measures
     - Limit
     - Command
     - Not covered
   * - ``check-vt``
     - Standard cells of each threshold flavour, by the ASAP7 name suffix (``_SL``, ``_L``,
       ``_R``), as a table. Fill, tap and decap cells and macros are left out and counted
       apart. A cell of no known flavour fails the check.
     - SLVT at most 32% of the counted cells (``SLVT_LIMIT_PCT``)
     - ``CHECK_DB=X.odb openroad -exit -no_init tools/vt_share.tcl``
     - Counts cells, not area or leakage. Leakage is judged by sign-off's power check.
   * - ``check-utilization``
     - Standard-cell area over the core area that the macros, their halos and hard placement
       blockages leave free. Taps, fill and decap are not counted as cell area; the tap area is
       printed beside it. The halos are the floorplan's ``BANK_PIN_HALO`` east and west and
       ``BANK_EDGE_HALO`` north and south. The area of the placement rows is printed as a
       cross-check.
     - 56% within 3 points (``UTIL_TARGET_PCT``, ``UTIL_TOLERANCE_PCT``)
     - ``CHECK_DB=X.odb FLOW_VARS=build/tile/vars.tcl openroad -exit -no_init
       tools/utilization.tcl``
     - The 56% of *Tringa compute cluster specification*, section "Floorplan", includes the clock
       tree, repair and hold buffers, so a database from before the tree reads low. Soft
       blockages count as free area. Tile level only: the cluster's free area is not defined
       this way. The floorplan check's ``utilization`` (*Tringa physical flow*, section
       "Checking the floorplan") holds a similar figure, with taps counted and the rows as free
       area, to the band from 56% / 1.3 to 56%.
   * - ``check-four-state``
     - Icarus simulation of the cluster RTL in four states, with the bank model and the kit's
       ``ICGx1_ASAP7_75t_R`` model. Both resets are held low for 16 cycles with every input at
       0, then released for 32 idle cycles. At the last reset cycle and in every idle cycle, no
       output of the cluster and none of the ``tx_valid``, ``rx_credit``, ``ctl_*``,
       ``bist_*`` and ``scan_out`` outputs of each tile may be X or Z. ``mesh_out_flit``,
       ``axi_rdata`` and ``tx_flit`` count only while their valid is not low. An assertion
       error in the RTL also fails the check.
     - no unknown value
     - ``tools/four_state.sh [PATCHED.sv...]``
     - Only the reset state with idle inputs. Gate-level X after reset is judged by sign-off's
       gate simulation.
   * - ``check-scan``
     - Writes the netlist of a stitched database and traces each chain from ``scan_in[k]``
       through ``SI`` and ``QN``, across buffers and inverters, to ``scan_out[k]``, which gives its
       length and its inversion. Then an Icarus simulation with the kit's cell models holds
       ``scan_en`` at 1, runs the 100 MHz shift clock on every clock port and shifts a pattern
       (``0110 1001`` and a pseudo-random sequence, chain length + 65 cycles) into every
       ``scan_in``. Each pattern must appear at its ``scan_out`` after exactly the chain length,
       inverted if the chain inverts, with nothing known before it. Every scan flop must be on
       a chain.
     - every chain passes
     - ``tools/scan_shift.sh X.odb|X.v [OUTPUT_DIR]``
     - Capture and ATPG. Shift timing: the models have no delay, and each flop's output is
       delayed by 10 ps only to keep the clock order.

Scan shift at the cluster
-------------------------

In the cluster's netlist each tile is a hardened block without its cells. The check replaces it
by a model that shifts each of its two chains by the length and inversion traced in the tile's
own netlist, read from ``build/checks/scan_tile/chains.json``, so the tile's run must come
first (``SCAN_BLOCK_CHAINS`` names another file). Chains 0 to 15 then test the cluster's wiring
to and from each tile and the tile's traced length, and chains 16 and 17 the cluster's own
flops. The tile's cells are tested by the tile's run, not again in the cluster.

A netlist can be given in place of a database, which is how a broken chain is shown: in a copy
of the tile's netlist with one ``SI`` pin moved to a new, undriven net, the trace reports a dead
end on that chain and the simulation never sees the pattern at its ``scan_out``.
