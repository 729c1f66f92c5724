Release 1.2 clock power ECO, run R12
====================================

Release 1.2 lowers the power of release 1.1 by sizing its clock buffers, as an ECO on 1.1's routed database (run R10, rebuilt unchanged in R11).
The analysis that chose the measure, and the sizing trials behind it, are in ``runs/power_analysis_1_1.rst``.
Run R12 is ``make lowpower-flow``, then ``make signoff-lowpower LOWPOWER_SIGNOFF_FLAGS=--record SIGNOFF_THREADS=6``, in a fresh clone of commit 278866c.
Its build folder held R11's databases of 1.0 and 1.1 by hard link, with their stamps, so make built only the 1.2 stage and signed off 1.2 alone.
1.0 and 1.1 were signed off on the same databases in R11.

The ECO and the trial copy made before it are the same database byte for byte (``cmp`` of the two ``6_1_fill.odb``), so the figures of the trial and of R12 agree.

Why an ECO
----------

In 1.1 every clock buffer but the balancing cells is ``sg13g2_buf_16``, and the buffers that switch in every cycle take most of the 19.75 mW of the clock network.
Sizing them down changes no logic, no register and no placement, so it can be done in place on 1.1's routed database, and the trials showed that it reaches both power targets with the skew and hold inside their limits.
Gating the registers that load under an enable would save about 4.8 mW more, but needs new synthesis, a new placement and a new clock tree, and is left for a later release.
Downsizing logic on paths with slack was not tried: the logic takes 4.2 mW in all, and the targets were met without it.

The stage
---------

``lowpower/clock_power.tcl`` walks the clock network from each clock port, marks each cell that lies behind a clock gate, and counts each buffer's levels above its sinks.
It then resizes 660 cells and removes 47, as the specification's section Release 1.2 lists, without moving any other cell::

    ECO before: slow corner, setup WNS 0.278 ns, hold WNS 0.252 ns
    ECO before: fast corner, setup WNS 2.696 ns, hold WNS 0.055 ns
    ECO: 3550 clock cells, 660 to resize (sg13g2_buf_8 91 sg13g2_buf_4 565 sg13g2_dlygate4sd1_1 4), 47 dummy loads to remove
    ECO resized: slow corner, setup WNS 0.219 ns, hold WNS 0.234 ns
    ECO resized: fast corner, setup WNS 2.668 ns, hold WNS 0.052 ns
    ECO: 694 nets to route again
    ECO: -46 cells added, antenna diodes and hold buffers included

Hold stayed above the 0.03 ns at which the stage repairs, so no hold buffer was added, and one antenna diode was.
The stage took 15 minutes on 8 threads and its reports and GDS 4 more.
The stage's own slack readings use 1.1's extraction with sign-off's capacitance scales, before the changed nets are routed again, and read setup 0.037 ns worse than sign-off does.

Sign-off
--------

``signoff run -j 6 --record signoff/oriole_qm_lowpower.toml`` ended in SIGNOFF PASS, 30 passed, in 107 minutes (``drc`` alone 6,400 s).
Not applicable were ``rebuilt``, ``levels``, ``faults`` and ``record`` (written, not compared).
``frozen`` passed with the pins, pin order and outline kept, and counted 0 cells added, 47 removed, 660 resized and 3 moved (three of the four delay cells), and 910 nets rerouted.
``equiv`` proved the netlist equal to 1.1's synthesized netlist, and ``rtl`` to 1.1's patched RTL.
The goals passed: 32.503 mW in all (at most 34.0), 10.236 mW in the clock network (at most 12.0), and a workload of 149,711 ns (149,560 to 149,860).

.. list-table:: Release 1.1 (R11) against release 1.2 (R12)
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - Power, typical, workload run (mW)
     - 42.130
     - 32.503
   * - Clock network (mW)
     - 19.748
     - 10.236
   * - Setup, ``func`` slow (ns)
     - +0.278
     - +0.256
   * - Hold, ``func`` fast (ns)
     - +0.055
     - +0.053
   * - ``core_clk`` skew / latest sink, slow (ns)
     - 0.466 / 2.322
     - 0.525 / 2.452
   * - Worst register clock-pin slew, typical (ns)
     - 0.074
     - 0.096
   * - Utilization (signoff)
     - 53.51%
     - 53.00%
   * - Cell area (um2)
     - 991,357
     - 970,352
   * - IR drop, worst rail
     - 0.082%
     - 0.066%
   * - Routed wire (um)
     - 3,753,346
     - 3,755,028

