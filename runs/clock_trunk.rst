Core clock trunk (tries T1 to T9)
=================================

The stock tree builder left run R3 with 0.631 ns of routed core_clk skew, over the 0.6 ns limit, and with the SRAM clock pins
late against their banks' registers, so hold missed at the SRAM inputs. The tries below built the plan's own tree on R3's placed
database (commit 6f0ed73) through the CTS stage only, and judged it at global route. Detailed routing, extraction and signoff
were not run on any of them. The figures come from pin arrivals at every register and SRAM clock pin, not from
``report_clock_skew``.

The final tree is ``flow/hooks/clock_trunk.tcl`` and ``flow/hooks/clock_macros.tcl``, commit 9e3d840:

* A trunk of ``sg13g2_buf_16`` runs from the south-centre port to a split in the middle of the band, midway between the outer
  banks, and each arm makes two hops of about 737 um to a branch point between its two banks. A three-hop loop feeds the centre
  tap, so that it matches the arms in stages and in wire.
* Each tap drives up to five branch buffers: plain flops, clock gates with at most 8, 9 to 32 and more than 32 loads, and the
  bank's four SRAM clock pins, which are driven straight from their buffer. The tree builder makes the local trees below the
  branches (``-clk_nets``), with at most 8 loads a net.
* After the tree, a trial global route gives each branch a correction from the estimate, and the early branches are padded with
  delay cells in two rounds, never past the latest one. The SRAM branches aim at 0.24 ns (slow) and 0.11 ns (fast) ahead of the
  mean arrival at their banks' 152 registers.
* Clocks route on Metal4 and Metal5, and the tree is timed with Metal4's resistance and capacitance before repair.

.. list-table:: Tries on R3's placement, core_clk arrivals in ns (min to max, skew)
   :header-rows: 1

   * - Try
     - Change
     - Global route, slow
     - Global route, fast
     - SRAM lead, slow / fast
     - SRAM input hold, slow / fast
   * - R3
     - stock tree
     - 2.049 to 2.607, 0.557
     - 1.000 to 1.349, 0.349
     - -0.157 to 0.189 / -0.036 to 0.183
     - -0.072 / -0.106
   * - T1
     - trunk with four hops an arm, balanced at the estimate
     - 1.948 to 2.380, 0.432
     - 0.878 to 1.150, 0.272
     - not read
     - not repaired
   * - T2
     - two hops an arm
     - 1.882 to 2.389, 0.507
     - 0.917 to 1.208, 0.291
     - 0.07 to 0.23 / 0.08 to 0.15
     - +0.203 / +0.036
   * - T3
     - correction from a trial global route, clocks on Metal2 to Metal5
     - 1.935 to 2.395, 0.460
     - 0.900 to 1.125, 0.225
     - 0.07 to 0.23 / 0.08 to 0.15
     - +0.197 / +0.093
   * - T4
     - as T3, clocks on Metal4 and Metal5
     - 1.892 to 2.247, 0.355
     - 0.852 to 1.050, 0.198
     - 0.24 to 0.29 / 0.11 to 0.14
     - +0.042 / +0.022
   * - T5
     - two balance rounds
     - 2.031 to 2.478, 0.447
     - 0.926 to 1.146, 0.220
     - 0.23 to 0.32 / 0.10 to 0.14
     - +0.052 / +0.031
   * - T7
     - two rounds, no overshoot
     - 1.723 to 2.166, 0.443
     - 0.797 to 1.015, 0.218
     - 0.28 to 0.35 / 0.13 to 0.15
     - +0.055 / +0.025
   * - T8
     - as T7, Metal4 wire values before repair
     - 1.719 to 2.166, 0.447
     - 0.792 to 1.016, 0.224
     - 0.28 to 0.36 / 0.13 to 0.16
     - +0.231 / +0.100
   * - T9
     - final files
     - 1.815 to 2.166, 0.352
     - 0.817 to 1.016, 0.199
     - 0.224 to 0.271 / 0.099 to 0.131
     - +0.250 / +0.102

Causes
------

Balancing on the placement estimate did not survive global routing. Left to choose, the router put the east arm on Metal3 and
the west arm on Metal5, which made about 0.27 ns between the arms, and long branch nets changed layer between routes by 0.1 to
0.2 ns. Holding clocks to Metal4 and Metal5 and correcting each branch from a trial global route removed both. Two rounds with
an allowance to overshoot crept up by 0.2 ns (T5), so the rounds now never pass the latest branch.

In T9 the registers alone spread over 0.232 ns (slow) and 0.158 ns (fast), and the rest of the skew is the SRAM lead. The lead
can stay within 0.1 to 0.3 ns at both corners only if it is at least 0.22 ns at the slow corner, and bank 3 leads by 0.099 ns
at the fast corner, at the edge of the window. No clock net has more than 8 loads. The tree has 1,930 ``buf_16``, 39 ``buf_1``
and 14 delay cells on core_clk.

Not checked in these tries: setup at global route (-0.419 ns in T9 against -0.475 ns for R3 read the same way, both before
extraction), line_clk, whose gated branches are no longer balanced with ``-clk_nets`` (0.332 ns against 0.324 ns), and shift
mode. The CTS stage takes about 10 minutes in place of 3.5, for the two trial global routes. The routed result is run R5.
