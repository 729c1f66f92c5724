Release 1.5: the mend of the linked release, runs R22 to R24, trials T11 and T12
================================================================================

Commit a6ce603 makes release 1.5: in the cycle in which a request of the wrong length cancels a start behind a page
link, the sixth entry of the reader's start log holds the release check of its queue (the specification, Releasing
the last page, and Release 1.5).
Its bench patch adds the task ``linked_release`` to the run ``request_faults``: queue 9, a 124-byte packet that fills
its page, a 12-byte packet behind the link, a 60-byte packet cut after one word, and a request of length 20 for the
12-byte packet 0 to 24 line cycles after the cut packet's header, followed by a packet of queue 9 or of queue 12; 50
cases, each ending with a check of FREE_PAGES.

The bench on 1.4's and on 1.5's RTL
-----------------------------------

Before the layout runs, ``make respin-bench`` (``signoff run -j 2 --only lock,design,bench``) ran on two copies of
commit a6ce603, one without ``3_rtl_linked_release.patch`` (1.4's RTL with 1.5's bench) and one whole, beside R22's
build (R22)::

    1.4's RTL:  FAIL  bench        17 of 18 items passed, 1892 s
                      fail run/test=request_faults: BENCH FAIL watchdog in test=request_faults
    1.5's RTL:  PASS  bench        18 of 18 items passed, 1950 s
                      note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow

On 1.4's RTL the first miss is the case with the request 4 line cycles after the cut packet's header, followed by a
packet of queue 9::

    319651.0 ns ERROR model: LAN packet of 4 transfers (header 003c0009) against packet 275 of queue 9: transfer 0 is 003c0009, expected 000c0009
    1321791.0 ns ERROR queue 9, request 4 line cycles after the cut packet, then queue 9: FREE_PAGES reads 127, expected 128

The 12-byte packet itself was sent with its 4 transfers, then the later packet of queue 9 with the cut packet's
header, the packet of queue 10 with queue 11's header, and the bench then waited for packets that never came until its
watchdog. In a development run of the task alone after power-up, where the clocks stand at other phases, the miss at the same
delay began instead with a wrong third transfer of the 12-byte packet.
On 1.5's RTL all 50 cases and the rest of the run passed; ``request_faults`` took 423 us of simulated time and 3.6 s
(R20: 300 us, 2.6 s).
The 46 s of all runs were read with the machine loaded by R22's routing on 8 threads; one run ran at half its usual
speed.

A first try put the case in a run of its own, ``linked_release``; signoff's ``design`` check failed it (``bench/runs:
13 runs (at most 12)``), so the case went into ``request_faults`` before any layout run went past synthesis.

Run R22, the first clean make signoff, stopped
----------------------------------------------