In 1.1 the worst setup path at the slow corner ends at the enable of a queue table clock gate (+0.278 ns).
The gates now get their clock later through the resized leaves, which gives that path more time, and the worst path of 1.2 is the scheduler's request length from its input port to ``sch_req_ready`` (+0.303 ns in 1.1, +0.256 ns in 1.2).
Its input delay counts from the clock at a link table row register, because the port budgets follow the tree, and that gated branch lies below resized buffers.
Hold at the fast corner lost 2 ps.

After the sign-off, ``make signoff-lowpower`` wrote the hand-off views, which read back with all 26 checks passing, and ran the project's own scripts on R12's database, all passing: utilization 53.00% of the frozen outline (target 53% within 1 point), the clock tree script (24 readings within 0.6 ns of skew and 2.7 ns of insertion), the scan shift simulation through all 16 chains of the routed netlist, the four-state reset check on 1.1's patched RTL (41 checks), and the floorplan and scan targets.

Release run
-----------

``signoff run -j 6 signoff/oriole_qm_lowpower.toml --release`` ran separately, in a fresh clone of commit 2b85bf1, which adds R12's rows to ``runs/signoff.csv``, on R12's build folder.
It ended in SIGNOFF PASS, 31 passed, in 66 minutes, with ``record`` passing 23 of 23 figures against R12's rows and ``rebuilt``, ``levels`` and ``faults`` not applicable.

R12's views name a commit with uncommitted changes, because ``--record`` rewrites ``runs/signoff.csv``.
``make views`` was therefore run again in a fresh clone of commit 4002765 on R12's build folder: the views' ``source.txt`` names that commit with no local changes, all 26 readback checks passed with the same interface slacks, and ``make views-selftest`` caught both planted faults.

Run R13, a rebuild from an empty build folder
---------------------------------------------

Run R13 is ``make signoff`` in a fresh clone of commit 278866c with an empty build folder, started at the same time as R12 and with its default 5 threads a sign-off.
It rebuilt 1.0 in 81 minutes, the 1.1 ECO in 21 and the 1.2 ECO in 22, and each database came out equal byte for byte to R9's, R10's and R12's (``cmp`` of ``1_2_yosys.v``, ``3_place.odb`` and the final ``.odb`` of each release; the GDS files differ only in their time stamps).
1.0's sign-off ended in SIGNOFF PASS (30 passed) in 96 minutes, and all five own scripts passed on 1.0's database.

R13 did not end with every step passing, and it is not the clean run that closes release 1.2.
Its three sign-offs ran side by side, beside R12's sign-off and later 1.2's release run, and the machine's 47 GB ran out: the kernel killed 1.1's sign-off after 40 minutes (exit 137).
1.2's sign-off in R13 was then stopped by hand after 46 minutes (exit 143), to keep the release run from the same fate, so R13 also wrote no views.
The own scripts passed on R13's 1.1 and 1.2 databases (utilization, clock tree, scan shift, four-state reset, floorplan and scan targets).
``make signoff`` was then changed to run at most two sign-offs at once (1.1's after 1.0's), which R14 took from an empty build folder.
Afterwards ``make signoff-counters`` in R13's clone, on R13's build folder, beside the last 13 minutes of the release run and then a CI run, signed off R13's 1.1 database alone: SIGNOFF PASS, 31 passed, its record check included, in 94 minutes.
So each release's database built from an empty folder has passed sign-off, 1.2's through R12 on the identical database, but not in one ``make signoff``.

Run R14, the clean rebuild that closes release 1.2
--------------------------------------------------

Run R14 is ``make signoff`` in a fresh clone of commit 7978b6a with an empty build folder and the default 5 threads a sign-off, with no other sign-off on the machine.
It rebuilt 1.0 with its ECO in 74 minutes, then the 1.1 ECO in 20 and the 1.2 ECO in 18, and every database came out equal byte for byte to R12's build folder (``cmp`` of ``1_2_yosys.v``, ``3_place.odb`` and the final ``.odb`` of each release).
1.0's sign-off started when its ECO ended, 1.2's beside it when 1.2's ECO ended, and 1.1's when 1.0's sign-off and its scripts had ended, so that no more than two sign-offs ran at once and none was killed.
The whole run took 4 hours 9 minutes and ended with exit status 0.

