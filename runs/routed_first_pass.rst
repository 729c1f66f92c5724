First routed pass (runs R1 and R3)
==================================

R1 and R3 took P11's placed database (commit 6f0ed73, 48 queues) through scan stitching, the clock trees, global and detailed
routing, fill and GDS with the hooks that ``make flow-cts``, ``flow-route`` and ``flow-final`` run. The figures below are
OpenROAD's readings of ``6_final.odb`` with its SPEF loaded for each corner in turn and the ``func`` constraints; signoff has not
judged these databases yet. R2 was stopped after global route once the R3 tree setting was found.

.. list-table::
   :header-rows: 1

   * - Figure
     - R1
     - R3
   * - Clock tree
     - stock settings, buffers every 600 um
     - also clock gates and macros clustered by 4 within 300 um, clock nets split to fanout 8, own tie cells per macro,
       205 delay cells on macro inputs before global route
   * - Run time: tree, global route, detailed route and fill, final, GDS (min:s)
     - 3:57, 5:06, 22:17, 3:33, 0:07
     - 3:27, 4:44, 26:50, 3:43, 0:10
   * - Global route overflow
     - 0
     - 0
   * - Detailed route DRC markers, antenna violations
     - 0, 0
     - 0, 0
   * - core_clk setup WNS, slow
     - +0.119 ns
     - +0.178 ns
   * - core_clk hold WNS, fast
     - -0.121 ns on 33 endpoints
     - -0.080 ns on 40 endpoints
   * - core_clk insertion delay and skew, slow
     - 1.792 to 2.412 ns, skew 0.619 ns
     - 1.710 to 2.341 ns, skew 0.631 ns
   * - line_clk, lan_clk, apb_clk skew, slow
     - 0.316, 0.284, 0.015 ns
     - 0.326, 0.039, 0.012 ns
   * - Cells without fill, area
     - 46,981, 966,095 um2
     - 47,117, 970,165 um2
   * - Utilization (cells and macros over the core)
     - 54.1%
     - 54.2%
   * - Clock nets over fanout 8, slew violations
     - 38, 4
     - 0, 0

Clock tree
----------

Before settling on the tree, the tree alone was compared on the stitched netlist with estimated wires:

.. list-table::
   :header-rows: 1

   * - Setting
     - core_clk latency, slow
     - skew, slow
   * - buffers every 100 um
     - up to 3.64 ns
     - 0.49 ns
   * - every 400 um
     - up to 2.78 ns
     - 0.48 ns
   * - every 600 um
     - up to 2.62 ns
     - 0.49 ns
   * - every 600 um, gates and macros clustered by 4 within 300 um
     - up to 2.51 ns
     - 0.39 ns

The 0.39 ns did not survive extraction: routed skew is 0.631 ns, over the 0.6 ns limit. The spread is among the gated branches
(in R1 ungated flops arrived at 1.84 to 2.15 ns and gated ones at 1.79 to 2.41 ns). The plan's own trunk, from the south-centre
pin east and west along the band with a tap at each bank, and the macros' clock pins clocked up to 0.3 ns early, are not built
yet; they are the next fix for both the skew and the macro input hold.

Hold at the macros
------------------

Every hold miss is at an SRAM input (``A_ADDR``, ``A_DIN``, ``B_ADDR``) at the fast corner. ``flow/hooks/macro_hold.tcl`` puts a
delay cell on each macro input with less than 0.2 ns of hold slack before global route; the 0.08 ns that remain call for a
larger threshold or a longer delay cell. Three data nets at fanout 9 to 11 from placement's repair remain as well.

Scan
----

``flow/hooks/scan_stitch.tcl`` stitches by location before the tree: core chains 0 to 11 hold 574 or 575 flops, line chains 12 and
13 hold 602, the LAN chain 138 and the APB chain 74, each domain on its own chains, and every synchronizer's second stage follows
its first, so no chain ends on a first stage. ``scripts/scan_shift.py`` shifts a pattern through every chain of R3's routed netlist
in Icarus and prints ``SCAN SHIFT PASS`` for all 16; with ``tests/cases/scan_cut_link.txt`` (one link cut) chain 10 fails with 61 of
127 bits wrong and the script exits 1.

Not run on these databases: signoff, the kit's DRC and LVS decks, the stricter antenna deck, shift-mode timing, and clock-pin slew
at the typical corner.
