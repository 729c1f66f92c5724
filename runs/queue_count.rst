Queue count (run P11)
=====================

The queue count was to be set within 48 to 96 to the value whose placed design comes nearest 30,000 standard cells. Every
count lies above that:

.. list-table::
   :header-rows: 1

   * - Count
     - Commit
     - Stage
     - Standard cells
   * - 64
     - 90458e3
     - first synthesis, without the 11,032 buffers that ABC adds and the flow removes
     - 36,650
   * - 64
     - 87d4962
     - placed (P10)
     - 47,084
   * - 48
     - 6f0ed73
     - synthesized, as the flow's report counts it
     - 44,054
   * - 48
     - 6f0ed73
     - placed (P11)
     - 41,333

``NUM_QUEUES`` is therefore 48, the bottom of the range. Each queue costs about 360 placed cells; the rest is the line and
egress FIFOs (about 2,700 cells each), the reader with its replay log, the free-page bitmap and the link table.

``scripts/check_floorplan.sh`` on P11::

   pass  core 4479.4 x 895.9 um, 5.00:1
   pass  utilization 50.7% (cells 829892 um2, macros 1205201 um2), at most 53% once routed
   pass  centre 1497 x 896 um at 48%, at most 65%
   pass  band at banks 0 and 1 1451 x 416 um at 27%, at most 65%
   pass  band at banks 2 and 3 1451 x 416 um at 4%, at most 65%
   pass  8314 scan flops, 0 plain flops left
   note  the scan chains are not stitched yet

Timing of P11 before the clock tree, with ideal clocks:

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup WNS, slow (ns)
     - Hold WNS, fast (ns)
   * - core_clk
     - +0.026
     - -0.283
   * - line_clk
     - +6.080
     - +0.091
   * - lan_clk
     - +0.424
     - +0.145
   * - apb_clk
     - +10.523
     - +0.092

The core_clk hold misses are at the macros' ``A_DIN`` pins, whose hold time (about 0.4 ns at the fast corner) the write registers
beside the pins do not cover. Hold delay cells are the clock-tree stage's work. ``signoff run --early`` on this database gave
SIGNOFF PARTIAL with lock, sdc, constrained and exceptions passing. The layout picture is ``oriole_qm_placed.png``.