.. list-table:: Sign-offs of run R14
   :header-rows: 1

   * - Release
     - Verdict
     - Time
     - Own steps
   * - 1.0, ``signoff/oriole_qm.toml``
     - SIGNOFF PASS, 30 passed, ``record`` 22 of 22
     - 76 min
     - 6 of 6 passed
   * - 1.1, ``signoff/oriole_qm_counters.toml``
     - SIGNOFF PASS, 31 passed, ``record`` 23 of 23
     - 90 min
     - 6 of 6 passed
   * - 1.2, ``signoff/oriole_qm_lowpower.toml``
     - SIGNOFF PASS, 31 passed, ``record`` 23 of 23
     - 88 min
     - 7 of 7 passed, the views among them (26 of 26 read back)

The own steps are utilization, the clock tree script (24 readings within 0.6 ns of skew and 2.7 ns of insertion delay in each release), the scan shift simulation through all 16 chains, the four-state reset check (41 checks) and the floorplan and scan targets.
1.2's figures equal R12's: 32.503 mW in all and 10.236 mW in the clock network, setup +0.256 ns at the slow corner, hold +0.053 ns at the fast corner, IR drop 0.066% and utilization 53.00%.
1.1's equal R10's (setup +0.278 ns, hold +0.055 ns, 42.13 mW) and 1.0's equal R9's.
The views' ``source.txt`` names commit 7978b6a with no local changes.
R14 passes every release in one ``make signoff`` from an empty build folder, so release 1.2 is signed off.

Power
-----

The measured saving is 9.63 mW against the 9.58 mW that the trial estimated.
Nearly all of it is internal power of the clock buffers (8.21 mW less internal and 1.42 mW less switching in all).
The flip-flops clocked in every cycle draw 0.115 mW less, with the slower clock edges at their pins (in the kit's Liberty a flip-flop's clock-pin internal power is about 3% lower at 97 ps of slew than at 19 ps).

.. list-table:: Estimated and measured saving of each measure, mW
   :header-rows: 1

   * - Measure
     - Estimated
     - Measured
   * - Free-running clock buffers sized to their loads, with the macro delay cells
     - 8.9
     - 8.94 (leaf 5.67, between taps and leaves 2.40, split 0.70, trunk and taps 0.05, flip-flops 0.12)
   * - Removal of the 47 dummy buffers
     - 0.69
     - 0.69
   * - Release 1.2
     - 9.58
     - 9.63

The tables below are generated by ``python3 scripts/power_breakdown.py build/signoff/lowpower --before build/signoff/counters --labels 1.1 1.2`` from R11's 1.1 output and R12's 1.2 output.

.. Generated by scripts/power_breakdown.py from oriole_qm_counters (counters) and oriole_qm_lowpower (lowpower), corner typ_1p20V_25C.


.. list-table:: Sign-off's power figures, mW
   :header-rows: 1

   * - Part
     - 1.1
     - 1.2
     - Change
   * - Total
     - 42.130
     - 32.503
     - -9.627
   * - Clock network
     - 19.748
     - 10.236
     - -9.512
   * - Sequential (flip-flops)
     - 17.363
     - 17.249
     - -0.115
   * - Combinational
     - 4.208
     - 4.207
     - 0.000
   * - Macros
     - 0.811
     - 0.811
     - 0.000
   * - Leakage
     - 0.017
     - 0.016
     - -0.001
   * - Internal
     - 31.888
     - 23.682
     - -8.206
   * - Switching
     - 10.225
     - 8.805
     - -1.421