R22 was ``make signoff RESPIN_SIGNOFF_FLAGS=--record`` in a fresh clone of commit a6ce603 with an empty build folder.
It was stopped in the clock stage, after 1 h 27 min, because the setup miss below would fail signoff's ``slack``.
Global routing read a worst setup slack of -0.22 ns by the flow's own report (R20: -0.01 ns).
The ECO stage, on the flow's extraction scaled to signoff's slow corner::

    ECO before: slow corner, setup WNS -0.261 ns, hold WNS 0.158 ns
    ECO repaired: slow corner, setup WNS 0.035 ns, hold WNS 0.174 ns     (estimate; RSZ-0062 unable to repair all)
    clock stage, before (extraction after the ECO's routing): slow corner, setup WNS -0.069 ns
    clock stage, resized: slow corner, setup WNS -0.083 ns

OpenSTA on the clock stage's starting database and its scaled extraction gave the worst paths, all from
``request_queue[0]``: to ``u_free_stack.free_map[71]`` (-0.069 ns), ``free_map[87]`` (-0.063 ns) and
``u_dequeue.current_left[0]`` (-0.062 ns). Each passes an ``sg13g2_a221oi_1``, the one drive of that gate, which drives
0.083 pF of wire to an ``sg13g2_buf_8`` that placement had put far away::

    1    0.083    1.658    1.426    6.074 ^ _37255_/Y (sg13g2_a221oi_1)
    2    0.011    0.094    0.465    6.540 ^ place18816/X (sg13g2_buf_8)

The stage's setup repair had tried to buffer that net and failed (``RSZ-0075 makeBufferedNet failed``).
The path is the release check of the last page: the request register's queue against the checked queue, the release,
and the free stack's map; 1.5 adds one term of the log to that check.
At the slow corner 6 pins had a transition over 1.6 ns, 24 over 1.4 ns, 124 over 1.2 ns, 367 over 1.0 ns and 1,101
over 0.8 ns, none over the library's limit.

Trials T11 and T12, the ECO stage with a transition limit
---------------------------------------------------------

Commit 0e30690 gives the ECO stage an optional transition limit for its own session (``ORIOLE_ECO_MAX_SLEW``), so that
its design repair buffers those nets; the constraints that it writes back are the ones it read.
Both trials ran the ECO stage on R22's routed database (before its ECO stage), at 6 threads:

- T11, limit 0.8 ns: 1,101 pins over the limit before, 231 after, 504 resized cells, and setup -0.064 ns by the stage's
  estimate, worse than R22's. It was stopped, and commit 5bfb05a sets 1.4 ns instead.
- T12, limit 1.4 ns: 24 pins over the limit before and 2 after, 56 resized cells, setup +0.057 ns by the estimate,
  1,412 nets routed again with 0 violations and 0 antenna violations. The flow's final report, which reads 0.21 ns
  for R22's ECO database and 0.62 ns for R20's, read 0.51 ns.

A third trial with the setup margin at 0.2 ns (estimate +0.097 ns) was stopped before its routing ended, as T12 had
answered. The trials are judgements of the change, not sign-offs.

Run R23, the clean make signoff
-------------------------------

R23 is ``make signoff RESPIN_SIGNOFF_FLAGS=--record`` in a fresh clone of commit 5bfb05a with an empty build folder.
It started at 23:37 and ended at 03:40 (4 h 3 min; its log's last line was written at 03:40:04), with ``signoff: PASS, all 8 steps passed``; T11 and T12 shared the
machine with it for its first half hour::

    step             result      time  detail
    build            PASS     112m19s  make[2]: Leaving directory '/opt/orfs/flow'
    signoff          PASS     122m09s  SIGNOFF PASS oriole_qm_respin: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    views            PASS       3m23s  views: PASS, every view written and read back
    utilization      PASS       0m03s  utilization: PASS
    clock_tree       PASS       4m27s  clock_tree: PASS, 24 clock readings within 0.6 ns of skew and 2.7 ns of insertion delay
    scan_shift       PASS       0m38s  SCAN SHIFT PASS
    reset_xcheck     PASS       0m00s  reset_xcheck: PASS, 41 checks
    check_floorplan  PASS       0m15s  check_floorplan: all targets met

Synthesis, placement and the clock trees are equal byte for byte to R22's (``cmp`` of ``1_2_yosys.v``, ``3_place.odb``
and ``4_cts.odb``). The ECO stage read and repaired as T12 did::

    ECO before: setup WNS -0.261 ns, hold WNS 0.045 ns, 0 capacitance and 24 slew violations
    ECO repaired: setup WNS 0.057 ns, hold WNS 0.054 ns, 0 capacitance and 2 slew violations
    ECO: 56 resized cells free to move
    ECO: 1412 nets to route again

The clock stage then read setup +0.279 ns at the slow corner on the ECO database's extraction (R22: -0.069 ns), resized
677 clock buffers (181 to ``sg13g2_buf_8``), removed 55 dummy loads and routed 712 nets again.
Signoff's sign-off step took 122 minutes, of which its DRC took most (7,321 s, one deck alone over an hour).

.. list-table:: Release 1.5 (R23) against 1.4 (R20)
   :header-rows: 1

   * - Figure
     - R20 (1.4, de977dd)
     - R23 (1.5, 5bfb05a)
   * - Setup, worst (func, slow)
     - +0.270 ns
     - +0.290 ns
   * - Hold, worst (fast)
     - +0.033 ns
     - +0.038 ns
   * - ``core_clk`` skew, slow, typical, fast (project script)
     - 0.500, 0.311, 0.196 ns
     - 0.493, 0.342, 0.227 ns
   * - Latest clock sink, slow (project script)
     - 2.528 ns
     - 2.384 ns
   * - Skew of ``line_clk``, ``lan_clk``, ``apb_clk``, slow
     - 0.203, 0.135, 0.016 ns
     - 0.209, 0.157, 0.014 ns
   * - Power, workload run, typical
     - 33.619 mW
     - 33.371 mW
   * - Clock network power
     - 11.205 mW
     - 10.929 mW
   * - Placed cells and area (signoff)
     - 49,833, 982,597 um2
     - 50,081, 989,325 um2
   * - Utilization (project script)
     - 53.30%
     - 53.46%
   * - Static IR drop, worst rail
     - 0.060%
     - 0.061%
   * - Coverage, lines and branches
     - 99.6%, 98.8%
     - 99.6%, 98.8%
   * - Mutants caught, all and control
     - 90%, 90%
     - 90%, 90%
   * - Bench runs on the RTL (``rtl_simulation_s``)
     - 37.1 s
     - 37.3 s

``record`` wrote 1.5's rows in ``runs/signoff.csv`` in place of 1.4's.
The bench and gate simulation passed every run, ``request_faults`` with its new case included, on the RTL and on the
synthesized and final netlists.
The views were written from the database and read back, 26 of 26 checks passing; ``build/views/source.txt`` names
commit 5bfb05a "with uncommitted changes", the one change being ``runs/signoff.csv``, which ``--record`` had written
earlier in the same run.

Run R24, the release bars
-------------------------

R24 is ``signoff run signoff/oriole_qm_respin.toml --release -j 12`` in a fresh clone of commit e25a9a9 (which changes
only the README after commit 33182ba, and neither changes an input of the build), on R23's build folder, with its own
output folder.
It took 77 minutes, with no other run on the machine, and passed every check, ``record`` comparing the rows that R23
wrote::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS oriole_qm_respin: 30 passed; not applicable: frozen, rebuilt, levels, faults

``.ci/run`` in a fresh clone of commit 33182ba with an empty HOME and an empty build folder, alone on the machine
before R24, passed 9 of 9 steps in 2,255 s (mutants 2,255 s, coverage 2,044 s, bench 1,957 s, placement 617 s).

What was not run or not checked
-------------------------------

- 1.5's timing models were not compared with 1.4's or 1.3's line by line.
- Why 1.5's placement left the weak gate on the release path while 1.4's did not was not traced beyond the path report.
