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