.. list-table:: Power by class, each run's classes from its own clock network, mW (internal and switching; leakage on its own row)
   :header-rows: 1

   * - Class
     - Cells, 1.1
     - Cells, 1.2
     - 1.1
     - 1.2
     - Change
   * - Trunk and tap buffers
     - 22
     - 22
     - 0.593
     - 0.548
     - -0.046
   * - Buffers between roots or taps and leaves
     - 530
     - 530
     - 5.396
     - 2.997
     - -2.400
   * - Leaf buffers
     - 1644
     - 1644
     - 7.784
     - 2.120
     - -5.665
   * - Split buffers
     - 98
     - 98
     - 1.565
     - 0.867
     - -0.698
   * - Clock inverters
     - 0
     - 0
     - 0.000
     - 0.000
     - 0.000
   * - Clock gates
     - 353
     - 353
     - 0.614
     - 0.604
     - -0.010
   * - Balancing cells
     - 46
     - 46
     - 0.154
     - 0.152
     - -0.002
   * - Dummy loads, inverters
     - 806
     - 806
     - 0.318
     - 0.318
     - 0.000
   * - Dummy loads, buffers
     - 51
     - 4
     - 0.691
     - 0.002
     - -0.689
   * - Clock pins of the leaf nets
     - 
     - 
     - 1.436
     - 1.436
     - 0.000
   * - Clock wire of the leaf nets
     - 
     - 
     - 1.193
     - 1.190
     - -0.003
   * - Flip-flops clocked every cycle
     - 2933
     - 2933
     - 13.958
     - 13.843
     - -0.115
   * - Flip-flops behind a clock gate
     - 5392
     - 5392
     - 3.400
     - 3.400
     - 0.000
   * - Flip-flops without a clock (spares)
     - 75
     - 75
     - 0.000
     - 0.000
     - 0.000
   * - Logic
     - 36451
     - 36452
     - 4.203
     - 4.202
     - 0.000
   * - SRAM macros
     - 8
     - 8
     - 0.808
     - 0.808
     - 0.000
   * - Leakage
     - 
     - 
     - 0.017
     - 0.016
     - -0.001
   * - Total
     - 48409
     - 48363
     - 42.130
     - 32.503
     - -9.627


