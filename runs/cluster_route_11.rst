Cluster route 11: the cluster on the tile of run tile route 11
==============================================================

The cluster from floorplan to GDS on the tile of run *tile route 11* (its views from ``make
tile-abstract NUM_CORES=8``), with the synthesis of an emptied build folder: ``make cluster-final
NUM_CORES=8`` at commit d56752d, then, after the second ECO pass stopped, again at commit 2284cf6,
which runs only the scan port stage and the final stage on the first pass's database.

- Clock tree: the spine target is the tile pins at 270.5 ps plus 218.7 ps inside the tile (the
  tile's view); at the stage the cluster's gated registers came at a mean of 487.7 ps, ungated
  498.7 ps, ``cfg_clk`` registers 506.9 ps, tile clock pins 269.8 to 271.3 ps.
- Global route: no overflow; setup +4.75 ps and hold +10.00 ps after its repair.
- Detailed route: violations by iteration 19,097, 5,427, 4,841, 326, 16, 3, 3, then **0**;
  556,334 um of wire, 539,190 vias.
- First ECO pass: setup -18.17 ps, TNS -226 ps and hold +7.56 ps on the detailed route's extraction;
  after the pass, on its own extraction, setup +2.05 ps, hold +9.58 ps, no pin over the slew or
  capacitance limits, no router marker.
- Second ECO pass: it found no slew or capacitance pin, no endpoint under the setup margin (0 ps)
  and so no net to take off, and stopped with the ECO script's error for a fully routed database
  ("repair_design changed no net, so repair_timing would ask for global routes of the routed
  nets"). Commit 2284cf6 makes the scan port stage read the first pass's database
  (``cluster_SCAN_INPUT`` in ``flow/cluster/route.mk``).
- Scan port stage: setup +6.46 ps and hold +9.06 ps before its routing; the final stage reads
  +6.56 ps and +10.01 ps, no slew or capacitance pin. Design area 174,318 um2.

Own checks on the final databases, with run *tile route 11*:

- Flat timing (``make check-flat-timing``, both corners one after the other):

.. code-block:: text

   slow  setup +6.56 ps, none failing: u_switch/g_input[7] FIFO head into
         u_switch/g_output[2] out_flit[56]
   slow  hold  +24.78 ps
   fast  setup +173.18 ps
   fast  hold  +9.58 ps, inside tile 3 (a vector register-file scan path)
   tile-input hold, fast: +27.28 ps at worst (scan_in[1] into tile 0), none failing
   crossings clk/cfg_clk, slow and fast: none failing; worst hold +17.08 ps (cfg_rst_n into
         u_control_regs at FF), worst setup +8.21 ps (cfg_clk register into clk at SS)
   latency at SS, means: tiles' registers 427.4 to 436.0 ps, cluster clk registers 441.0 ps,
         cfg_clk registers 470.8 ps

- SLVT share (``make check-vt``): 25.0% of the cluster's 39,606 cells, PASS.
- Scan shift (``make check-scan CHECK_LEVEL=cluster``): all 18 chains pass.
- Flat gate-level BIST (``make check-gate-bist``): 64 banks pass in each of four runs (seeds 1 to 3
  and all ones), GATE-BIST PASS.
- IR-drop sum (``make check-ir-sum`` on runs *tile sign-off 11* and *cluster sign-off 9*): VDD
  1.549%, 1.937% at 1.25 times; VSS 1.496%, 1.870% at 1.25 times; limit 3%, PASS.

Sign-off
--------

Run *cluster sign-off 9*: ``signoff run signoff/cluster.toml -j 12 --record`` on the databases of
this run (commit 2284cf6); 40 minutes in all. **SIGNOFF FAIL**, 28 checks passing and ``levels``
failing, because the tile's own run (*tile sign-off 11*) says FAIL (not applicable: frozen, antenna,
rebuilt, faults, record). Pending row ``cluster:levels``, added after the run.

Figures of the run: setup +6.56 ps at SS (``u_switch/g_input[7]`` into ``g_output[2]``) and hold
+10.01 ps at FF in func (+4.48 ns of setup in shift); no pin over the slew or capacitance limits
(worst slew 302 ps at SS, against 320 ps); port registers within 22.5 ps of their mean at SS for
``clk`` (mean 441.0 ps) and 3.3 ps for ``cfg_clk`` (470.8 ps); clock-pin slew at most 28.9 ps; IR
drop 1.13% (7.9 mV) on VDD and 1.10% on VSS at 357.0 mW; DRC no class beyond stock in 450 of 2,250
windows (403,006 stock markers in 18 rules); LVS passes (metal and vias traced to the cells' pins,
no device deck); mutants pass (survivor 98, the ``!bist_busy`` guard, as before); 556,571 um of
wire, 6,064.0 um2 of standard cells.

``make handoff NUM_CORES=4`` wrote the hand-off views from this run's final databases.
