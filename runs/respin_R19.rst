Release 1.4 new layout, runs R18 and R19
========================================

Release 1.4 mends four faults of 1.3's RTL and is a new layout of the mended RTL, made with 1.0's flow, constraints and
hooks from synthesis, 1.0's ECO stage on the routed design and 1.2's clock buffer sizing stage (``respin/respin.mk``).
Run R19 is ``make signoff RESPIN_SIGNOFF_FLAGS=--record`` in a fresh clone of commit 46d8f77 with an empty build
folder, which builds 1.4 to GDS, signs it off, runs the project's own checks and writes the views.
Run R18 took the same flow on 1.3's RTL before the mends were ready, to judge the new layout early.

The mends and their tests
-------------------------

The RTL patch and the bench patch came from one change for each fault, each with a bench task written from the
interface description and the specification and run on 1.3's RTL before the mend.
The two new runs of 1.4's bench on 1.3's RTL (the bench built by signoff's Verilator command with 1.3's RTL files in
place of 1.4's, seed 1)::

    3851.0 ns ERROR write cut 8.0 ns after edge 3, core phase 0/9, other write 41c = 007: THRESHOLD[7] reads 007, expected 800
    BENCH FAIL 30 errors in test=apb_reset_access

    4511.0 ns ERROR empty request behind the 264-byte packet of queue 0: FREE_PAGES reads 127, expected 128
    211913.3 ns ERROR header 12, request 5: 4 transfers, expected 3
    287411.0 ns ERROR header -5 line cycles from the request: OCCUPANCY[34] reads 35, over its threshold of 30
    BENCH FAIL 99 errors in test=request_faults

On 1.4's RTL both pass, with the ten runs of 1.3, in signoff's ``bench`` (18 of 18 items, twelve runs in 42 s).
The workload, throughput and stop and restart runs print the same figures as on 1.3: the workload run ends at
149,711 ns with 138 packets each way, 996 and 1,000 words per 1,000 core cycles, a worst first-word latency of 7 cycles,
and 22 restarts of each clock in 17,887 ``lan_clk`` cycles.

A review of the mends against the requirements, the specification and the RTL, with directed simulations of its own,
found no case that breaks them, but an older fault in the same release check (row H5 of the ORIOLE-QM design review):
in the squash cycle of a request that is too long for a packet that starts behind a page link, the start stands in the
sixth entry of the start log, which the check does not read, so a waiting rollback notice can release the page that the
restart will read.
``tests/cases/respin_linked_release.patch`` adds the review's run ``rv_linked``, which fails on 1.3's and 1.4's RTL.
1.4 does not mend it. The review also corrected two sentences of the documents (row H6).

Run R18, the layout on 1.3's RTL
--------------------------------

R18 ran ``make respin-flow`` in the working checkout with the make rules that commit 46d8f77 later holds and no patch of
1.4, so on 1.3's RTL, beside the mends' bench runs.
It showed that 1.0's flow and hooks close a new layout of this design and that 1.2's clock stage finds the tree that it
expects:

.. list-table::
   :header-rows: 1

   * - Step
     - core_clk setup WNS (slow)
     - Hold WNS (fast)
     - Note
   * - Placement
     - +0.282 ns
     - not repaired yet
     - ideal clocks
   * - Clock trees
     - +0.071 ns
     - +0.100 ns
     - after the post-tree repair
   * - Routed (flow's own report)
     - +0.49 ns
     - 
     - no global-route overflow, 0 detailed-route violations
   * - ECO stage
     - 
     - 
     - ``ECO: nothing to repair``
   * - Clock stage
     - 
     - 
     - 657 clock buffers resized, 53 dummy loads removed, 2 hold buffers added, 695 nets routed again

R18 was stopped in the clock stage's detailed route, to free its 8 threads for R19, and was not signed off.

Run R19, the layout of 1.4
--------------------------

The build took 1 h 46 min on 8 threads, beside CI and the review's simulations: synthesis 1 min, floorplan and placement
12 min, clock trees 9 min, routing 55 min (detailed routing 44 min with its antenna rounds), the final reports 4 min,
the ECO stage 4 min and the clock stage 21 min.

.. list-table::
   :header-rows: 1

   * - Step
     - core_clk setup WNS (slow)
     - Hold WNS (fast)
     - Note
   * - Placement
     - +0.303 ns
     - not repaired yet
     - ideal clocks
   * - Clock trees
     - +0.091 ns
     - +0.098 ns
     - after the post-tree repair
   * - Routed (flow's own report)
     - +0.62 ns
     - 
     - no global-route overflow (Metal2 and Metal3 at 24% of their resources in all), 0 detailed-route violations
   * - ECO stage, on the flow's extraction scaled per corner
     - +0.255 ns
     - +0.052 ns
     - ``ECO: nothing to repair``, no slew or capacitance miss
   * - Clock stage, resized
     - +0.291 ns
     - +0.005 ns
     - 704 clock buffers resized (574 to ``sg13g2_buf_4``, 126 to ``sg13g2_buf_8``, 4 delay cells), 75 dummy loads removed
   * - Clock stage, repaired
     - +0.291 ns
     - +0.034 ns
     - 1 hold buffer added, 741 nets routed again

Sign-off
--------

``signoff run -j 12 --record signoff/oriole_qm_respin.toml`` on R19's database took about 90 minutes::

    PASS  slack        42 of 42 items passed, 170 s
    PASS  equiv        6 of 6 items passed, 1768 s
    PASS  bench        18 of 18 items passed, 3188 s
    PASS  gatesim      24 of 24 items passed, 4199 s
    PASS  mutants      2 of 2 items passed, 4641 s
    PASS  power        6 of 6 items passed, 5202 s
    PASS  drc          3 of 3 items passed, 5262 s
    PASS  goals        12 of 12 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS oriole_qm_respin: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks then ran on the database.
Utilization (53.28%), the scan shift through all 16 chains, the four-state reset check (41 checks) and the floorplan and
scan targets passed.
The clock tree script failed on ``core_clk`` at the slow corner, in both modes::

    func   slow     core_clk    6949   2.028   2.643   2.323   0.615      16  2.089 to 2.253  FAIL, skew over 0.6
    clock_tree: note func slow core_clk, earliest g_bank[0].u_bank.write_data[17]$_DFF_P_/CLK at 2.028 ns, latest u_queue_table.g_threshold[26].row_threshold[6]$_DFF_PN0_/CLK at 2.643 ns
    clock_tree: FAIL, 2 of 24 clock readings over the limits

The latest sinks are THRESHOLD rows behind their row clock gates, and the earliest a bank's write-data flip-flops.
The skew is 0.374 ns at the typical corner and 0.231 ns at the fast one, and signoff's own port-skew and clock-slew
items pass.
A timing report of the two sinks on signoff's slow extraction (OpenROAD, ``report_checks -format full_clock_expanded``)
shows where the late branch spends its time::

    0.196    1.796 ^ clkbuf_split_2_1/X (sg13g2_buf_8)
    0.371    2.168 ^ clkbuf_4_12__f_clknet_tap_bank1_gates/X (sg13g2_buf_4)
    0.338    2.506 ^ u_queue_table.g_threshold[26].u_gate.u_cell/GCLK (sg13g2_slgcp_1)
    0.173    2.679 ^ clkbuf_0_u_queue_table.g_threshold[26].row_clock/X (sg13g2_buf_16)
    0.129    2.808 ^ clkbuf_1_1__f_u_queue_table.g_threshold[26].row_clock/X (sg13g2_buf_16)

The clock stage makes every leaf that drives flip-flops or clock gates an ``sg13g2_buf_4``, and the leaf to this group of
row clock gates then takes 0.371 ns, where the leaves to flip-flops take 0.16 to 0.19 ns.
An estimate with the clock tree script's ``--edit`` option and ``tests/cases/clock_tree_gate_leaves_buf8.tcl``, which
sizes every ``sg13g2_buf_4`` that drives a clock gate to ``sg13g2_buf_8`` on R19's database and extraction, read the latest
``core_clk`` sink at 2.525 ns and a skew of 0.497 ns at the slow corner.
It keeps the wires as they were, so it is not a run, but it points at the fix: a scripted ECO on the routed database that
keeps the leaves to clock gates stronger, then a clean ``make signoff``. The miss stands in ``signoff/pending``.
The views were written from the database and read back, 26 of 26 checks passing, and the whole run took 3 h 21 min and
ended with ``signoff: FAIL, 1 of 8 steps failed``.

.. list-table:: Release 1.3 (R15) against release 1.4 (R19)
   :header-rows: 1

   * - Figure
     - 1.3, R15
     - 1.4, R19
   * - Setup, worst (func, slow)
     - +0.256 ns
     - +0.294 ns
   * - Hold, worst (func, fast)
     - +0.053 ns
     - +0.033 ns
   * - ``core_clk`` skew, slow (project script)
     - 0.525 ns (R16)
     - 0.615 ns, over 0.6
   * - Latest clock sink, slow (project script)
     - 2.452 ns (R16)
     - 2.643 ns
   * - Power, workload run, typical
     - 32.504 mW
     - 33.237 mW
   * - Clock network power
     - 10.237 mW
     - 10.823 mW
   * - Placed cells and area (signoff)
     - 48,355, 970,352 um2
     - 49,833, 981,899 um2
   * - Utilization
     - 53.00%
     - 53.28%
   * - Static IR drop, worst rail
     - 0.066%
     - 0.057%
   * - Synthesized cells
     - 43,967
     - 46,005
   * - Coverage, lines and branches
     - 98.6%, 97.8%
     - 99.6%, 98.8%
   * - Mutants caught, all and control
     - 90%, 90%
     - 90%, 90%

The power rises by 0.73 mW, 0.59 mW of it in the clock network. The breakdown by class was not compared with 1.3's.

What was not run or not checked
-------------------------------

- The clock tree script's miss was not repaired in R19. Commit de977dd sizes the leaves to clock gates
  ``sg13g2_buf_8`` in the clock stage, and run R20 then passed it (``runs/respin_R20.rst``).
- CI passed 9 of 9 steps, but in 2,254 s alone on the machine at acc49b7 (2,190 s at 46d8f77 beside R19's build), over
  its aim of about 20 minutes, because each bench build takes over 30 minutes.
- 1.4's timing models were not compared with 1.3's line by line.
- The admission window after a packet that starts behind a page link (20 edges) comes from the RTL and the review's
  simulation, not from the bench.
- The fault of row H5 is not mended, and its bench run is kept outside 1.4's bench.

