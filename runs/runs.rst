Runs
====

Every run of the flow that decided something, newest last. Timing is at the slow corner (setup) and the fast corner (hold),
with ideal clocks up to placement and with the built tree and extracted parasitics for the routed runs. Cells are placed standard cells without fill, decap and tap cells.
Area is the placed standard-cell area. Runs P1 to P9 were made while the flow was brought up, with the placement results
read from their own logs; P10 and P11 are from ``make flow-place`` in a clean build folder. R1 and R3 start from P11's
placed database. From R4 on each run takes the flow from synthesis (R7 from the floorplan) on the frozen outline and RTL;
the timing of R4 and R6 to R10 is signoff's reading, that of R5 OpenROAD's on nominal parasitics. R8 and R9 start from an
empty build folder in a fresh clone. T3, R10 and R11 are release 1.1, an ECO on R9's routed database, and their cells include the
ECO's added cells; trials T1, T2 and T4 are described in their record. R12 is release 1.2, an ECO on R10's routed database
that resizes clock buffers. R13 and R14 are ``make signoff`` from an empty build folder, which rebuilds and signs off all three releases, and their figures are 1.2's. R15 is release 1.3, a metal-only ECO on R14's 1.2 database that rewires spare cells and adds or moves no cell. R16 is ``make signoff`` of all four releases from an empty build folder, and R17 is 1.3's release run. R18 and R19 are release 1.4, a new layout from synthesis: R18 on 1.3's RTL, stopped in the clock stage, and R19 ``make signoff`` of 1.4 from an empty build folder. T10 runs 1.4's clock stage of commit de977dd, which sizes leaves to clock gates ``sg13g2_buf_8``, on R19's repaired database, and R20 is ``make signoff`` of 1.4 at that commit from an empty build folder. R21 is 1.4's ``signoff run --release`` on R20's database. R22 to R24 are release 1.5, a new layout of 1.4's RTL with one more mend: R22 ``make signoff`` stopped in the clock stage on a setup miss, T11 and T12 the ECO stage with a transition limit on R22's routed database, R23 ``make signoff`` of 1.5 from an empty build folder, and R24 1.5's ``signoff run --release`` on R23's database. R25 is 1.5's layout with antenna diodes at the SRAM pins, built in one checkout from an empty build folder and signed off with ``make signoff``, and T13 a trial ECO on a copy of its database that adds one diode. R26 is 1.5 with the antenna stage added on R25's clock-stage database, signed off with ``make signoff``, and R27 its ``signoff run --release``, stopped unfinished with 18 checks passed and none failed. A commit of "this record"
is the commit that adds the row.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Queues
     - Stage
     - core_clk WNS (ns)
     - core_clk TNS (ns)
     - core_clk hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - P1
     - 90458e3
     - 64
     - placed
     - -1.152
     - -244
     - not read
     - not run
     - not run
     - 53,577
     - not read
     - placement_bring_up.rst
   * - P3
     - 90458e3
     - 64
     - placed
     - -0.829
     - -219
     - not read
     - not run
     - not run
     - 43,842
     - not read
     - placement_bring_up.rst
   * - P4
     - 90458e3
     - 64
     - placed
     - -0.478
     - -86
     - not read
     - not run
     - not run
     - 43,717
     - not read
     - placement_bring_up.rst
   * - P5
     - 90458e3
     - 64
     - placed
     - -0.579
     - -104
     - not read
     - not run
     - not run
     - 43,475
     - not read
     - placement_bring_up.rst
   * - P8
     - 90458e3
     - 64
     - placed
     - -1.160
     - -451
     - not read
     - not run
     - not run
     - 43,818
     - not read
     - placement_bring_up.rst
   * - P9
     - 5dd6894
     - 64
     - placed
     - -0.745
     - -194.8
     - -0.283
     - 0 (trial global route)
     - not run
     - 47,100
     - 926,453
     - admission_lookup.rst
   * - P10
     - 87d4962
     - 64
     - placed
     - -0.040
     - -0.06
     - not read
     - not run
     - not run
     - 47,084
     - 925,814
     - admission_lookup.rst
   * - P11
     - 6f0ed73
     - 48
     - placed
     - +0.026
     - 0
     - -0.283
     - not run
     - not run
     - 41,333
     - 829,892
     - queue_count.rst
   * - R1
     - 6f0ed73
     - 48
     - GDS
     - +0.119
     - 0
     - -0.121
     - 0
     - 0
     - 46,981
     - 966,095
     - routed_first_pass.rst
   * - R3
     - 6f0ed73
     - 48
     - GDS
     - +0.178
     - 0
     - -0.080
     - 0
     - 0
     - 47,117
     - 970,165
     - routed_first_pass.rst
   * - R4
     - 42fe7fa
     - 48
     - GDS, whole signoff
     - +0.006
     - 0
     - -0.068 (fast), -0.181 (slow)
     - 0
     - 0 (signoff drc)
     - 47,538
     - 978,729
     - signoff_whole_R4.rst
   * - R5
     - 6250a65
     - 48
     - GDS and ECO; signoff cut off
     - +0.130
     - 0
     - +0.052
     - 0
     - 0
     - 46,943
     - 969,731
     - signoff_whole_R6.rst
   * - R6
     - 605b6fb
     - 48
     - GDS and ECO, whole signoff
     - -0.252
     - -3.06
     - +0.047
     - 0
     - 0 (signoff drc)
     - 47,130
     - 971,927
     - signoff_whole_R6.rst
   * - R7
     - this record
     - 48
     - GDS and ECO, signoff slack, electrical and clocks only
     - +0.278
     - 0
     - +0.055
     - 0
     - 0
     - 47,609
     - 979,622
     - signoff_whole_R6.rst
   * - R8
     - c970e22
     - 48
     - GDS and ECO, whole signoff (crossings failed)
     - +0.306
     - 0
     - +0.082
     - 0
     - 0 (signoff drc)
     - 47,658
     - 980,211
     - signoff_whole_R9.rst
   * - R9
     - 0f42359
     - 48
     - GDS and ECO, ``make signoff`` whole
     - +0.278
     - 0
     - +0.057
     - 0
     - 0 (signoff drc)
     - 47,649
     - 980,393
     - signoff_whole_R9.rst
   * - T3
     - before 2865a38
     - 48
     - 1.1 trial ECO on R9's database, partial signoff
     - +0.278
     - 0
     - +0.055
     - not read
     - 0 (signoff drc)
     - 48,414
     - 991,483
     - eco_counters_R10.rst
   * - R10
     - 9284883
     - 48
     - 1.1 ECO on R9's database, ``make signoff`` whole (1.0 signed off again, unchanged)
     - +0.278
     - 0
     - +0.055
     - 0
     - 0 (signoff drc)
     - 48,401
     - 991,357
     - eco_counters_R10.rst
   * - R11
     - a4a5047
     - 48
     - ``make signoff`` again on R10's build, both releases signed off, every own script passing
     - +0.278
     - 0
     - +0.055
     - 0
     - 0 (signoff drc)
     - 48,401
     - 991,357
     - eco_counters_R10.rst
   * - R12
     - 278866c
     - 48
     - 1.2 clock power ECO on R10's database, 1.2 signed off with ``--record``
     - +0.256
     - 0
     - +0.053
     - 0
     - 0 (signoff drc)
     - 48,355
     - 970,352
     - lowpower_R12.rst
   * - R13
     - 278866c
     - 48
     - make signoff from an empty build folder; 1.0 signed off, 1.1's sign-off killed for memory, 1.2's stopped by hand
     - not read (database equal to R12's)
     - not read
     - not read
     - 0
     - not read
     - 48,355
     - 970,352
     - lowpower_R12.rst
   * - R14
     - 7978b6a
     - 48
     - make signoff from an empty build folder; 1.0, 1.1 and 1.2 signed off
     - +0.256
     - 0
     - +0.053
     - 0
     - 0 (signoff drc)
     - 48,355
     - 970,352
     - lowpower_R12.rst
   * - R15
     - 4b728fb
     - 48
     - 1.3 metal-only ECO on R14's 1.2 database, whole signoff with ``--record``
     - +0.256
     - 0
     - +0.053
     - 0 (changed nets only)
     - 0 (signoff drc)
     - 48,355
     - 970,352
     - metalfix_R15.rst
   * - R16
     - 4b728fb
     - 48
     - ``make signoff`` in a fresh clone, empty build folder; 1.0 to 1.3 rebuilt, 1.0 to 1.2 equal to R14 and not signed off again; 1.3 failed ``record`` alone (clone before its rows)
     - +0.256
     - 0
     - +0.053
     - 0
     - 0 (signoff drc)
     - 48,355
     - 970,352
     - metalfix_R15.rst
   * - R17
     - 85e4b37
     - 48
     - 1.3 ``signoff run --release`` on R15's database; SIGNOFF PASS, record 23 of 23
     - +0.256
     - 0
     - +0.053
     - 0
     - 0 (signoff drc)
     - 48,355
     - 970,352
     - metalfix_R15.rst
   * - R18
     - 46d8f77 (rules before the commit)
     - 48
     - 1.4's flow on 1.3's RTL from synthesis; stopped in the clock stage's detailed route
     - +0.49 (flow)
     - 0
     - +0.100 (after the tree)
     - 0
     - 0 (router)
     - not read
     - not read
     - respin_R19.rst
   * - R19
     - 46d8f77
     - 48
     - 1.4 ``make signoff`` in a fresh clone, empty build folder, ``--record``; SIGNOFF PASS, own clock tree script failed (core_clk skew 0.615 ns)
     - +0.294
     - 0
     - +0.033
     - 0
     - 0 (signoff drc)
     - 49,833
     - 981,899
     - respin_R19.rst
   * - T10
     - de977dd (its two changed files, copied into R19's clone of 46d8f77 before the commit)
     - 48
     - 1.4's clock stage on R19's repaired database, leaves to clock gates ``sg13g2_buf_8``; ``signoff --only timing`` and ``--only power``, own clock tree script passed (core_clk skew 0.500 ns)
     - +0.270
     - 0
     - +0.033
     - 0
     - 0 (router)
     - not read
     - not read
     - respin_R20.rst
   * - R20
     - de977dd
     - 48
     - 1.4 ``make signoff`` in a fresh clone, empty build folder, ``--record``; SIGNOFF PASS, all own checks passed (core_clk skew 0.500 ns), views 26 of 26
     - +0.270
     - 0
     - +0.033
     - 0
     - 0 (signoff drc)
     - 49,833
     - 982,597
     - respin_R20.rst
   * - R21
     - f645f1d
     - 48
     - 1.4 ``signoff run --release`` on R20's database; SIGNOFF PASS, record 23 of 23
     - +0.270
     - 0
     - +0.033
     - 0
     - 0 (signoff drc)
     - 49,833
     - 982,597
     - respin_R20.rst
   * - R22
     - a6ce603
     - 48
     - 1.5 ``make signoff`` in a fresh clone, empty build folder; stopped in the clock stage, setup read on its extraction
     - -0.069
     - not read
     - +0.173 (slow)
     - 0
     - 0 (router)
     - not read
     - not read
     - respin_R23.rst
   * - T11
     - 0e30690
     - 48
     - ECO stage with a 0.8 ns transition limit on R22's routed database; stopped after the stage's estimate
     - -0.064 (estimate)
     - not read
     - +0.054 (estimate)
     - not read
     - not run
     - not read
     - not read
     - respin_R23.rst
   * - T12
     - 5bfb05a
     - 48
     - ECO stage with a 1.4 ns transition limit on R22's routed database, routed and reported
     - +0.057 (estimate)
     - not read
     - +0.054 (estimate)
     - 0
     - 0 (router)
     - not read
     - not read
     - respin_R23.rst
   * - R23
     - 5bfb05a
     - 48
     - 1.5 ``make signoff`` in a fresh clone, empty build folder, ``--record``; SIGNOFF PASS, all own checks passed (core_clk skew 0.493 ns), views 26 of 26
     - +0.290
     - 0
     - +0.038
     - 0
     - 0 (signoff drc)
     - 50,081
     - 989,325
     - respin_R23.rst
   * - R24
     - e25a9a9
     - 48
     - 1.5 ``signoff run --release`` on R23's database; SIGNOFF PASS, record 23 of 23
     - +0.290
     - 0
     - +0.038
     - 0
     - 0 (signoff drc)
     - 50,081
     - 989,325
     - respin_R23.rst
   * - R25
     - 510ff96
     - 48
     - 1.5 with diodes at the SRAM pins, ``make signoff RESPIN_SIGNOFF_FLAGS=--record``; SIGNOFF PASS, strict antenna check failed on one net
     - +0.030
     - 0
     - +0.034
     - 0
     - 0 (signoff drc)
     - 52,095
     - 1,001,006
     - respin_R25.rst
   * - R26
     - 4b366eb
     - 48
     - 1.5 with the antenna stage, ``make signoff RESPIN_SIGNOFF_FLAGS=--record``; SIGNOFF PASS, strict antenna check passed
     - +0.030
     - 0
     - +0.029
     - 0
     - 0 (signoff drc)
     - 52,097
     - 1,001,017
     - respin_R26.rst