.. list-table:: Power by domain, mW (the clock network without its leakage, and the total with every cell's leakage)
   :header-rows: 1

   * - Clock
     - Clock network, 1.1
     - Clock network, 1.2
     - Change
     - Total, 1.1
     - Total, 1.2
     - Change
   * - ``core_clk``
     - 17.610
     - 9.153
     - -8.457
     - 36.306
     - 27.742
     - -8.564
   * - ``line_clk``
     - 0.971
     - 0.574
     - -0.398
     - 3.108
     - 2.707
     - -0.401
   * - ``lan_clk``
     - 0.973
     - 0.425
     - -0.547
     - 2.365
     - 1.813
     - -0.552
   * - ``apb_clk``
     - 0.191
     - 0.081
     - -0.110
     - 0.351
     - 0.241
     - -0.111
   * - no clock
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - Total
     - 19.745
     - 10.233
     - -9.512
     - 42.130
     - 32.503
     - -9.627


.. list-table:: Clock cells by class and master, with their own power and the switching of the net each drives, mW
   :header-rows: 1

   * - Class
     - Master
     - Cells, 1.1
     - Cells, 1.2
     - 1.1
     - 1.2
     - Change
   * - Trunk and tap buffers
     - ``sg13g2_buf_16``
     - 22
     - 17
     - 0.650
     - 0.494
     - -0.155
   * - Trunk and tap buffers
     - ``sg13g2_buf_4``
     - 0
     - 1
     - 0.000
     - 0.019
     - +0.019
   * - Trunk and tap buffers
     - ``sg13g2_buf_8``
     - 0
     - 4
     - 0.000
     - 0.091
     - +0.091
   * - Buffers between roots or taps and leaves
     - ``sg13g2_buf_16``
     - 530
     - 383
     - 5.480
     - 0.773
     - -4.707
   * - Buffers between roots or taps and leaves
     - ``sg13g2_buf_4``
     - 0
     - 88
     - 0.000
     - 1.109
     - +1.109
   * - Buffers between roots or taps and leaves
     - ``sg13g2_buf_8``
     - 0
     - 59
     - 0.000
     - 1.164
     - +1.164
   * - Leaf buffers
     - ``sg13g2_buf_16``
     - 1644
     - 1168
     - 10.573
     - 0.230
     - -10.343
   * - Leaf buffers
     - ``sg13g2_buf_4``
     - 0
     - 476
     - 0.000
     - 4.608
     - +4.608
   * - Split buffers
     - ``sg13g2_buf_16``
     - 98
     - 70
     - 1.565
     - 0.271
     - -1.294
   * - Split buffers
     - ``sg13g2_buf_8``
     - 0
     - 28
     - 0.000
     - 0.596
     - +0.596
   * - Clock gates
     - ``sg13g2_slgcp_1``
     - 353
     - 353
     - 0.614
     - 0.605
     - -0.010
   * - Balancing cells
     - ``sg13g2_buf_1``
     - 31
     - 27
     - 0.095
     - 0.074
     - -0.021
   * - Balancing cells
     - ``sg13g2_dlygate4sd1_1``
     - 11
     - 15
     - 0.038
     - 0.056
     - +0.018
   * - Balancing cells
     - ``sg13g2_dlygate4sd3_1``
     - 4
     - 4
     - 0.021
     - 0.021
     - 0.000
   * - Dummy loads, inverters
     - ``sg13g2_inv_1``
     - 722
     - 722
     - 0.044
     - 0.044
     - -0.001
   * - Dummy loads, inverters
     - ``sg13g2_inv_16``
     - 2
     - 2
     - 0.009
     - 0.009
     - 0.000
   * - Dummy loads, inverters
     - ``sg13g2_inv_2``
     - 43
     - 43
     - 0.025
     - 0.025
     - 0.000
   * - Dummy loads, inverters
     - ``sg13g2_inv_4``
     - 37
     - 37
     - 0.041
     - 0.041
     - 0.000
   * - Dummy loads, inverters
     - ``sg13g2_inv_8``
     - 2
     - 2
     - 0.004
     - 0.004
     - 0.000
   * - Dummy loads, buffers
     - ``sg13g2_buf_1``
     - 4
     - 4
     - 0.001
     - 0.001
     - 0.000
   * - Dummy loads, buffers
     - ``sg13g2_buf_16``
     - 24
     - 0
     - 0.396
     - 0.000
     - -0.396
   * - Dummy loads, buffers
     - ``sg13g2_buf_8``
     - 23
     - 0
     - 0.191
     - 0.000
     - -0.191
   * - Total
     - 
     - 3550
     - 3503
     - 19.748
     - 10.236
     - -9.512


.. list-table:: Instances of the two power tables matched by name (clock cells are those of either run's clock network)
   :header-rows: 1

   * - Instances
     - All
     - With signal pins
     - Clock cells
   * - In both
     - 184158
     - 48362
     - 3503
   * - Only in 1.1
     - 8862
     - 47
     - 47
   * - Only in 1.2
     - 10481
     - 1
     - 0
   * - In both with another master
     - 686
     - 660
     - 660
   * - In both, on one clock network only or in another class
     - 
     - 
     - 0

Clock tree
----------

The free-running part of each tree now ends in ``sg13g2_buf_4`` leaves under ``sg13g2_buf_8`` drivers, and the branches behind the clock gates keep their ``sg13g2_buf_16``.
The tree keeps its levels, its wire and its places.
The skew of ``core_clk`` grew by 0.059 ns at the slow corner and its latest sink by 0.130 ns, both within the specification's 0.6 and 2.7 ns.

.. image:: oriole_qm_lowpower_clock_tree.png
   :alt: release 1.2's clock network, cells coloured by size, lines from each clock cell to the cells that it drives

The picture is drawn by ``make lowpower-picture`` from R12's database: ``sg13g2_buf_16`` red, ``sg13g2_buf_8`` orange, ``sg13g2_buf_4`` green.
The layout itself is 1.1's (``oriole_qm_lowpower_routed.png``).
The tables below are generated by ``python3 scripts/clock_tree_summary.py --label 1.1 --label 1.2 --before ... --after ...``.

Each column is read from a routed database with the typical extraction of its sign-off (1.1: R11's database and parasitics, with the project's clock tree script on them; 1.2: R12's).

Levels count every buffer, inverter, delay cell and clock gate from the clock port to a register or macro clock pin. A clock cell is behind a gate when a clock gate lies between it and the port. A dummy load is a clock cell that drives no sink and no clock cell. The wire is the detailed-routed length of every net driven by the domain's clock port or by one of its clock cells. Slews are the timer's worst rising or falling slew at the typical corner in the ``func`` mode, and skew and insertion delay are the worst of the ``func`` and ``shift`` rows of the clock tree log.

.. list-table:: Clock tree of ``core_clk``
   :header-rows: 1

   * - Item
     - 1.1
     - 1.2
     - Change
   * - ``sg13g2_buf_16``, free-running
     - 629
     - 45
     - -584
   * - ``sg13g2_buf_16``, behind a gate
     - 1283
     - 1283
     - +0
   * - ``sg13g2_buf_8``, free-running
     - 23
     - 79
     - +56
   * - ``sg13g2_buf_4``, free-running
     - 0
     - 481
     - +481
   * - ``sg13g2_buf_1``, free-running
     - 32
     - 28
     - -4
   * - ``sg13g2_buf_1``, behind a gate
     - 3
     - 3
     - +0
   * - ``sg13g2_inv_16``, free-running
     - 2
     - 2
     - +0
   * - ``sg13g2_inv_8``, free-running
     - 2
     - 2
     - +0
   * - ``sg13g2_inv_4``, free-running
     - 37
     - 37
     - +0
   * - ``sg13g2_inv_2``, free-running
     - 43
     - 43
     - +0
   * - ``sg13g2_inv_1``, free-running
     - 74
     - 74
     - +0
   * - ``sg13g2_inv_1``, behind a gate
     - 384
     - 384
     - +0
   * - ``sg13g2_dlygate4sd1_1``, free-running
     - 10
     - 14
     - +4
   * - ``sg13g2_dlygate4sd3_1``, free-running
     - 4
     - 4
     - +0
   * - ``sg13g2_slgcp_1``, free-running
     - 337
     - 337
     - +0
   * - Clock cells
     - 2863
     - 2816
     - -47
   * - Free-running
     - 1193
     - 1146
     - -47
   * - Behind a gate
     - 1670
     - 1670
     - +0
   * - Dummy loads
     - 593
     - 546
     - -47
   * - Register clock pins
     - 6909
     - 6909
     - +0
   * - Macro clock pins
     - 16
     - 16
     - +0
   * - Other pins on the clock nets
     - 1
     - 2
     - +1
   * - Levels to the deepest sink
     - 13
     - 13
     - +0
   * - Levels to the nearest sink
     - 9
     - 9
     - +0
   * - Clock nets
     - 2271
     - 2271
     - +0
   * - Routed clock wire (um)
     - 260654
     - 261929
     - +1275
   * - Worst register clock-pin slew, typical (ns)
     - 0.074
     - 0.096
     - +0.022
   * - Worst macro clock-pin slew, typical (ns)
     - 0.060
     - 0.089
     - +0.029
   * - Skew, slow (ns)
     - 0.466
     - 0.525
     - +0.059
   * - Insertion delay, slow (ns)
     - 2.322
     - 2.452
     - +0.130
   * - Skew, typical (ns)
     - 0.323
     - 0.354
     - +0.031
   * - Insertion delay, typical (ns)
     - 1.513
     - 1.582
     - +0.069
   * - Skew, fast (ns)
     - 0.231
     - 0.231
     - +0.000
   * - Insertion delay, fast (ns)
     - 1.048
     - 1.072
     - +0.024

Worst register clock pin: ``egress_data[47]$_DFF_P_/CLK`` (1.1), ``g_bank[2].u_bank.write_data_q[42]$_DFF_P_/CLK`` (1.2).

.. list-table:: Clock tree of ``line_clk``
   :header-rows: 1

   * - Item
     - 1.1
     - 1.2
     - Change
   * - ``sg13g2_buf_16``, free-running
     - 46
     - 4
     - -42
   * - ``sg13g2_buf_16``, behind a gate
     - 304
     - 304
     - +0
   * - ``sg13g2_buf_8``, free-running
     - 0
     - 6
     - +6
   * - ``sg13g2_buf_4``, free-running
     - 0
     - 36
     - +36
   * - ``sg13g2_inv_1``, free-running
     - 28
     - 28
     - +0
   * - ``sg13g2_inv_1``, behind a gate
     - 208
     - 208
     - +0
   * - ``sg13g2_dlygate4sd1_1``, free-running
     - 1
     - 1
     - +0
   * - ``sg13g2_slgcp_1``, free-running
     - 16
     - 16
     - +0
   * - Clock cells
     - 603
     - 603
     - +0
   * - Free-running
     - 91
     - 91
     - +0
   * - Behind a gate
     - 512
     - 512
     - +0
   * - Dummy loads
     - 236
     - 236
     - +0
   * - Register clock pins
     - 1204
     - 1204
     - +0
   * - Levels to the deepest sink
     - 7
     - 7
     - +0
   * - Levels to the nearest sink
     - 6
     - 6
     - +0
   * - Clock nets
     - 368
     - 368
     - +0
   * - Routed clock wire (um)
     - 60707
     - 60751
     - +44
   * - Worst register clock-pin slew, typical (ns)
     - 0.034
     - 0.078
     - +0.044
   * - Skew, slow (ns)
     - 0.136
     - 0.280
     - +0.144
   * - Insertion delay, slow (ns)
     - 1.285
     - 1.431
     - +0.146
   * - Skew, typical (ns)
     - 0.102
     - 0.184
     - +0.082
   * - Insertion delay, typical (ns)
     - 0.831
     - 0.911
     - +0.080
   * - Skew, fast (ns)
     - 0.086
     - 0.128
     - +0.042
   * - Insertion delay, fast (ns)
     - 0.567
     - 0.608
     - +0.041

Worst register clock pin: ``u_line_rx.low_data[6]$_DFFE_PP_/CLK`` (1.1), ``u_line_rx.low_data[6]$_DFFE_PP_/CLK`` (1.2).

.. list-table:: Clock tree of ``lan_clk``
   :header-rows: 1

   * - Item
     - 1.1
     - 1.2
     - Change
   * - ``sg13g2_buf_16``, free-running
     - 37
     - 1
     - -36
   * - ``sg13g2_buf_8``, free-running
     - 0
     - 4
     - +4
   * - ``sg13g2_buf_4``, free-running
     - 0
     - 32
     - +32
   * - ``sg13g2_inv_1``, free-running
     - 22
     - 22
     - +0
   * - Clock cells
     - 59
     - 59
     - +0
   * - Free-running
     - 59
     - 59
     - +0
   * - Behind a gate
     - 0
     - 0
     - +0
   * - Dummy loads
     - 22
     - 22
     - +0
   * - Register clock pins
     - 138
     - 138
     - +0
   * - Levels to the deepest sink
     - 3
     - 3
     - +0
   * - Levels to the nearest sink
     - 3
     - 3
     - +0
   * - Clock nets
     - 38
     - 38
     - +0
   * - Routed clock wire (um)
     - 4606
     - 4685
     - +79
   * - Worst register clock-pin slew, typical (ns)
     - 0.041
     - 0.110
     - +0.069
   * - Skew, slow (ns)
     - 0.044
     - 0.126
     - +0.082
   * - Insertion delay, slow (ns)
     - 0.753
     - 0.836
     - +0.083
   * - Skew, typical (ns)
     - 0.032
     - 0.075
     - +0.043
   * - Insertion delay, typical (ns)
     - 0.478
     - 0.517
     - +0.039
   * - Skew, fast (ns)
     - 0.026
     - 0.046
     - +0.020
   * - Insertion delay, fast (ns)
     - 0.319
     - 0.334
     - +0.015

Worst register clock pin: ``u_lan_reset.stage1$_DFF_PN0_/CLK`` (1.1), ``u_lan_reset.stage1$_DFF_PN0_/CLK`` (1.2).

.. list-table:: Clock tree of ``apb_clk``
   :header-rows: 1

   * - Item
     - 1.1
     - 1.2
     - Change
   * - ``sg13g2_buf_16``, free-running
     - 19
     - 1
     - -18
   * - ``sg13g2_buf_8``, free-running
     - 0
     - 2
     - +2
   * - ``sg13g2_buf_4``, free-running
     - 0
     - 16
     - +16
   * - ``sg13g2_inv_1``, free-running
     - 6
     - 6
     - +0
   * - Clock cells
     - 25
     - 25
     - +0
   * - Free-running
     - 25
     - 25
     - +0
   * - Behind a gate
     - 0
     - 0
     - +0
   * - Dummy loads
     - 6
     - 6
     - +0
   * - Register clock pins
     - 74
     - 74
     - +0
   * - Levels to the deepest sink
     - 3
     - 3
     - +0
   * - Levels to the nearest sink
     - 3
     - 3
     - +0
   * - Clock nets
     - 20
     - 20
     - +0
   * - Routed clock wire (um)
     - 1434
     - 1464
     - +30
   * - Worst register clock-pin slew, typical (ns)
     - 0.022
     - 0.043
     - +0.021
   * - Skew, slow (ns)
     - 0.020
     - 0.016
     - -0.004
   * - Insertion delay, slow (ns)
     - 0.489
     - 0.497
     - +0.008
   * - Skew, typical (ns)
     - 0.016
     - 0.009
     - -0.007
   * - Insertion delay, typical (ns)
     - 0.313
     - 0.310
     - -0.003
   * - Skew, fast (ns)
     - 0.015
     - 0.006
     - -0.009
   * - Insertion delay, fast (ns)
     - 0.214
     - 0.206
     - -0.008

Worst register clock pin: ``apb_prdata[0]$_DFFE_PN0P_/CLK`` (1.1), ``apb_prdata[0]$_DFFE_PN0P_/CLK`` (1.2).


Attempts that missed
--------------------

No ECO run missed: the stage ran once as a trial copy and once in R12, with the same result.
The sizings that missed were trials on 1.1's database, re-timed and re-estimated without routing, and are described in ``runs/power_analysis_1_1.rst``.

.. list-table:: Sizing trials that missed a limit
   :header-rows: 1

   * - Trial
     - Change
     - Miss and cause
   * - C
     - every ``sg13g2_buf_16`` leaf to ``sg13g2_buf_4`` and every driver of leaves to ``sg13g2_buf_8``, gated branches and macro leaves included
     - ``core_clk`` skew 0.618 ns at slow, because the branches behind the queue table's gates, already the latest, moved later too; a macro clock pin's slew 152 ps at typical from its ``sg13g2_buf_4`` leaf
   * - D, E
     - ``sg13g2_buf_2`` leaves, or ``sg13g2_buf_4`` on two levels with ``sg13g2_buf_8`` above
     - skew 0.74 and 0.80 ns; D's macro slew 282 ps
   * - C2
     - C on the free-running buffers only, macro leaves ``sg13g2_buf_8``
     - skew 0.623 ns: the lighter trunk moved the macros 0.038 ns earlier while the flip-flops moved later
   * - C2 with delay cells
     - C2, and the last buffer of each macro delay chain ``sg13g2_dlygate4sd1_1``
     - none: skew 0.520 ns; this is the stage

The trials judged power with 1.1's activity copied by name, which fits an ECO that adds no cell that switches: every resized cell keeps its name, its nets and its toggles.
R12's sign-off simulated its own netlist on the workload and read 32.503 mW, against the trial's 32.55 mW on 1.1's extraction.

Not run or not checked
----------------------

- Clock gating of the registers that load under an enable (about 4.8 mW, estimated) was not made. It needs new synthesis and a new implementation.
- Logic was not downsized on paths with slack.
- Release 1.2 adds no logic, so no mutant is new. ``mutants`` of 1.2 runs 1.1's RTL and catches 90%, with the five survivors that ``eco/mutants.rst`` reads.
- The dummy inverters (806, 0.32 mW) on the gated branches stay, because they balance those branches.
- The stage's own slack is read before the changed nets are routed again, so sign-off's extraction is the reading that counts.

Slack
-----

Worst slack of each clock in ns, from R12's timing tables by ``python3 scripts/slack_table.py build/signoff/lowpower`` (generated):

========= ======== ========= ========= ========== ==========
Clock     Check    func slow func fast shift slow shift fast
========= ======== ========= ========= ========== ==========
core_clk  setup    0.256     2.664     5.381      7.080     
core_clk  hold     0.237     0.053     0.237      0.053     
core_clk  recovery 3.935     6.684     24.234     27.052    
core_clk  removal  0.867     0.304     2.216      2.026     
line_clk  setup    5.144     6.065     7.065      7.639     
line_clk  hold     0.243     0.067     0.243      0.067     
line_clk  recovery 7.294     7.727     25.066     27.360    
line_clk  removal  0.961     0.325     2.624      2.221     
lan_clk   setup    0.603     2.787     5.590      7.120     
lan_clk   hold     0.393     0.144     0.393      0.144     
lan_clk   recovery 4.297     6.450     25.044     27.331    
lan_clk   removal  1.625     0.547     3.024      2.366     
apb_clk   setup    6.609     7.477     6.609      7.477     
apb_clk   hold     0.397     0.130     0.468      0.162     
apb_clk   recovery 7.571     7.834     27.012     28.099    
apb_clk   removal  0.986     0.352     2.277      2.075     
max delay setup    6.949     7.568     none       none      
========= ======== ========= ========= ========== ==========

