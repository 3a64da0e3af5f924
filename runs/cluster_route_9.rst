Cluster route 9: the cluster's second ECO pass
===============================================

The cluster of run *cluster route 8* with the second ECO pass in its chain (commit bfea164):
``build/cluster/5_3_eco_2.odb`` is the database of run *cluster ECO 1* (record *Cluster route 8*,
section *Second ECO pass*: the chain's script and settings on the chain's first-pass database, at
four threads), then ``make cluster-final NUM_CORES=8`` (pin shapes and the final stage). On the
stage's own extraction: setup +9.08 ps, hold +9.99 ps, no pin over the slew or capacitance limits,
no router marker.

Own checks on the final databases
---------------------------------

Run on the final netlists of this run and of run *tile route 9*, with the flow's SPEF of each:

- SLVT share (``make check-vt``): 24.7% of the cluster's 39,601 cells, PASS.
- Scan shift (``make check-scan CHECK_LEVEL=cluster``): all 18 chains pass.
- Flat gate-level BIST (``make check-gate-bist``): 64 banks pass in each of four runs (seeds 1 to 3 and all ones), GATE-BIST PASS.
- Flat timing (``make check-flat-timing``):

.. code-block:: text

   slow  setup -14.46 ps, 4 endpoints failing, TNS -39.60 ps: scan_in[6] over the cluster's chain
         into tile 3, to the SI pin of u_tile3/u_int_pipe/ctl_mailbox[21]
   slow  hold  +26.40 ps
   fast  setup +143.78 ps
   fast  hold  +9.99 ps (a scan path in the switch's tile-5 input FIFO)
   tile-input hold, fast: +46.04 ps at worst, none failing
   crossings clk/cfg_clk, slow and fast: none failing; worst hold +21.42 ps (cfg_rst_n into
         u_control_regs at FF), worst setup +15.07 ps (cfg_clk register into clk at SS)
   clock latency at SS: tiles' registers at means of 439.7 to 449.0 ps, the cluster's clk
         registers 467.5 ps, cfg_clk registers 484.8 ps

Sign-off
--------

Run *cluster sign-off 7*: ``signoff run signoff/cluster.toml -j 12 --record`` on the databases of
this run (commit bfea164 with the pending row ``cluster:electrical`` removed before it, the row's
removal committed after it); 58 minutes in all. **SIGNOFF PASS**, 29 checks passing (not
applicable: frozen, antenna, rebuilt, faults, record).

Figures of the run: setup +9.1 ps at SS and hold +10.0 ps at FF in func (+4.48 ns of setup in
shift); no pin over the slew or capacitance limits (worst slew 313 ps, ``u_control_regs/wire1288/A``,
against 320 ps); port registers within 12.8 ps of their mean at SS; IR drop 1.14% (8.0 mV) on VDD
and 1.11% on VSS at 359.9 mW; DRC no class beyond stock in 450 of 2,250 windows (406,850 stock
markers in 17 rules); LVS passes (metal and vias traced to the cells' pins, no device deck);
mutants 30 of 30 and 19 of 20 in control logic; ``levels`` passes on run *tile sign-off 9*;
556,530 um of wire, 6,052.9 um2 of standard cells.

IR-drop sum (``make check-ir-sum`` on runs *tile sign-off 9* and *cluster sign-off 7*): VDD 1.558%,
1.947% at 1.25 times; VSS 1.505%, 1.881% at 1.25 times; limit 3%, PASS. ``make handoff
NUM_CORES=2`` wrote the hand-off views from this run's final databases.
