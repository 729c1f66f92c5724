Release 1.4 clock leaves to clock gates, trial T10 and runs R20 and R21
=======================================================================

Run R19 built release 1.4 and ended in SIGNOFF PASS, but the project's clock tree script read ``core_clk``'s skew at
0.615 ns at the slow corner, over the specification's 0.6 ns (the record of runs R18 and R19).
The latest sinks were THRESHOLD rows behind their row clock gates, whose leaf the clock stage had made an
``sg13g2_buf_4``.
Commit de977dd makes the clock stage size a free-running leaf that drives clock gates as ``sg13g2_buf_8`` in 1.4
(``ORIOLE_GATE_LEAF_MASTER`` in ``respin/respin.mk``); without that setting the stage keeps 1.2's sizes.
No input of synthesis, placement, the trees, routing or the ECO stage changed.

Trial T10, the clock stage again on R19's repaired database
-----------------------------------------------------------

The clock stage of commit de977dd ran on R19's build, from the ECO stage's database, which it copies and leaves as it
is (``make respin-flow`` with the ECO stage's GDS and stamp given as old, so that only the clock stage ran).
It ran in R19's clone of commit 46d8f77 with the two files that commit de977dd changes copied in, a few minutes before
that commit was made; their content is the commit's.
It took 12 minutes on 8 threads.
Its log, against R19's::

    R19:  ECO: 3656 clock cells, 704 to resize (sg13g2_buf_8 126 sg13g2_buf_4 574 sg13g2_dlygate4sd1_1 4), 75 dummy loads to remove
    T10:  ECO: 3656 clock cells, 704 to resize (sg13g2_buf_8 203 sg13g2_buf_4 497 sg13g2_dlygate4sd1_1 4), 75 dummy loads to remove
    R19:  ECO repaired: slow corner, setup WNS 0.291 ns, hold WNS 0.142 ns
    T10:  ECO repaired: slow corner, setup WNS 0.273 ns, hold WNS 0.167 ns
    both: ECO repaired: fast corner, setup WNS 2.766 ns, hold WNS 0.034 ns
    both: ECO: 741 nets to route again

So 77 leaves that drive clock gates became ``sg13g2_buf_8``, the detailed route ended with 0 violations and the antenna
check with 0 nets.
``signoff run --only timing -j 4`` on the result, and the clock tree script on that run's extraction::

    func   slow     core_clk    6949   2.028   2.528   2.282   0.500      16  2.089 to 2.253  met
    func   typical  core_clk    6949   1.318   1.629   1.474   0.311      16  1.337 to 1.425  met
    func   fast     core_clk    6949   0.907   1.103   1.007   0.196      16  0.914 to 0.962  met
    clock_tree: PASS, 24 clock readings within 0.6 ns of skew and 2.7 ns of insertion delay

The timing groups passed (parasitics, electrical, corners, slack), with setup +0.270 ns (``core_clk``, ``func``, slow)
and hold +0.033 ns (``core_clk``, fast).
``signoff run --only power -j 4`` passed with 33.619 mW on the workload run (limit 34.0 mW) and 11.205 mW of clock power
(limit 12.0 mW), against R19's 33.237 and 10.823 mW.
T10 was a trial to judge the change before the clean run; it is not a sign-off, and its database is not the release's.

Run R20, the clean make signoff
-------------------------------

R20 is ``make signoff RESPIN_SIGNOFF_FLAGS=--record`` in a fresh clone of commit de977dd with an empty build folder.
It started at 15:59 and ended at 18:51 (2 h 52 min), with ``signoff: PASS, all 8 steps passed``.

The build took 1 h 31 min on 8 threads, with trial T10's timing and power runs (4 threads) beside it for the first hour:
synthesis 1 min, floorplan and placement 8 min, clock trees 7 min, routing 48 min (detailed routing 42 min), the final
reports 4 min, the ECO stage 3.5 min and the clock stage 21 min.
Synthesis, placement, the trees, the routed database and the ECO stage's database are equal byte for byte to R19's, and
the final database is equal byte for byte to T10's (``cmp`` of ``1_2_yosys.v``, ``3_place.odb``, ``4_cts.odb``,
``5_route.odb``, ``respin/6_final.odb``, ``respin_eco/6_final.odb``, ``respin_clock/6_final.odb`` and
``respin_clock/6_final.v``).
The clock stage's log reads as T10's above: 77 leaves to clock gates ``sg13g2_buf_8``, one hold buffer, 741 nets routed
again, 0 detailed-route violations and 0 antenna violations.

Sign-off
--------

