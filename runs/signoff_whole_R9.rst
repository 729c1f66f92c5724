Runs R8 and R9, and the sign-off of release 1.0
================================================

R8 and R9 take the flow from synthesis to the ECO's GDS in a fresh clone with an empty build folder, on the frozen RTL
(commit 08d4f04) and outline, with 8 threads for every flow stage.

Changes since R7
----------------

- ``flow/hooks/gated_balance.tcl`` (commit c970e22) delays line_clk's free registers to the mean of its gated rows.
  The tree builder had left the 132 free registers of the line side (pointers, synchronizers, packer) 0.41 ns ahead of
  the 1,072 registers behind the 16 row gates of the line FIFO: the gated sinks sit one clock gate and one buffer level
  deeper (R7's tree report, slow corner estimate: line_clk 0.972 to 1.385 ns). One ``sg13g2_dlygate4sd1_1`` in front of
  the buffer that carries all free registers brought the tree report to 1.235 to 1.340 ns (0.105 ns) at the slow corner
  and 0.067 ns at the fast one; the other clocks did not change.
- The ECO prints setup and hold WNS per corner before and after its repair (c970e22), for the correlation below.
- ``flow/hooks/scan_stitch.tcl`` keeps each synchronizer's two stages in one slab (commit 0f42359, after R8).

Run R8
------

R8 is the flow of commit c970e22. It took 84 minutes beside other runs. The ECO read setup +0.346 ns and hold
+0.081 ns with the scaled final extraction, repaired 2 slew violations and routed to 0 violations.
``signoff run -j 6`` ran whole on it in 88 minutes (in a clone without the locked limits beside it, so ``lock`` was not
applicable) and gave SIGNOFF FAIL:

.. code-block:: text

   FAIL  crossings    10 of 11 items passed, 1492 s
           fail synchroniser/u_egress_fifo.u_write_gray_sync.d: u_egress_fifo.read_binary[4] to
           u_egress_fifo.u_read_gray_sync.stage1[4]: stage 1 of 2 (u_egress_fifo.u_read_gray_sync.stage1[4]) must feed
           one flip-flop of its own clock and nothing else, and feeds scan_out[7], u_egress_fifo.read_gray_synced[4]
   FAIL  record       21 of 22 items passed, 0 s
           fail setup_slack_ns: 0.30623, recorded as -0.25231 (within 0.174)
   SIGNOFF FAIL oriole_qm (not signed off): 27 passed; failed: crossings, record; not applicable: lock, frozen,
   rebuilt, levels, faults

The record check failed only because R8 was not run with ``--record`` and its setup slack moved from R6's -0.252 ns to
+0.306 ns. The crossings miss is real. The scan stitching cuts each domain's flops into slabs by location before it
orders each slab, and it can place a second stage behind its first stage only within one slab. The read pointer
synchronizer's bit 4 of the egress FIFO had its first stage at the east end of chain 7's slab and its second stage in
chain 8's, so the first stage ended chain 7 and fed ``scan_out[7]`` as well as its second stage. The chain report of R7
shows the same end (``Scan chain 7 ... to u_egress_fifo.u_read_gray_sync.stage1[4]``), so R7 would have failed the same
check; R6's placement had put both stages in one slab. Since commit 0f42359 a second stage joins its first stage's
slab; on R8's placed database chain 7 then ends on a link table register and no synchronizer's first stage ends a chain.

Every other check of R8 passed, DRC and LVS among them: setup +0.306 ns (slow, ``func``), hold +0.082 ns (fast), 47,658
placed cells, utilization 53.24%, IR drop 0.081% (0.967 mV), power 42.1 mW. A ``make signoff`` started on commit 645314c
(the same flow as R8) was stopped at its signoff step once R8's crossings miss was known.

Run R9
------

R9 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 0f42359 with an empty build folder: the flow
to GDS, the ECO, ``signoff run -j 8 --record`` whole in ``func`` and ``shift`` at the slow, typical and fast corners,
the hand-off views and their readback, and the project's own checks.

The run took 73 minutes for the flow and the ECO, and signoff 74 minutes beside the release run below.
The ECO read, per corner, with the flow's final extraction scaled as signoff scales it:

.. code-block:: text

   ECO before: slow corner, setup WNS 0.287 ns, hold WNS 0.177 ns
   ECO before: fast corner, setup WNS 2.699 ns, hold WNS 0.002 ns
   ECO repaired: slow corner, setup WNS 0.287 ns, hold WNS 0.259 ns
   ECO repaired: fast corner, setup WNS 2.699 ns, hold WNS 0.057 ns
   ECO: 0 resized cells free to move
   ECO: 1187 nets to route again

The new slab split moved a few flops between core_clk chains, and the ECO's hold repair covered the shift paths that this
created (fast corner hold +0.002 ns before repair). signoff's verdict, from its own log:

.. code-block:: text

   PASS  crossings    11 of 11 items passed, 1601 s
   PASS  slack        42 of 42 items passed, 2498 s
   PASS  drc          3 of 3 items passed, 4421 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS oriole_qm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   views: PASS, every view written and read back

``runs/signoff.csv`` is this run's record, written by ``--record``. The summary of ``make signoff``:

.. code-block:: text

   step             result     time  detail
   signoff          PASS     73m46s  SIGNOFF PASS oriole_qm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   views            PASS      3m35s  views: PASS, every view written and read back
   utilization      PASS      0m03s  utilization: PASS
   clock_tree       PASS      4m32s  clock_tree: PASS, 24 clock readings within 0.6 ns of skew and 2.7 ns of insertion delay
   scan_shift       PASS      0m37s  SCAN SHIFT PASS
   reset_xcheck     PASS      0m00s  reset_xcheck: PASS, 41 checks
   check_floorplan  PASS      0m13s  check_floorplan: all targets met

Utilization is 53.25% (standard cells 23.89%, macros 29.36%). The views' readback passed all 26 checks; in the Liberty
models the worst interface setup slack is +0.846 ns at the slow corner (``lan_tx_ready``, egress input) and the worst hold
+0.158 ns at the fast corner (``apb_paddr[9]``), read with ideal clocks. The signoff run also gave: IR drop 0.082%
(0.979 mV), power 42.1 mW at the typical corner (an estimate), 47,649 placed cells, 3.73 m of wire, mutants 90% over all
modules and 90% in control, line coverage 98.6% and branch coverage 97.8%, and the gate-level bench passed on the routed
netlist.

.. list-table:: Figures before and after
   :header-rows: 1

   * - Figure
     - R6 (605b6fb)
     - R7 (ed3e334, partial run)
     - R9 (0f42359)
   * - Setup, slow corner, ``func``
     - -0.252 ns
     - +0.278 ns
     - +0.278 ns
   * - Hold, fast corner
     - +0.047 ns
     - +0.055 ns
     - +0.057 ns
   * - line_clk skew, slow corner (``scripts/clock_tree.sh``)
     - 0.275 ns
     - 0.443 ns
     - 0.136 ns
   * - Placed cells, cell area
     - 47,130, 971,927 um2
     - 47,609, 979,622 um2
     - 47,649, 980,393 um2
   * - Utilization
     - 53.04%
     - 53.23%
     - 53.25%
   * - IR drop, power
     - 0.09%, 42.1 mW
     - not run
     - 0.082% (0.979 mV), 42.1 mW
   * - Verdict
     - SIGNOFF FAIL
     - partial
     - SIGNOFF PASS

ECO and signoff
---------------

The ECO times the flow's own extraction of the database before its repair, with signoff's capacitance scales, and then
routes again every net that it touched or that reaches a macro pin or a port (1,187 nets in R9). signoff extracts the
database that comes out. The two readings of R9:

.. list-table:: Worst slack, ECO after its repair against signoff (ns)
   :header-rows: 1

   * - Corner
     - Setup, ECO
     - Setup, signoff
     - Hold, ECO
     - Hold, signoff
   * - slow
     - +0.287
     - +0.278
     - +0.259
     - +0.258
   * - fast
     - +2.699
     - +2.674
     - +0.057
     - +0.057

R8 read +0.346 ns setup at the slow corner in the ECO against +0.306 ns in signoff, and hold +0.081 against +0.082 ns.
The ECO's setup reading has been 4 to 40 ps optimistic, and its hold reading within 1 ps. The ECO repairs setup with a
margin of 0.05 ns, so it can leave up to about 0.01 ns of setup margin at sign-off in the worst case seen.

line_clk skew
-------------

``scripts/clock_tree.sh`` on R9 with signoff's parasitics, per mode and corner (earliest to latest register or macro
clock pin):

