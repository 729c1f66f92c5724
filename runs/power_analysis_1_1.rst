Power of release 1.1 (run R11)
==============================

This record splits the power of release 1.1 as signed off in run R11 (``make signoff`` on commit a4a5047, whose 1.1 figures equal R10's), before any change for release 1.2.
Sign-off's power check reads the routed database with its own typical extraction and the activity of the bench's workload run (``test=workload``, 149,711 ns, ``func`` mode, corner ``typ_1p20V_25C``, every one of 173,670 pins annotated).
It reports 42.13 mW: 19.75 mW in the clock network, 17.36 mW in the flip-flops, 4.21 mW in the logic, 0.81 mW in the macros, and 0.017 mW of leakage spread over all of them.
The activity comes from a simulation without cell delays, so glitch power is left out, and the macros' figure rests on the kit's typical SRAM model, so every figure here is an estimate.

The tables at the end are generated from R11's 1.1 sign-off output and the routed database in it.
To make them again, run ``python3 scripts/power_breakdown.py build/signoff/counters --output FILE``.
It needs ``openroad`` on the path for one session of ``scripts/clock_network.tcl`` and takes about 20 seconds.

Where the power goes
--------------------

The clock and the registers that it clocks in every cycle take 33.7 of the 42.13 mW.
The clock network takes 19.75 mW, and the 2,933 flip-flops outside any clock gate take 13.96 mW, 4.8 uW each, against 0.63 uW for each of the 5,392 flip-flops behind a gate.
A flip-flop spends internal power on every clock edge, whether it loads or not: the 1,015 free-running registers whose Q changes in under 1% of cycles take 4.52 mW, and 4.516 mW of it is internal power.
``core_clk`` carries 36.3 mW of the total, and the other three clocks 5.8 mW together.

In the clock network the cost is in the buffers, not in the load that they drive.
Every clock buffer except the 46 balancing cells is a ``sg13g2_buf_16`` (2,294 of 2,340).
The 1,737 buffers at height H1, which drive only flip-flops, macros and gates, take 12.9 mW, and 9.3 mW of it is their own internal power.
The clock pins of the leaf nets take 1.44 mW and their wire 1.19 mW.
A leaf buffer drives at most eight clock pins of 3.0 fF and a short wire, while each ``sg13g2_buf_16`` input adds 17.3 fF to the net above it, so the H2 nets are mostly input pins (the largest clock nets carry 0.26 pF, of which 0.12 pF is wire).
The levels from H3 up, the trunk and taps among them, take 1.7 mW.

Synthesis gates only the arrays that the RTL writes through ``qm_clock_gate``: the rows of the link table, the FIFOs and the queue table, the writer's tails and the counter snapshot.
Every other register is clocked in every cycle.
The banks' write data, address and read capture registers (148 in each bank) and the read mux's output register have no enable and load in every cycle, because they carry the traffic.
In all, 1,436 registers load under an enable, which synthesis maps to a ``mux2`` or an and-or cell that feeds Q back to D, and they take 6.65 mW.
The data registers of the FIFOs, admission and the LAN side are among them and change Q in more than 1% of cycles, but 1,015 change Q in under 1% of cycles (4.52 mW).
Most of those are in ``u_dequeue`` (546, 2.52 mW), whose start log (270 bits) and replay slots (160 bits) load only when a request starts or a length disagrees.
``u_enqueue`` follows with 128 (48 of them the held flags), then ``u_apb_bridge`` with 118 (the response and read data and the held address and write data), ``u_free_stack`` with 93 bits of its free map, ``u_admission`` with 62 (its check stage and the pending packet) and ``u_regfile`` with 33 (its read data).
Most of the register file's other 258 free-running registers are counters, which load through their adders whenever their event fires, and the live cycle count in every cycle.

The workload opens the line FIFO's row gates most, in 2.66% of cycles each, then the writer's tail gates (up to 2.66%, 0.60% on average) and the egress FIFO's rows (1.80%).
The 128 row gates of the link table open in 0.01% of cycles on average.
The 353 gates cost 0.61 mW, and the 5,392 flip-flops behind them 3.40 mW, of which the two FIFOs' 2,144 take 2.41 mW.

The 46 balancing cells of ``clock_macros.tcl`` (45) and ``gated_balance.tcl`` (one) cost 0.15 mW together.
The tree builder's 857 dummy loads (``clkload``) drive nothing.
The 806 inverters among them cost 0.32 mW with their input pins, and the 24 ``sg13g2_buf_16`` and 23 ``sg13g2_buf_8`` cost 0.69 mW, of which 0.10 mW is the switching of their input pins on the nets that drive them.

By unit, ``u_dequeue`` is the costliest with 6.38 mW, ahead of the egress and line FIFOs (3.39 and 2.97 mW) and the writer (3.15 mW).
Clock cells that serve more than one unit take 7.22 mW and are listed as the clock tree.

Plan for release 1.2
--------------------

The specification's targets for release 1.2 are at most 34.0 mW in all and at most 12.0 mW in the clock network, on the same workload, mode and corner.
Release 1.2 takes three measures in this order.

1. Size the free-running clock buffers to their loads: H1 buffers to flip-flops and gates become ``sg13g2_buf_4``, the four H1 buffers to the macros (``clkbuf_tap_bank*_macros``) and every H2 buffer become ``sg13g2_buf_8``, and the buffers from H3 up stay ``sg13g2_buf_16``.
   Buffers behind a clock gate keep their sizes, because they switch rarely and their branches are the latest in 1.1, so the skew does not grow with them.
   The macros keep their lead on the flip-flops through the last buffer of each macro delay chain of ``clock_macros.tcl``, which becomes ``sg13g2_dlygate4sd1_1`` and adds about 0.1 ns at the slow corner, as the smaller leaves add to the flip-flops.
   Estimated saving: about 9.0 mW (trial C2 with the delay cells, below, less measure 2).
2. Remove the 47 ``clkload`` buffers (24 ``sg13g2_buf_16`` and 23 ``sg13g2_buf_8``), whose outputs drive nothing.
   Estimated saving: 0.69 mW, their own power and that of their input pins.
3. In a later implementation from synthesis, gate the clocks of the registers that load under an enable.
   Estimated saving: about 4.8 mW for the 1,015 that change Q in under 1% of cycles, from their internal power and clock pins less one gate for eight registers.
   This needs RTL or synthesis changes, a new placement and a new clock tree.

Measures 1 and 2 together are estimated at 32.55 mW in all and 10.29 mW in the clock network (trial C2 with the delay cells), both within the targets.
Release 1.2 is therefore an ECO on 1.1's routed database that sizes the clock buffers in place and removes the 47 dummy buffers.
It keeps 1.1's placement, pins and function, and sizing alone reaches both targets by the estimate.
Gating would need a new synthesis and a full implementation with a new tree, and stays for a later release.

The trials below re-time 1.1's routed database with sign-off's typical parasitics and the workload's activity in OpenSTA after ``replace_cell`` of the clock buffers by height, with the dummy buffers replaced by ``sg13g2_buf_1`` to stand for their removal.
Power is at the typical corner, and skew, latest arrival and hold come from ``scripts/clock_tree.tcl`` sessions with the same replacements in ``func`` mode at each corner.
The trials' scripts are not part of the repository.

.. list-table:: Sizing trials on 1.1's database (mW and ns; a blank was not read)
   :header-rows: 1

   * - Trial
     - H1
     - H2
     - H3 and above
     - Dummy buffers
     - Total
     - Clock
     - ``core_clk`` skew, slow
     - ``core_clk`` latest, slow
     - Hold, fast
     - Worst clock-pin slew, typical
   * - 1.1
     - ``buf_16``
     - ``buf_16``
     - ``buf_16``
     - kept
     - 42.13
     - 19.75
     - 0.466
     - 2.322
     - 0.055
     - 0.074
   * - A
     - ``buf_8``
     - ``buf_16``
     - ``buf_16``
     - kept
     - 36.71
     - 14.36
     -
     -
     -
     -
   * - B
     - ``buf_8``
     - ``buf_8``
     - ``buf_16``
     - removed
     - 35.24
     - 12.89
     -
     -
     -
     -
   * - C
     - ``buf_4``
     - ``buf_8``
     - ``buf_16``
     - removed
     - 32.36
     - 10.10
     - 0.618
     - 2.479
     - 0.044
     - 0.152 (a macro's ``B_CLK``)
   * - D
     - ``buf_2``
     - ``buf_8``
     - ``buf_16``
     - removed
     - 31.03
     - 8.90
     - 0.736
     - 2.647
     - 0.007
     - 0.282
   * - E
     - ``buf_4``
     - ``buf_4``
     - ``buf_8``
     - removed
     - 31.63
     - 9.37
     - 0.795
     - 2.656
     - 0.038
     - 0.155
   * - G
     - ``buf_8``
     - ``buf_8``
     - ``buf_8``
     - removed
     - 34.97
     - 12.62
     -
     -
     -
     -
   * - C2 (free-running only, macro leaves ``buf_8``)
     - ``buf_4``
     - ``buf_8``
     - ``buf_16``
     - removed
     - 32.55
     - 10.28
     - 0.623
     - 2.441
     - 0.052
     -
   * - C2 with the macro delay cells (release 1.2's plan)
     - ``buf_4``
     - ``buf_8``
     - ``buf_16``
     - removed
     - 32.55
     - 10.29
     - 0.520
     - 2.441
     - 0.052
     - 0.106

Trial C is the smallest sizing whose timing stays near the limits, but it misses two of them.
Its ``core_clk`` skew of 0.618 ns is over the 0.6 ns limit, and its worst clock-pin slew of 0.152 ns at a macro is over sign-off's 150 ps.
In trial C the latest registers are those behind the queue table's row gates, whose branches were sized down too, and the earliest sinks are the macros (1.856 ns at the slow corner in 1.1 against 2.322 ns for the latest register).
Trial C2 therefore sizes only the free-running buffers and keeps the macro leaves at ``sg13g2_buf_8``: the slew is then met, but the lighter trunk moves the macros 0.038 ns earlier and the skew is still 0.623 ns.
With the last buffer of each macro delay chain made a delay cell, the macros move 0.103 ns later and the skew falls to 0.520 ns, with the latest register unchanged at 2.441 ns, setup at +0.265 ns (slow) and hold at +0.052 ns (fast).
That is release 1.2's plan.
Trials D and E save more but take the skew to 0.74 and 0.80 ns, and D's slew to 0.28 ns.
The upper levels hold little power (trial G saves 0.27 mW over B) and set the insertion delay, so they stay strong.

Measured
--------

Release 1.2's sign-off measured these savings in run R12, and again in run R14 on the same database (``runs/lowpower_R12.rst``).
Measure 3 is not part of release 1.2 and was not made.

.. list-table:: Savings against 1.1's 42.13 mW (mW)
   :header-rows: 1

   * - Measure
     - Estimated saving
     - Measured saving
   * - Measure 1: free-running clock buffers sized to their loads, macro branches delayed
     - 9.0
     - 8.94
   * - Measure 2: removal of the 47 ``clkload`` buffers
     - 0.69
     - 0.69
   * - Measures 1 and 2 together (release 1.2)
     - 9.58
     - 9.63
   * - Measure 3: clock gating of the registers that load under an enable (later, from synthesis)
     - 4.8
     - not made

How the tables are made
-----------------------

``scripts/power_breakdown.py`` reads sign-off's power table (``power/instances.tsv``), its classes and clocks (``power/clocks.log``), the workload's toggle densities (``activity/activity.tcl``) and ``report.json``.
``scripts/clock_network.tcl`` dumps the routed database with the Liberty files and extraction that sign-off's power step read: every cell and pin, each master pin's Liberty capacitance, and each net's extracted capacitance.
The script walks each clock from its port through buffers, delay cells and gates, and stops unless the cells that it finds are exactly sign-off's clock class and the flip-flops and macros exactly its sequential class.

A clock net whose loads are only flip-flop and macro clock pins (and dummy loads) is a leaf net.
The switching power of a leaf net's driver is split in proportion to capacitance: the clock pins' share (Liberty) goes to the clock pin row, and the rest of the extracted capacitance to the wire row.
On any clock net the share of the dummy loads' input pins goes to the dummy loads.
Internal power stays with the cell, and leakage has its own row.
The rows add up to sign-off's total, clock, sequential, combinational, macro and leakage figures, and the script stops if they do not.

A register's unit is the prefix of its name.
Yosys names a register that drives a top-level wire after that wire, so those take the unit whose output drives the wire in ``rtl/oriole_qm.sv``.
1.1's patched RTL changes no port, so the repository's top level serves.
Logic takes the unit and clock of the first register, macro or gate that it feeds, found by walking back one level at a time, and a clock cell the unit that it clocks, if only one.

A register loads under an enable when a path of at most three cells from D back to its own Q holds a ``mux2`` or an and-or cell and no ``xor``.
The generated text below compares the result with Yosys' enable mark in the register names.

The script stops with a message and a non-zero exit on a missing file, a line that it cannot read, a power table that lacks a cell of the database, or a sum that differs from sign-off's figure.
On a copy of R11's output whose ``instances.tsv`` was cut in the middle of a line (the first 5,000,000 bytes) it stopped at line 46,495 (``cannot read the line``), and on a copy cut after 100,000 lines it stopped because the table missed 93,021 cells of the database.

Not checked
-----------

- The trials keep 1.1's extraction, so the pins of the new cells count but no wire changes, and nothing was legalized or routed. Their worst clock-pin slew was read at the typical corner only.
- The gating estimate counts only the flip-flops' internal power and clock pins, less the gates. It leaves out the gates' own trees, the smaller leaf trees and the D pins, which would then see the data that the enable mux now holds off.
- The enable search misses registers whose hold path is longer than three cells, and logic shared by two units is given to the first one reached.
- The macros' 0.81 mW is the kit's typical SRAM model. Its per-access energies give about 18 mW (the specification, Power grid), so the macros' share may be low.

Tables
------

The sections from here to the end are generated by ``scripts/power_breakdown.py`` from run R11's 1.1 sign-off output (``build/signoff/counters``) and are not edited by hand.

.. Generated by scripts/power_breakdown.py from oriole_qm_counters (counters), corner typ_1p20V_25C.

Power by domain and class
-------------------------

.. list-table:: Power by domain and class, mW (internal and switching; leakage on its own row)
   :header-rows: 1

   * - Class
     - Cells
     - ``core_clk``
     - ``line_clk``
     - ``lan_clk``
     - ``apb_clk``
     - no clock
     - Total
   * - Trunk and tap buffers
     - 22
     - 0.593
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.593
   * - Buffers between roots or taps and leaves
     - 530
     - 5.147
     - 0.197
     - 0.042
     - 0.010
     - 0.000
     - 5.396
   * - Leaf buffers
     - 1644
     - 6.659
     - 0.435
     - 0.575
     - 0.115
     - 0.000
     - 7.784
   * - Split buffers
     - 98
     - 1.178
     - 0.151
     - 0.198
     - 0.038
     - 0.000
     - 1.565
   * - Clock inverters
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - Clock gates
     - 353
     - 0.592
     - 0.022
     - 0.000
     - 0.000
     - 0.000
     - 0.614
   * - Balancing cells
     - 46
     - 0.150
     - 0.004
     - 0.000
     - 0.000
     - 0.000
     - 0.154
   * - Dummy loads, inverters
     - 806
     - 0.277
     - 0.019
     - 0.020
     - 0.002
     - 0.000
     - 0.318
   * - Dummy loads, buffers
     - 51
     - 0.691
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.691
   * - Clock pins of the leaf nets
     - 
     - 1.292
     - 0.054
     - 0.074
     - 0.016
     - 0.000
     - 1.436
   * - Clock wire of the leaf nets
     - 
     - 1.030
     - 0.089
     - 0.064
     - 0.010
     - 0.000
     - 1.193
   * - Flip-flops clocked every cycle
     - 2933
     - 12.471
     - 0.538
     - 0.789
     - 0.159
     - 0.000
     - 13.958
   * - Flip-flops behind a clock gate
     - 5392
     - 2.138
     - 1.262
     - 0.000
     - 0.000
     - 0.000
     - 3.400
   * - Flip-flops without a clock (spares)
     - 75
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - Logic
     - 36451
     - 3.265
     - 0.335
     - 0.603
     - 0.001
     - 0.000
     - 4.203
   * - SRAM macros
     - 8
     - 0.808
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.808
   * - Leakage
     - 
     - 0.015
     - 0.002
     - 0.000
     - 0.000
     - 0.000
     - 0.017
   * - Total
     - 48409
     - 36.306
     - 3.108
     - 2.365
     - 0.351
     - 0.000
     - 42.130

.. list-table:: Sign-off's figures against the sum of its instances, mW
   :header-rows: 1

   * - Figure
     - Sign-off
     - Sum of instances
   * - Total
     - 42.130
     - 42.130
   * - Clock
     - 19.748
     - 19.748
   * - Sequential (flip-flops)
     - 17.363
     - 17.363
   * - Combinational
     - 4.208
     - 4.208
   * - Macros
     - 0.811
     - 0.811
   * - Leakage
     - 0.017
     - 0.017


Other loads on the clock nets, whose pins are counted with the wire or with their driver: 1 ``sg13g2_antennanp`` on core_clk.

Power by unit
-------------

.. list-table:: Power by unit: clock cells by the unit that they clock, logic by the register or macro that it feeds
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Clock network (mW)
     - Flip-flops (mW)
     - Logic (mW)
     - Macros (mW)
     - Leakage (mW)
     - Total (mW)
     - Share (%)
   * - Clock tree
     - 311
     - 0
     - 7.224
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 7.224
     - 17.1
   * - ``u_dequeue``
     - 7937
     - 762
     - 2.554
     - 3.567
     - 0.253
     - 0.000
     - 0.001
     - 6.375
     - 15.1
   * - ``u_egress_fifo``
     - 4430
     - 1200
     - 0.955
     - 1.806
     - 0.626
     - 0.000
     - 0.002
     - 3.388
     - 8.0
   * - ``u_enqueue``
     - 7067
     - 801
     - 1.081
     - 1.885
     - 0.182
     - 0.000
     - 0.002
     - 3.151
     - 7.5
   * - ``u_line_fifo``
     - 4219
     - 1194
     - 0.481
     - 1.808
     - 0.677
     - 0.000
     - 0.002
     - 2.968
     - 7.0
   * - ``u_regfile``
     - 1738
     - 387
     - 0.886
     - 1.429
     - 0.009
     - 0.000
     - 0.001
     - 2.324
     - 5.5
   * - ``u_queue_table``
     - 9181
     - 1763
     - 1.352
     - 0.598
     - 0.185
     - 0.000
     - 0.003
     - 2.138
     - 5.1
   * - ``g_bank[3]``
     - 611
     - 148
     - 1.022
     - 0.702
     - 0.127
     - 0.183
     - 0.001
     - 2.035
     - 4.8
   * - ``u_admission``
     - 4593
     - 236
     - 0.076
     - 1.158
     - 0.681
     - 0.000
     - 0.001
     - 1.916
     - 4.5
   * - ``g_bank[2]``
     - 689
     - 148
     - 0.592
     - 0.694
     - 0.403
     - 0.198
     - 0.001
     - 1.888
     - 4.5
   * - ``g_bank[0]``
     - 648
     - 148
     - 0.446
     - 0.715
     - 0.304
     - 0.221
     - 0.001
     - 1.686
     - 4.0
   * - ``g_bank[1]``
     - 588
     - 148
     - 0.387
     - 0.703
     - 0.112
     - 0.206
     - 0.001
     - 1.409
     - 3.3
   * - ``u_link_table``
     - 2215
     - 896
     - 1.230
     - 0.028
     - 0.006
     - 0.000
     - 0.001
     - 1.267
     - 3.0
   * - ``u_free_stack``
     - 1172
     - 137
     - 0.438
     - 0.645
     - 0.010
     - 0.000
     - 0.000
     - 1.093
     - 2.6
   * - ``u_read_mux``
     - 853
     - 71
     - 0.165
     - 0.408
     - 0.431
     - 0.000
     - 0.000
     - 1.004
     - 2.4
   * - ``u_line_rx``
     - 579
     - 100
     - 0.420
     - 0.435
     - 0.093
     - 0.000
     - 0.000
     - 0.949
     - 2.3
   * - ``u_apb_bridge``
     - 667
     - 140
     - 0.279
     - 0.492
     - 0.002
     - 0.000
     - 0.000
     - 0.772
     - 1.8
   * - ``u_lan_tx``
     - 276
     - 38
     - 0.156
     - 0.253
     - 0.101
     - 0.000
     - 0.000
     - 0.510
     - 1.2
   * - ``u_lan_reset``
     - 5
     - 2
     - 0.000
     - 0.011
     - 0.000
     - 0.000
     - 0.000
     - 0.011
     - 0.0
   * - ``u_core_reset``
     - 4
     - 2
     - 0.000
     - 0.010
     - 0.000
     - 0.000
     - 0.000
     - 0.010
     - 0.0
   * - ``u_line_reset``
     - 4
     - 2
     - 0.000
     - 0.007
     - 0.000
     - 0.000
     - 0.000
     - 0.007
     - 0.0
   * - ``u_apb_reset``
     - 4
     - 2
     - 0.000
     - 0.004
     - 0.000
     - 0.000
     - 0.000
     - 0.004
     - 0.0
   * - Spare cells
     - 600
     - 75
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - Input ports
     - 18
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0

Clock buffers by height
-----------------------

.. list-table:: Clock buffers and delay cells by height above their sinks (H1 drives only flip-flops, macros and gates)
   :header-rows: 1

   * - Height
     - Cells
     - ``sg13g2_buf_16``
     - Load (pF)
     - Switching (mW)
     - Total (mW)
   * - H1
     - 1737
     - 1737
     - 62.6
     - 3.594
     - 12.906
   * - H2
     - 478
     - 473
     - 41.4
     - 2.316
     - 3.800
   * - H3 and above
     - 125
     - 84
     - 7.2
     - 0.795
     - 1.717

Largest clock nets
------------------

.. list-table:: The 20 clock nets with the most switching power
   :header-rows: 1

   * - Net
     - Driver
     - Clock
     - Loads
     - Load (pF)
     - Wire (pF)
     - Rate (MHz)
     - Switching (mW)
   * - ``clknet_split_0_0``
     - ``clkbuf_split_0_0`` (``buf_16``)
     - core_clk
     - 8 buffers
     - 0.259
     - 0.120
     - 115.0
     - 0.043
   * - ``clknet_trunk_split``
     - ``clkbuf_trunk_split`` (``buf_16``)
     - core_clk
     - 3 buffers
     - 0.257
     - 0.205
     - 115.0
     - 0.043
   * - ``clknet_split_2_2``
     - ``clkbuf_split_2_2`` (``buf_16``)
     - core_clk
     - 8 buffers
     - 0.255
     - 0.117
     - 115.0
     - 0.042
   * - ``clknet_split_2_1``
     - ``clkbuf_split_2_1`` (``buf_16``)
     - core_clk
     - 8 buffers
     - 0.254
     - 0.116
     - 115.0
     - 0.042
   * - ``clknet_split_1_0``
     - ``clkbuf_split_1_0`` (``buf_16``)
     - core_clk
     - 8 buffers
     - 0.252
     - 0.113
     - 115.0
     - 0.042
   * - ``clknet_split_0_1``
     - ``clkbuf_split_0_1`` (``buf_16``)
     - core_clk
     - 8 buffers
     - 0.244
     - 0.105
     - 115.0
     - 0.040
   * - ``clknet_split_2_0``
     - ``clkbuf_split_2_0`` (``buf_16``)
     - core_clk
     - 8 buffers
     - 0.242
     - 0.104
     - 115.0
     - 0.040
   * - ``clknet_trunk_centre_2``
     - ``clkbuf_trunk_centre_2`` (``buf_16``)
     - core_clk
     - 4 buffers
     - 0.225
     - 0.215
     - 115.0
     - 0.037
   * - ``clknet_0_clknet_tap_bank0_flops``
     - ``clkbuf_0_clknet_tap_bank0_flops`` (``buf_16``)
     - core_clk
     - 8 buffers
     - 0.222
     - 0.083
     - 115.0
     - 0.037
   * - ``clknet_split_1_1``
     - ``clkbuf_split_1_1`` (``buf_16``)
     - core_clk
     - 8 buffers
     - 0.221
     - 0.082
     - 115.0
     - 0.037
   * - ``clknet_split_6_1``
     - ``clkbuf_split_6_1`` (``buf_16``)
     - core_clk
     - 8 buffers
     - 0.219
     - 0.080
     - 115.0
     - 0.036
   * - ``clknet_split_4_2``
     - ``clkbuf_split_4_2`` (``buf_16``)
     - core_clk
     - 8 buffers
     - 0.215
     - 0.076
     - 115.0
     - 0.036
   * - ``clknet_split_4_1``
     - ``clkbuf_split_4_1`` (``buf_16``)
     - core_clk
     - 8 buffers
     - 0.211
     - 0.072
     - 115.0
     - 0.035
   * - ``clknet_5_19__leaf_clknet_tap_centre_flops``
     - ``clkbuf_5_19__f_clknet_tap_centre_flops`` (``buf_16``)
     - core_clk
     - 7 buffers
     - 0.207
     - 0.086
     - 115.0
     - 0.034
   * - ``clknet_split_8_3``
     - ``clkbuf_split_8_3`` (``buf_16``)
     - lan_clk
     - 8 buffers
     - 0.189
     - 0.050
     - 125.0
     - 0.034
   * - ``clknet_split_4_0``
     - ``clkbuf_split_4_0`` (``buf_16``)
     - core_clk
     - 8 buffers
     - 0.203
     - 0.065
     - 115.0
     - 0.034
   * - ``clknet_split_4_3``
     - ``clkbuf_split_4_3`` (``buf_16``)
     - core_clk
     - 8 buffers
     - 0.199
     - 0.060
     - 115.0
     - 0.033
   * - ``clknet_split_2_3``
     - ``clkbuf_split_2_3`` (``buf_16``)
     - core_clk
     - 8 buffers
     - 0.198
     - 0.059
     - 115.0
     - 0.033
   * - ``clknet_5_29__leaf_clknet_tap_centre_flops``
     - ``clkbuf_5_29__f_clknet_tap_centre_flops`` (``buf_16``)
     - core_clk
     - 3 clock pins, 4 buffers, 1 dummy load
     - 0.194
     - 0.071
     - 115.0
     - 0.032
   * - ``clknet_split_5_2``
     - ``clkbuf_split_5_2`` (``buf_16``)
     - core_clk
     - 8 buffers
     - 0.193
     - 0.055
     - 115.0
     - 0.032

Largest clock cells
-------------------

.. list-table:: The 20 clock cells with the most power
   :header-rows: 1

   * - Cell
     - Master
     - Class
     - Clock
     - Height
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
   * - ``clkbuf_split_0_0``
     - ``buf_16``
     - split buffers
     - core_clk
     - 4
     - 0.018
     - 0.043
     - 0.061
   * - ``clkbuf_trunk_split``
     - ``buf_16``
     - trunk and tap buffers
     - core_clk
     - 12
     - 0.018
     - 0.043
     - 0.060
   * - ``clkbuf_split_2_2``
     - ``buf_16``
     - split buffers
     - core_clk
     - 2
     - 0.018
     - 0.042
     - 0.060
   * - ``clkbuf_split_2_1``
     - ``buf_16``
     - split buffers
     - core_clk
     - 2
     - 0.018
     - 0.042
     - 0.060
   * - ``clkbuf_split_1_0``
     - ``buf_16``
     - split buffers
     - core_clk
     - 3
     - 0.018
     - 0.042
     - 0.059
   * - ``clkbuf_split_0_1``
     - ``buf_16``
     - split buffers
     - core_clk
     - 4
     - 0.018
     - 0.040
     - 0.058
   * - ``clkbuf_split_2_0``
     - ``buf_16``
     - split buffers
     - core_clk
     - 2
     - 0.017
     - 0.040
     - 0.058
   * - ``clkbuf_trunk_centre_2``
     - ``buf_16``
     - trunk and tap buffers
     - core_clk
     - 10
     - 0.017
     - 0.037
     - 0.055
   * - ``clkbuf_0_clknet_tap_bank0_flops``
     - ``buf_16``
     - buffers between roots or taps and leaves
     - core_clk
     - 3
     - 0.018
     - 0.037
     - 0.054
   * - ``clkbuf_split_1_1``
     - ``buf_16``
     - split buffers
     - core_clk
     - 3
     - 0.018
     - 0.037
     - 0.054
   * - ``clkbuf_split_6_1``
     - ``buf_16``
     - split buffers
     - core_clk
     - 2
     - 0.018
     - 0.036
     - 0.054
   * - ``clkbuf_split_4_2``
     - ``buf_16``
     - split buffers
     - core_clk
     - 2
     - 0.017
     - 0.036
     - 0.053
   * - ``clkbuf_split_8_3``
     - ``buf_16``
     - split buffers
     - lan_clk
     - 2
     - 0.019
     - 0.034
     - 0.053
   * - ``clkbuf_split_4_1``
     - ``buf_16``
     - split buffers
     - core_clk
     - 2
     - 0.017
     - 0.035
     - 0.052
   * - ``clkbuf_5_19__f_clknet_tap_centre_flops``
     - ``buf_16``
     - buffers between roots or taps and leaves
     - core_clk
     - 2
     - 0.018
     - 0.034
     - 0.052
   * - ``clkbuf_split_4_0``
     - ``buf_16``
     - split buffers
     - core_clk
     - 2
     - 0.017
     - 0.034
     - 0.051
   * - ``clkbuf_split_4_3``
     - ``buf_16``
     - split buffers
     - core_clk
     - 2
     - 0.017
     - 0.033
     - 0.050
   * - ``clkbuf_split_2_3``
     - ``buf_16``
     - split buffers
     - core_clk
     - 2
     - 0.017
     - 0.033
     - 0.050
   * - ``clkbuf_5_29__f_clknet_tap_centre_flops``
     - ``buf_16``
     - buffers between roots or taps and leaves
     - core_clk
     - 2
     - 0.017
     - 0.032
     - 0.050
   * - ``clkbuf_split_5_2``
     - ``buf_16``
     - split buffers
     - core_clk
     - 2
     - 0.017
     - 0.032
     - 0.049

Registers clocked every cycle
-----------------------------

.. list-table:: Clocked flip-flops by unit: behind a gate, or clocked every cycle and of those loading under an enable and changing Q in under 1% of cycles (power in mW, leakage included)
   :header-rows: 1

   * - Unit
     - Behind a gate
     - Every cycle
     - Power
     - Under an enable
     - Power
     - Q under 1%
     - Power
   * - ``u_dequeue``
     - 0
     - 762
     - 3.568
     - 567
     - 2.620
     - 546
     - 2.516
   * - ``u_regfile``
     - 96
     - 291
     - 1.412
     - 33
     - 0.165
     - 33
     - 0.165
   * - ``u_enqueue``
     - 528
     - 273
     - 1.365
     - 133
     - 0.590
     - 128
     - 0.570
   * - ``u_admission``
     - 0
     - 236
     - 1.158
     - 223
     - 1.092
     - 62
     - 0.280
   * - ``g_bank[0]``
     - 0
     - 148
     - 0.715
     - 0
     - 0.000
     - 0
     - 0.000
   * - ``g_bank[1]``
     - 0
     - 148
     - 0.703
     - 0
     - 0.000
     - 0
     - 0.000
   * - ``g_bank[3]``
     - 0
     - 148
     - 0.702
     - 0
     - 0.000
     - 0
     - 0.000
   * - ``g_bank[2]``
     - 0
     - 148
     - 0.694
     - 0
     - 0.000
     - 0
     - 0.000
   * - ``u_egress_fifo``
     - 1072
     - 128
     - 0.660
     - 86
     - 0.464
     - 5
     - 0.027
   * - ``u_free_stack``
     - 0
     - 137
     - 0.645
     - 93
     - 0.433
     - 93
     - 0.433
   * - ``u_line_fifo``
     - 1072
     - 122
     - 0.546
     - 78
     - 0.370
     - 3
     - 0.013
   * - ``u_apb_bridge``
     - 0
     - 140
     - 0.492
     - 120
     - 0.423
     - 118
     - 0.419
   * - ``u_line_rx``
     - 0
     - 100
     - 0.435
     - 64
     - 0.236
     - 23
     - 0.076
   * - ``u_read_mux``
     - 0
     - 71
     - 0.408
     - 1
     - 0.005
     - 1
     - 0.005
   * - ``u_lan_tx``
     - 0
     - 38
     - 0.253
     - 38
     - 0.253
     - 3
     - 0.016
   * - ``u_queue_table``
     - 1728
     - 35
     - 0.173
     - 0
     - 0.000
     - 0
     - 0.000
   * - ``u_lan_reset``
     - 0
     - 2
     - 0.011
     - 0
     - 0.000
     - 0
     - 0.000
   * - ``u_core_reset``
     - 0
     - 2
     - 0.010
     - 0
     - 0.000
     - 0
     - 0.000
   * - ``u_line_reset``
     - 0
     - 2
     - 0.007
     - 0
     - 0.000
     - 0
     - 0.000
   * - ``u_apb_reset``
     - 0
     - 2
     - 0.004
     - 0
     - 0.000
     - 0
     - 0.000
   * - ``u_link_table``
     - 896
     - 0
     - 0.000
     - 0
     - 0.000
     - 0
     - 0.000
   * - Total
     - 5392
     - 2933
     - 13.960
     - 1436
     - 6.652
     - 1015
     - 4.520

A register loads under an enable when a path of at most three cells from D back to its own Q holds a ``mux2`` or an and-or cell and no ``xor``. Of the 2933 registers clocked every cycle, 1425 are found so and carry Yosys' enable mark (``$_DFFE_`` and the like), 11 are found without the mark, and 53 carry the mark without a path found.

.. list-table:: Estimate for gating the registers under an enable that change Q in under 1% of cycles, mW
   :header-rows: 1

   * - Part
     - Power
   * - Internal power of the 1015 flip-flops
     - 4.516
   * - Switching of their clock pins
     - 0.481
   * - Less 127 clock gates, one for eight registers, at the mean power of this layout's gates (1.74 uW)
     - -0.221
   * - Estimated saving
     - 4.776

Clock gates
-----------

.. list-table:: Clock gates by group: GCLK toggle rate over CLK toggle rate in the workload
   :header-rows: 1

   * - Gates
     - Count
     - Flip-flops behind
     - Mean open (%)
     - Most open (%)
     - Gates (mW)
     - Buffers behind (mW)
     - Flip-flops behind (mW)
   * - ``u_line_fifo.g_row[*]``
     - 16
     - 1072
     - 2.66
     - 2.66
     - 0.022
     - 0.143
     - 1.263
   * - ``u_enqueue.g_tail[*]``
     - 48
     - 528
     - 0.60
     - 2.66
     - 0.087
     - 0.020
     - 0.521
   * - ``u_egress_fifo.g_row[*]``
     - 16
     - 1072
     - 1.80
     - 1.80
     - 0.031
     - 0.146
     - 1.147
   * - ``u_queue_table.g_avail[*]``
     - 48
     - 576
     - 0.12
     - 0.16
     - 0.083
     - 0.004
     - 0.018
   * - ``u_link_table.g_row[*]``
     - 128
     - 896
     - 0.01
     - 0.11
     - 0.222
     - 0.002
     - 0.029
   * - ``u_queue_table.g_threshold[*]``
     - 48
     - 576
     - 0.09
     - 0.09
     - 0.083
     - 0.003
     - 0.007
   * - ``u_queue_table.g_head[*]``
     - 48
     - 576
     - 0.03
     - 0.07
     - 0.083
     - 0.001
     - 0.402
   * - ``u_regfile.u_snapshot_gate``
     - 1
     - 96
     - 0.00
     - 0.00
     - 0.002
     - 0.000
     - 0.017

.. list-table:: The ten gates that the workload opens most
   :header-rows: 1

   * - Gate
     - Open (%)
     - Flip-flops behind
     - Gate, buffers and flip-flops (mW)
   * - ``u_line_fifo.g_row[0].u_gate.u_cell``
     - 2.66
     - 67
     - 0.089
   * - ``u_line_fifo.g_row[1].u_gate.u_cell``
     - 2.66
     - 67
     - 0.089
   * - ``u_line_fifo.g_row[2].u_gate.u_cell``
     - 2.66
     - 67
     - 0.089
   * - ``u_line_fifo.g_row[3].u_gate.u_cell``
     - 2.66
     - 67
     - 0.089
   * - ``u_enqueue.g_tail[15].u_gate.u_cell``
     - 2.66
     - 11
     - 0.016
   * - ``u_line_fifo.g_row[10].u_gate.u_cell``
     - 2.65
     - 67
     - 0.089
   * - ``u_line_fifo.g_row[11].u_gate.u_cell``
     - 2.65
     - 67
     - 0.089
   * - ``u_line_fifo.g_row[12].u_gate.u_cell``
     - 2.65
     - 67
     - 0.089
   * - ``u_line_fifo.g_row[13].u_gate.u_cell``
     - 2.65
     - 67
     - 0.089
   * - ``u_line_fifo.g_row[14].u_gate.u_cell``
     - 2.65
     - 67
     - 0.089

Balancing cells and dummy loads
-------------------------------

.. list-table:: Balancing cells by hook and master (own power, with the switching of the net each drives)
   :header-rows: 1

   * - Hook
     - Clock
     - Master
     - Cells
     - Power (mW)
   * - ``clock_macros.tcl``
     - core_clk
     - ``sg13g2_buf_1``
     - 31
     - 0.095
   * - ``clock_macros.tcl``
     - core_clk
     - ``sg13g2_dlygate4sd1_1``
     - 10
     - 0.034
   * - ``clock_macros.tcl``
     - core_clk
     - ``sg13g2_dlygate4sd3_1``
     - 4
     - 0.021
   * - ``gated_balance.tcl``
     - line_clk
     - ``sg13g2_dlygate4sd1_1``
     - 1
     - 0.004
   * - Total
     - 
     - 
     - 46
     - 0.154

.. list-table:: Dummy loads (``clkload``) by master: their own power and the switching of their input pins on the nets that drive them, mW
   :header-rows: 1

   * - Master
     - Clock
     - Cells
     - Output drives a load
     - Own
     - Input pins
     - Total
   * - ``sg13g2_buf_16``
     - core_clk
     - 24
     - 0
     - 0.396
     - 0.069
     - 0.465
   * - ``sg13g2_buf_8``
     - core_clk
     - 23
     - 0
     - 0.191
     - 0.033
     - 0.224
   * - ``sg13g2_inv_4``
     - core_clk
     - 37
     - 0
     - 0.041
     - 0.070
     - 0.111
   * - ``sg13g2_inv_2``
     - core_clk
     - 43
     - 0
     - 0.025
     - 0.041
     - 0.066
   * - ``sg13g2_inv_1``
     - core_clk
     - 458
     - 0
     - 0.027
     - 0.038
     - 0.065
   * - ``sg13g2_inv_16``
     - core_clk
     - 2
     - 0
     - 0.009
     - 0.015
     - 0.024
   * - ``sg13g2_inv_1``
     - lan_clk
     - 22
     - 0
     - 0.008
     - 0.012
     - 0.020
   * - ``sg13g2_inv_1``
     - line_clk
     - 236
     - 0
     - 0.008
     - 0.011
     - 0.019
   * - ``sg13g2_inv_8``
     - core_clk
     - 2
     - 0
     - 0.004
     - 0.008
     - 0.012
   * - ``sg13g2_inv_1``
     - apb_clk
     - 6
     - 0
     - 0.001
     - 0.001
     - 0.002
   * - ``sg13g2_buf_1``
     - core_clk
     - 4
     - 0
     - 0.001
     - 0.000
     - 0.002
