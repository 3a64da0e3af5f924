Tile placement 1: scan enable timed at the core clock
=====================================================

Run ``make tile-place`` on the full RTL at commit d66a129 (eight threads),
stopped during setup repair.

Timing-driven global placement reported a worst slack of -1.57 ns, and setup
repair started from -1,633 ps on 7,029 endpoints:

.. code-block:: text

   [INFO GPL-0106] Timing-driven: worst slack -1.573751e-09
   [INFO RSZ-0094] Found 7029 endpoints with setup violations.
        0* | ... | -1632.934 | -2169.7 | -5150457.5 | 7029 | u_vector_unit/u_regfile/g_row\[15\].g_half\[1\].value\[21\]$_DFF_P_/SE

Every worst endpoint was the ``SE`` pin of a scan flop. The flow releases the
case analysis on ``scan_en`` so that shift paths get hold repair, which also
times the unbuffered net from the ``scan_en`` port to about 7,000 ``SE`` pins
at the 1,067 ps core clock. That path is not real in either mode: ``scan_en``
is constant in ``func`` and settles within a 10 ns cycle in ``shift``, where
sign-off holds it at 1.

Fix: the flow's common set-up (``flow/scripts/load.tcl``) now sets a false path
from ``scan_en`` after releasing its case analysis. The committed SDC files,
which sign-off reads, are unchanged. The run was stopped and restarted from
the floorplan, because the bogus path had also steered timing-driven global
placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
   * - Worst slack at global placement
     - -1,574 ps (``SE`` pins)
   * - Endpoints failing before repair
     - 7,029
