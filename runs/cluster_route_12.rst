Cluster route 12: the cluster on the tile of run tile route 12
==============================================================

The cluster from floorplan to GDS on the tile of run *tile route 12* (its views from ``make
tile-abstract NUM_CORES=6``): ``make build/cluster/6_final.gds NUM_CORES=8`` at commit 2bd5102,
then twice more from the scan port stage, at commit dd11f68 (scan port chains on ``BUFx16f``) and
at commit be9f0b3 (back on ``BUFx12f``), whose databases stand.

- Clock tree: the spine target is the tile pins at 270.1 ps plus 224.7 ps inside the tile (the
  tile's view; 218.7 ps in run *cluster route 11*); at the stage the cluster's gated registers came
  at a mean of 499.2 ps, ungated 505.0 ps, ``cfg_clk`` registers 506.1 ps, tile clock pins 269.4 to
  270.8 ps.
- Global route: no overflow; setup -3.43 ps and hold +10.01 ps after its repair.
- Detailed route: violations by iteration 19,369, 5,443, 4,903, 360, 27, 2, 2, then **0**;
  556,191 um of wire, 538,608 vias.
- First ECO pass: setup -13.60 ps, TNS -71 ps and hold +7.34 ps on the detailed route's extraction;
  after the pass, on its own extraction, setup +3.63 ps, hold +9.84 ps, no pin over the slew or
  capacitance limits, no router marker.
- Scan port stage on the first pass's database: chain buffers sized to ``BUFx12f`` and repeaters
  halfway on the long last segments; +3.63 ps and +10.02 ps on estimates before its routing, then
  **-8.27 ps** and +10.01 ps on its own extraction. The worst path is ``scan_in[7]`` into tile 3's
  ``scan_in[1]`` in func, whose chain stages took 71.4, 50.5, 73.5 and 46.3 ps on the routed wires.
  The final stage reads -6.34 ps and +8.90 ps. Design area 174,321 um2.
- The try on ``BUFx16f`` (commit dd11f68, same input database) read +3.63 ps on estimates too and
  **-46.35 ps** once routed (``scan_in[15]`` into tile 7, stages of 79.0 and 88.6 ps); it was
  reverted. The estimate misses the chains' routed delay by 12 ps and more either way; the cause (the
  routes' length and layers on those nets) was not looked into.

The path is timed in func with the half-period budget that the functional mode gives the scan
ports; it is held in ``signoff/pending`` as ``cluster:slack:setup/func/SS``.

Own checks on the final databases, with run *tile route 12*:

- Flat timing (``make check-flat-timing``, both corners one after the other): SS setup -26.20 ps,
  one failing endpoint (``scan_in[7]`` into tile 3's input-queue scan input, the path above), hold
  +21.57 ps; FF setup +140.71 ps, hold +9.93 ps (inside tile 4, the tile's own worst hold path);
  tile-input hold +24.23 ps at worst at FF (``scan_in[0]`` into tile 0); crossings met at both
  corners, worst hold +13.82 ps (``cfg_rst_n`` into ``u_control_regs`` at FF), worst setup +46.46 ps
  (``cfg_clk`` register into ``clk`` at SS); latency at SS, means: tiles' registers 435.9 to
  444.4 ps, cluster ``clk`` registers 450.1 ps, ``cfg_clk`` registers 469.1 ps.
- SLVT share (``make check-vt``): 25.1% of the cluster's 39,629 cells, PASS.
- Scan shift (``make check-scan CHECK_LEVEL=cluster``): all 18 chains pass.
- Flat gate-level BIST (``make check-gate-bist``): 64 banks pass in each of four runs (seeds 1 to 3
  and all ones), GATE-BIST PASS.
- IR-drop sum (``make check-ir-sum`` on runs *tile sign-off 13* and *cluster sign-off 10*): VDD
  1.563%, 1.954% at 1.25 times; VSS 1.505%, 1.882% at 1.25 times; limit 3%, PASS.

Sign-off
--------

Run *cluster sign-off 10*: ``signoff run signoff/cluster.toml -j 12 --record`` on the databases of
this run (commit be9f0b3, with the pending row ``cluster:slack:setup/func/SS`` added and
``cluster:levels`` removed); about 45 minutes. **SIGNOFF OPEN**, 28 checks passing, ``slack`` open
(not applicable: frozen, antenna, rebuilt, faults, record). ``levels`` passes on the tile's SIGNOFF
PASS (run *tile sign-off 13*).

Figures of the run: setup -7.75 ps at SS in func, 1 of 15,205 endpoints (``scan_in[7]`` into tile
3's ``scan_in[1]``), hold +10.02 ps at FF (a switch FIFO scan path), +4.46 ns of setup in shift; no
pin over the slew or capacitance limits (worst slew 302.6 ps at SS, against 320 ps); port registers
within 12.7 ps of their mean at SS for ``clk`` (mean 450.1 ps) and 3.4 ps for ``cfg_clk``
(469.1 ps); IR drop 1.137% (7.96 mV) on VDD and 1.104% on VSS at 359.0 mW; DRC no class beyond
stock in 450 of 2,250 windows (404,001 stock markers in 17 rules); LVS passes (metal and vias traced
to the cells' pins, no device deck); coverage 99.8% of lines and branches; mutants 30 of 30 and 19
of 20 in control logic; 556,388 um of wire, 6,067.5 um2 of standard cells.

``make handoff NUM_CORES=4`` wrote the hand-off views from this run's final databases.
