Cluster slack analysis 1: the reset and scan port misses of cluster sign-off 2
==============================================================================

An analysis, not a flow run: OpenROAD sessions at one thread on the databases of run *cluster
route 4* (the detailed route, read with a fresh extraction, and the final database with
``6_final.spef``), loaded as sign-off loads them. The final database reproduces sign-off's setup
at SS: WNS -33.2 ps, 76 endpoints, the same reference pin.

Findings, measured unless marked:

- The switch's ungated and gated registers agree within 0.4 ps after routing (544.1 and 543.7 ps
  late). The 63 ps between the budget's reference clock (late, 543.7 ps) and the capture clock
  (early, 480.8 ps) on the worst path is the 5% derate on a port path, which gets no clock
  reconvergence pessimism removal: the capture register is 8.6 ps later than the reference.
- The 64 failing reset paths into the switch's input FIFOs had +2.8 ps before the ECO stage. The
  ECO's ``repair_design``, at a 20% slew margin, put ``u_switch/wire6399`` (BUFx16f) on a reset net
  whose extracted slew, 277 ps, met the 320 ps limit; the buffer adds 36 ps and the 125 um,
  31-load net behind it stays.
- ``scan_out[6]`` had +59.8 ps before the ECO and -23.1 ps after: the ECO split a 249 um net that met
  its limits, and the router put both new nets on M2 (151 and 98 um).
- The register block's reset paths (5 registers and 3 clock-gate enables, worst -21.1 ps) pass
  through one low-leakage ``BUFx2`` (``rebuffer2588``, 58 ps) that repair put on the reset net.
- The ``scan_in`` misses (worst -13.7 ps, ``scan_in[15]`` to tile 7) were there before the ECO:
  465 um from the west ports, a ``BUFx6f`` input buffer driving 110 um, then three repeaters.

What-ifs on the routed design, with only the changed nets estimated on Steiner trees (as the ECO
stage estimates them): splitting the 31-load reset net into two groups at their centroids gave
+22.5 ps on the worst switch reset path; with the ECO buffer removed and ``rebuffer2588`` made a
``BUFx4f`` (SLVT), no reset path failed. ``set_max_fanout 16`` with ``repair_design`` made them 15 ps
worse. Hold from ``rst_n`` at the fast corner was not checked.

Changes taken: the cluster's ECO slew margin is 5% (``flow/cluster/route.mk``), not yet run. Open:
a reset tree built by location in the clock-tree stage, and the ``scan_in`` routes.