``signoff run -j 12 --record signoff/oriole_qm_respin.toml`` took 73 minutes::

    PASS  slack        42 of 42 items passed, 1864 s
    PASS  lvs          10 of 10 items passed, 2123 s
    PASS  coverage     3 of 3 items passed, 3487 s
    PASS  bench        18 of 18 items passed, 3492 s
    PASS  power        6 of 6 items passed, 3659 s
    PASS  clocks       28 of 28 items passed, 3667 s
    PASS  gatesim      24 of 24 items passed, 3726 s
    PASS  mutants      2 of 2 items passed, 3902 s
    PASS  rtl          7 of 7 items passed, 3957 s
    PASS  drc          3 of 3 items passed, 4376 s
    PASS  goals        12 of 12 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS oriole_qm_respin: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` wrote 1.4's rows again; against R19's, five changed: setup slack 0.294004 to 0.269709 ns, hold slack
0.03329 to 0.033279 ns, power 33.2367 to 33.6187 mW, cell area 981,899 to 982,597 um2, wire length 3.85844e+06 to
3.8584e+06 um.
The bench's twelve runs took 37.1 s on the RTL (``rtl_simulation_s``), and signoff wrote no note on their time.

The project's own checks then passed on the database::

    utilization: 53.30% (standard cells 23.94%, macros 29.36%), target 53.0% +- 1.0%
    func   slow     core_clk    6949   2.028   2.528   2.282   0.500      16  2.089 to 2.253  met
    func   typical  core_clk    6949   1.318   1.629   1.474   0.311      16  1.337 to 1.425  met
    func   fast     core_clk    6949   0.907   1.103   1.007   0.196      16  0.914 to 0.962  met
    clock_tree: PASS, 24 clock readings within 0.6 ns of skew and 2.7 ns of insertion delay
    SCAN SHIFT PASS
    reset_xcheck: PASS, 41 checks
    check_floorplan: all targets met

The scan shift passed through all 16 chains (8,349 scan flip-flops).
The skew of the other clocks at the slow corner is 0.203 ns (``line_clk``; R19 0.139), 0.135 ns (``lan_clk``) and
0.016 ns (``apb_clk``).
``line_clk``'s earliest sink is now a line FIFO entry at 1.323 ns, where in R19 such an entry was the latest at
1.537 ns; whether those entries lie behind one of the resized leaves was not traced.
The views were written from the database and read back, 26 of 26 checks passing.
``build/views/source.txt`` names commit de977dd "with uncommitted changes": the one change in the clone was
``runs/signoff.csv``, which ``--record`` had written earlier in the same run.

.. list-table:: Release 1.4, R19 against R20
   :header-rows: 1

   * - Figure
     - R19 (46d8f77)
     - R20 (de977dd)
   * - Setup, worst (func, slow)
     - +0.294 ns
     - +0.270 ns
   * - Hold, worst (fast)
     - +0.033 ns
     - +0.033 ns
   * - ``core_clk`` skew, slow (project script)
     - 0.615 ns, over 0.6
     - 0.500 ns
   * - Latest clock sink, slow (project script)
     - 2.643 ns
     - 2.528 ns
   * - Power, workload run, typical
     - 33.237 mW
     - 33.619 mW
   * - Clock network power
     - 10.823 mW
     - 11.205 mW
   * - Placed cells and area (signoff)
     - 49,833, 981,899 um2
     - 49,833, 982,597 um2
   * - Utilization
     - 53.28%
     - 53.30%
   * - Static IR drop, worst rail
     - 0.057% (VSS)
     - 0.060% (VDD)
   * - Coverage, lines and branches
     - 99.6%, 98.8%
     - 99.6%, 98.8%
   * - Mutants caught, all and control
     - 90%, 90%
     - 90%, 90%

The 77 stronger leaves cost 0.38 mW of clock power, all of the rise; the power stays under its 34.0 mW and the clock
network under its 12.0 mW.
The worst setup path now runs from ``commit_queue[2]`` to ``u_queue_table.avail[45]`` with +0.270 ns, where R19's ran from
``request_queue[1]`` to ``u_free_stack.free_map[44]`` with +0.294 ns (signoff's ``func`` slow report); why its capture
clock moved was not traced.

CI
--

``.ci/run`` in a fresh clone of de977dd with an empty HOME, started after R20 ended, passed 9 of 9 steps in 1,519 s: the
mutants 1,519 s, coverage 1,327 s, the bench 1,292 s and the flow through placement 412 s.
Only the layout picture's short run shared the machine with it.

Run R21, the release bars
-------------------------

R21 is ``signoff run signoff/oriole_qm_respin.toml --release -j 12`` in R20's clone, moved to commit f645f1d (which adds
R20's record rows and changes no input of the build), on R20's build, with its own output folder.
It took 62 minutes and passed every check, ``record`` comparing R20's rows::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS oriole_qm_respin: 30 passed; not applicable: frozen, rebuilt, levels, faults

What was not run or not checked
-------------------------------

- The clock stage's setting is one size for every leaf to clock gates; no smaller size or single-leaf change was tried,
  since the skew met its limit with 0.1 ns to spare on the first trial.
- 1.4's timing models were not compared with 1.3's line by line.
- The fault of design review row H5 is not mended, and its bench run is kept outside 1.4's bench.
