Cluster route 10: scan port repeaters
=====================================

Why
---

Flat timing of run *cluster route 9* at SS missed setup on four scan paths between the cluster's
scan ports and the tiles (-14.46, -12.58, -8.28 and -4.29 ps), where run *cluster sign-off 7*, on
the tile's views, met them. Read from the flat report (``build/flat/slow/setup.rpt``) and from the
cluster's own timing of ``scan_in[6]`` into tile 3 (+18.0 ps, in a scratch session on sign-off's
database, SPEF and constraints):

- The tile's views give each input's setup and hold checks as one value, taken at an ideal input
  edge. Tile 3's ``scan_in[0]`` leads to five BUFx2 cells (four hold buffers and the input buffer).
  The cluster's last repeater, ``wire2394``, drove 142 um of wire to the pin and reached it with a
  136 ps edge; the first hold buffer behind the pin then took 61 ps. On this path the view was
  about 52 ps optimistic in all (32.5 ps between the two slacks, and the 20.3 ps of the next
  point). The slow edge accounts for about 30 ps of it, since the next hold buffers, behind sharp
  edges, take 28 to 31 ps; the rest was not broken down.
- The two sessions measure the port budgets from different registers: sign-off, with the tiles as
  views, from a cluster register at 499.9 ps (late arrival at SS), flat timing, where the mean
  covers the tiles' registers, from a tile register at 479.6 ps. That makes flat timing 20 ps looser
  on inputs and 20 ps tighter on outputs than the cluster's sign-off.
- The chains under 300 um are left to repair at detailed placement, which drove them with BUFx2
  cells: ``wire2405`` took 131 ps to bring ``scan_in[2]`` to tile 1, with a 155 ps edge.
- A tile's ``scan_out`` pin is driven by a BUFx2 inside the tile, which drove up to 22 fF of the
  cluster's wire and BUFx2 repeaters (``scan_out[13]`` from tile 6, -12.58 ps).

Over all tile pins of that database, 514 inputs and 670 outputs had edges over 60 ps at SS; flat
timing found misses only on the scan paths above.

What changed
------------

A stage after the second ECO pass, ``flow/scripts/cluster_scan_ports.tcl`` (``make
cluster-eco-scan``, ``build/cluster/5_3_eco_scan.odb``, now the cluster's routed database), on the
16 chains from ``scan_in`` ports to tiles and the 16 from tiles to ``scan_out`` ports:

- 52 of the 96 chain buffers sized to an SLVT ``BUFx12f``; a ``BUFx16f`` keeps its size on its SLVT
  master.
- 16 repeaters halfway along the wire from a chain's last repeater to a tile's ``scan_in`` pin (88
  to 142 um), and 8 beside the ``scan_out`` pins that drove 86 to 91 um; the other 8 ``scan_out``
  pins drive about 40 um, under the 60 um limit.
- The 120 chain cells and their 152 nets set don't-touch.
- Legalized with every other cell locked (largest move 21.2 um), wires taken off the 84 nets of the
  changed cells, then the ECO script with the first pass's settings: no setup or hold repair was
  needed, 234 nets routed again, no router marker.

Three tries came before this one, on the same input: the first stopped in the script, which looked
up an inserted repeater by a name that ``insert_buffer`` had changed; the second stopped in the ECO
script's ``repair_design`` with RSZ-3006, having judged an unrouted chain net on its placement
estimate and found no way to put a buffer before a don't-touch load, so the chains' nets are now
set don't-touch too; the third cut every chain buffer to ``BUFx12f``, and one that drove 248 um to
the next repeater then had a 403 ps edge (two slew pins after its ECO, setup +7.40 ps), so a
``BUFx16f`` now keeps its size.

Results
-------

``make build/cluster/5_3_eco_scan.odb cluster-final NUM_CORES=8`` with the files of commit d438bc4, on the tile of
run *tile route 9*. On the stage's own extraction: setup +8.92 ps, hold +9.97 ps, no pin over the
slew or capacitance limits; the final stage reads +8.99 ps and +9.97 ps.

Own checks on the final databases, with run *tile route 9*:

- Flat timing (``bash tools/flat_timing.sh slow`` and ``fast``, side by side):

.. code-block:: text

   slow  setup +4.53 ps, none failing: scan_in[7] over the cluster's chain into tile 3, to the SI pin
         of u_tile3/u_channel_unit/u_input_queue/entry[3][69]
   slow  hold  +26.40 ps
   fast  setup +143.81 ps
   fast  hold  +9.97 ps
   tile-input hold, fast: +38.99 ps at worst (scan_in[1] into tile 0), none failing
   crossings clk/cfg_clk, slow and fast: none failing; worst hold +20.98 ps (cfg_rst_n into
         u_control_regs at FF), worst setup +15.35 ps (cfg_clk register into clk at SS)

  Of the four paths of run *cluster route 9*, ``scan_in[15]`` into tile 7 is at +12.22 ps; the
  others are not among the 20 worst ``clk`` endpoints that the report lists (the 20th at +13.8 ps). Tile-input hold fell
  from +46.04 to +38.99 ps, because the scan inputs now arrive sooner.
- SLVT share (``make check-vt``): 24.8% of the cluster's 39,625 cells, PASS.
- Scan shift (``make check-scan CHECK_LEVEL=cluster``): all 18 chains pass.
- Flat gate-level BIST (``make check-gate-bist``): 64 banks pass in each of four runs (seeds 1 to 3
  and all ones), GATE-BIST PASS.

Sign-off
--------

Run *cluster sign-off 8*: ``signoff run signoff/cluster.toml -j 12 --record`` on the databases of
this run (commit dbf7687 with the stage's changes, committed as d438bc4 while it ran); 58 minutes
in all. **SIGNOFF PASS**, 29 checks passing (not applicable: frozen, antenna, rebuilt, faults,
record).

Figures of the run: setup +8.99 ps at SS (a switch FIFO path, ``u_switch/g_input[3]`` into
``g_input[8]``) and hold +9.97 ps at FF in func (+4.48 ns of setup in shift, ``scan_in[7]`` into
tile 3); no pin over the slew or capacitance limits (worst slew 305 ps at SS, against 320 ps); port
registers within 12.8 ps of their mean at SS; IR drop 1.14% (8.0 mV) on VDD and 1.11% on VSS at
359.9 mW; DRC no class beyond stock in 450 of 2,250 windows (406,752 stock markers in 17 rules);
LVS passes (metal and vias traced to the cells' pins, no device deck); mutants 30 of 30 and 19 of 20
in control logic; ``levels`` passes on run *tile sign-off 9*; 556,598 um of wire, 6,065.7 um2 of
standard cells.

IR-drop sum (``make check-ir-sum`` on runs *tile sign-off 9* and *cluster sign-off 8*): VDD 1.558%,
1.947% at 1.25 times; VSS 1.505%, 1.881% at 1.25 times; limit 3%, PASS. ``make handoff
NUM_CORES=4`` wrote the hand-off views from this run's final databases.