.. list-table:: line_clk on R9 (ns); both modes read the same
   :header-rows: 1

   * - Corner
     - Earliest
     - Latest
     - Skew
   * - slow
     - 1.149
     - 1.285
     - 0.136
   * - typical
     - 0.729
     - 0.831
     - 0.102
   * - fast
     - 0.481
     - 0.567
     - 0.086

The other domains at the slow corner: core_clk 0.464 ns (1.856 to 2.320 ns, the SRAM clock pins at 1.856 to 2.074 ns),
lan_clk 0.044 ns, apb_clk 0.020 ns; all 24 readings are within the 0.6 ns and 2.7 ns limits.

Release run
-----------

``signoff run -j 6 --release signoff/oriole_qm.toml`` ran on the same build, in a second clone of commit 0f42359, beside
R9's signoff run. Its record check compares with ``runs/signoff.csv``, which only R9's run writes, so the release run was
held (SIGSTOP on its main process) from 20:13 to 20:35, when R9's run had written the record, and resumed; the checks
that were running as child processes went on meanwhile. No figure or file of the release run was changed.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1465 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS oriole_qm: 30 passed; not applicable: frozen, rebuilt, levels, faults

A release of over 10,000 cells leaves out the kit's extra DRC rules, which R9's own run checked and passed.

Not run or not checked
----------------------

- ``make views`` was not run again on R9's build: the views are those that ``make signoff`` wrote after its signoff
  step. Their ``source.txt`` names commit 0f42359 "with uncommitted changes", because ``--record`` had just rewritten
  ``runs/signoff.csv`` in that clone.
- ``make signoff-selftest`` and ``make views-selftest`` were run on R9's build: the utilization script caught the placed basis, the clock tree script the late macro clock, and the readback the stale pin in the func constraints (1 of 26 checks failed), as each must.
- Density was not checked by signoff's DRC (its own note), and the SRAMs are black boxes to it.

