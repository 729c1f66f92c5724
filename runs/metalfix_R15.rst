Release 1.3 metal-only ECO, run R15
===================================

Release 1.3 ends accesses to THRESHOLD and OCCUPANCY of queues at or above ``NUM_QUEUES`` with a bus error and changes ID to 0x0A510003.
It is made by ``metalfix/metalfix.tcl`` and the routing scripts beside it on the routed database of release 1.2, using only spare cells of release 1.1 and the metal and via layers.
The start database is R14's 1.2 database, whose SHA-256 equals the one in the checksum list of R14.

Run R15 is ``make metalfix-flow`` and then ``signoff run -j 9 signoff/oriole_qm_metalfix.toml --out build/signoff/metalfix --record`` in the checkout at commit 4b728fb, on a build folder that held the databases of 1.0 to 1.2.
The stage with its reports and GDS takes about four and a half minutes on 8 threads (4 min 40 s and 4 min 21 s in its first two runs).
The sign-off ended in SIGNOFF PASS, 31 passed, in 79 minutes, with ``rebuilt``, ``levels`` and ``record`` not applicable (``--record`` wrote 21 figures to ``runs/signoff.csv``).
Two sign-offs before it failed, on ``frozen`` and on ``routing``, and both faults were fixed, as the last section describes.

The change
----------

``scripts/changed_cones.sh`` compares 1.1's synthesized netlist, the reference of 1.2, with the synthesized patched copy of 1.3::

    # changed cones of counters/1_2_yosys.v against metalfix/1_2_yosys.v: 10927 points compared (8325 registers, 106 output bits, 2496 macro input bits), 2 changed, 0 undecided
    changed register apb_pslverr
    changed register cfg_rdata[0]

The stage checks that list against its plan before it edits anything, and ``make metalfix-plan-selftest`` shows it stopping on a report that also names ``cfg_rdata[1]``::

    Error: metalfix.tcl, 26 ECO: the changed cones (3 registers: apb_pslverr {cfg_rdata[0]} {cfg_rdata[1]}) differ from the plan (2: apb_pslverr {cfg_rdata[0]})

ID needs no spare cell.
Bit 0 of 0x0A510003 is set, as it was in 1.0, and 1.0's next state of ``cfg_rdata[0]`` (net ``_02708_``) is still in the netlist behind 1.1's AND gate ``eco_id_next_0``.
The stage connects the register's D pin to ``_02708_`` again, and the gate is left without a load, its output net ``eco_id_next_0_out`` removed.

The error flag is absent = !a9 & (a11 ^ a10) & (a8 | a7 & a6) on the held address bits of the APB bridge.
It is ORed into the next state of ``apb_pslverr`` as old | (absent & pready_next), because the next state of ``apb_pready`` is high only when a response is loaded.
Before the RTL was written, the decode was estimated at about seven two-input cells and the OR at two or three, and the ECO netlist has seven and three.

The ECO netlist
---------------

The plan was printed by the stage before it wrote anything (``ORIOLE_METALFIX_PLAN_ONLY``), and the run repeated it exactly::

    ECO: cfg_rdata[0] takes 1.0's next state _02708_ again, and eco_id_next_0 has no load
    ECO: 10 spares used: spare_008_inv spare_028_inv spare_028_mux2 spare_028_nand2 spare_028_nor2 spare_029_nand2 spare_048_inv spare_048_mux2 spare_048_nand2 spare_048_nor2
    ECO: spares left: buf 75 inv 72 mux2 73 nor2 73 nand2 72

Each new cell is the free spare of its master nearest to the mean position of its drivers and loads.
The distance is the straight line from the spare to its farthest driver or load.
The delay is the cell's delay at the slow corner in the stage's timing of the two registers with placement estimates of the wires (``report_checks`` to each D pin).
That report gives only the worst path to each register, and of the new cells only ``spare_048_mux2`` lies on it.

.. list-table:: Spare cells that release 1.3 uses
   :header-rows: 1

   * - New net
     - Master
     - Spare cell
     - Place (um)
     - Distance (um)
     - Delay, slow (ns)
   * - ``eco_pslverr_next``
     - ``sg13g2_mux2_1``
     - ``spare_048_mux2``
     - 125.8, 652.0
     - 108.3
     - 0.42 on the worst setup path, 0.38 on the worst hold path
   * - ``eco_pslverr_set``
     - ``sg13g2_nor2_1``
     - ``spare_048_nor2``
     - 124.3, 655.8
     - 9.5
     - not on a reported path
   * - ``eco_pready_next_n``
     - ``sg13g2_inv_2``
     - ``spare_048_inv``
     - 122.4, 652.0
     - 87.8
     - not on a reported path
   * - ``eco_absent_n``
     - ``sg13g2_nand2_1``
     - ``spare_048_nand2``
     - 118.6, 648.3
     - 185.3
     - not on a reported path
   * - ``eco_absent_region``
     - ``sg13g2_nor2_1``
     - ``spare_028_nor2``
     - 122.4, 463.1
     - 185.3
     - not on a reported path
   * - ``eco_absent_xnor``
     - ``sg13g2_mux2_1``
     - ``spare_028_mux2``
     - 125.8, 463.1
     - 95.6
     - not on a reported path
   * - ``eco_absent_a10_n``
     - ``sg13g2_inv_2``
     - ``spare_028_inv``
     - 124.3, 470.6
     - 87.9
     - not on a reported path
   * - ``eco_absent_queue``
     - ``sg13g2_nand2_1``
     - ``spare_028_nand2``
     - 120.0, 466.8
     - 226.1
     - not on a reported path
   * - ``eco_absent_a76_n``
     - ``sg13g2_nand2_1``
     - ``spare_029_nand2``
     - 346.1, 466.8
     - 273.5
     - not on a reported path
   * - ``eco_absent_a8_n``
     - ``sg13g2_inv_2``
     - ``spare_008_inv``
     - 124.3, 289.2
     - 267.4
     - not on a reported path

By group, the ECO uses four cells of group 048 (inverter, NAND2, NOR2 and mux), four of group 028 (the same four), the NAND2 of group 029 and the inverter of group 008.
It leaves every buffer and every spare flip-flop, so 75 buffers, 72 inverters, 73 muxes, 73 NOR2, 72 NAND2 and 75 flip-flops stay free.
The longest distances, 226 to 274 um, are in the address decode.
Every path through the new cells ends at ``apb_pslverr``, whose worst setup path had 16.26 ns of slack in the estimate at the 20 ns ``apb_clk``, so the long wires cost nothing that matters.

The worst setup path to ``apb_pslverr`` in the estimate, from the stage log::

    Startpoint: u_apb_bridge.access_request$_DFFE_PN0P_
    Endpoint: apb_pslverr$_DFFE_PN0P_
    Corner: slow
         1    0.03    0.29    0.36    2.86 v _67809_/Y (sg13g2_o21ai_1)
         1    0.03    0.17    0.42    3.28 v spare_048_mux2/X (sg13g2_mux2_1)
                      0.17    0.00    3.28 v apb_pslverr$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                     16.26   slack (MET)

Routing
-------

25 nets changed: the ten new nets, ``_02708_``, the old next state of ``apb_pslverr`` (``_02763_``), the next state of ``apb_pready`` (``_21479_``), the six held address bits and six tie nets of the spare groups.
The stage removed their wires and guides and wrote the patched design.
``metalfix/def_routes.py --patches`` listed the patches (``RECT``) of every other net from the patched DEF, and ``metalfix/route_changed.tcl`` read the design from the DEF in a scratch session and held every other signal net, with the wires and patches of those near the change copied as special wires::

    def_routes: 93601 patches of the other nets
    ECO route: 25 changed nets
    ECO route: the window of the change is (-29.9 243.5) to (1271.7 697.7) um
    ECO route: 47379 nets held, 6266 of them near the change with 118785 shapes, patches included

Global routing on Metal2 and Metal3 routed 23 nets (the two tie nets that lost every load have nothing left to route) with no overflow and 3,427 um of wire.
The detailed router started with 13 violations on Metal2 and Metal3 and ended with none after four passes, with 1,492 um on Metal2, 1,521 um on Metal3, no wire on any other layer and 180 vias.
``check_antennas`` then found no violation (``ANT-0002 Found 0 net violations``), so no jumper was needed.
``metalfix/def_routes.py`` encoded the 25 nets' routes, on Metal1, Metal2, Metal3, ``Via1_XY``, ``Via1_YY`` and ``Via2_YX``, and ``metalfix/apply_routes.tcl`` put them into the patched database.

The DEF comparison with 1.2 in the stage::

    compare_routes: 194639 entries of COMPONENTS are equal
    compare_routes: 236 entries of PINS are equal
    compare_routes: 2 entries of SPECIALNETS are equal
    compare_routes: die area, rows and tracks are equal
    compare_routes: 47395 nets before, 47404 after, 26 changed, all of them listed
    layers changed: Metal1 Metal2 Metal3; vias: Via1_XY Via1_YY Via2_YX

The 26 nets rerouted are the 25 changed nets and ``eco_id_next_0_out``, which is gone.
``make metalfix-routes-selftest`` leaves ``_02763_`` off the list and shows the comparison failing on it::

    compare_routes: FAIL, 1 nets changed that are not listed, first ['_02763_']

.. list-table:: Nets rerouted, and the layers and vias of their wires in 1.2 and 1.3
   :header-rows: 1

   * - Nets
     - In 1.2
     - In 1.3
   * - ``_02708_``, ``_02763_``, ``_21479_``, ``u_apb_bridge.held_addr[6]`` to ``[11]``, ``spare_008_low_b``, ``spare_028_low_b``, ``spare_048_low_b``
     - Metal1 to Metal3, Via1, Via2
     - Metal1 to Metal3, Via1, Via2
   * - ``spare_029_low_a``
     - Metal1 to Metal3, Via1, Via2
     - Metal1, Metal2, Via1
   * - ``spare_028_low_a``, ``spare_048_low_a``
     - Metal1 to Metal3, Via1, Via2
     - no wire, every load gone
   * - ``eco_id_next_0_out``
     - Metal1 to Metal3, Via1, Via2
     - removed
   * - the ten ``eco_*`` nets
     - new
     - Metal1 to Metal3, Via1, Via2, except ``eco_absent_a8_n`` and ``eco_pslverr_set`` (Metal1, Metal2, Via1)

The layers changed are Metal1, Via1, Metal2, Via2 and Metal3.
No Metal1 wire was drawn, but Metal1 changes because each new or removed Via1 has its Metal1 enclosure at a cell pin.
The flow adds no metal fill, only filler cells, which stay, so nothing was refilled.
Via3 and every layer above it are as in 1.2.

Sign-off
--------

Every check that applies passed.

.. list-table:: Sign-off of run R15
   :header-rows: 1

   * - Check
     - Result
   * - ``frozen``
     - 13 of 13 items: base layers, clock tree, pins, pin order and outline, and no change on Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 or TopMetal2
   * - ``frozen`` figures
     - cells added 0, removed 0, resized 0, moved 0, nets rerouted 26
   * - ``equiv``
     - 8,325 of 8,325 registers, 90 outputs and 2,496 macro inputs proved equal to 1.3's synthesized netlist
   * - ``rtl``
     - 8,375 of 8,376 register next states proved equal to the patched RTL, and the last (``u_dequeue.current_queue[6]``, as in every release) without a difference in 64 random runs
   * - ``bench``, ``gatesim``
     - the ten runs pass on the RTL, and on the synthesized and final netlists
   * - ``coverage``, ``mutants``
     - lines 98.63%, branches 97.82%, mutants 90% over all modules (27 of 30) and 90% in control, with the same five survivors as 1.2
   * - ``faults``
     - 3 of 3 planted faults of the new logic caught by the register test: the queue bound one too high, OCCUPANCY left out of the range, and the flag kept from ``apb_pslverr``
   * - ``routing``, ``antenna``
     - 0 violations, opens or shorts in 47,404 signal nets, and no antenna violation
   * - ``drc``, ``lvs``
     - 0 markers from the kit's 862 rules, and LVS clean over 194,639 instances
   * - ``slack``, ``electrical``, ``clocks``
     - 42, 19 and 28 items passed, with the worst register clock-pin slew 110 ps at the typical corner, as in 1.2
   * - ``power``, ``ir``, ``goals``
     - 32.504 mW, clock network 10.237 mW, workload 149,711 ns, IR drop 0.066% on ``VSS``, every goal met

Against 1.2 in R14, the routed wire grew by 2,332 um (3,757,360 um) and the vias by 37.
The placed cells (48,355), their area (970,352 um2) and the utilization (53.00%) are 1.2's.
The mean clock arrivals that sign-off reads at the registers moved by at most 0.2 ps.

Slack on the changed paths
--------------------------

The stage's readings before the edit come from 1.2's extraction with sign-off's capacitance scales, and equal R14's sign-off to the picosecond.
The table gives the worst setup and hold slack at the two D pins from the timing tables of R14 (1.2) and R15 (1.3).

.. list-table:: Worst slack at the changed registers' D pins, ns, 1.2 (R14) / 1.3 (R15)
   :header-rows: 1

   * - Endpoint
     - Check
     - func slow
     - func fast
     - shift slow
     - shift fast
   * - ``apb_pslverr``
     - setup
     - 17.070 / 16.397
     - 18.479 / 18.243
     - 36.470 / 35.797
     - 37.879 / 37.643
   * - ``apb_pslverr``
     - hold
     - 0.728 / 1.207
     - 0.262 / 0.429
     - 0.728 / 1.207
     - 0.262 / 0.429
   * - ``cfg_rdata[0]``
     - setup
     - 0.706 / 0.693
     - 5.738 / 5.754
     - 31.072 / 31.059
     - 36.104 / 36.120
   * - ``cfg_rdata[0]``
     - hold
     - 1.129 / 1.517
     - 0.403 / 0.506
     - 1.129 / 1.517
     - 0.403 / 0.506

The mux in front of ``apb_pslverr`` and its wire take 0.67 ns of setup slack at the slow corner and add 0.48 ns to the hold slack.
``cfg_rdata[0]`` now takes 1.0's next state straight from its driver, over net ``_02708_``, whose capacitance grew by 8.8 fF.
Its setup slack at the slow corner fell by 13 ps, to 0.693 ns of the 8.695 ns ``core_clk``, and is not the worst of the clock.
Its hold slack grew by 0.39 ns at the slow corner and 0.10 ns at the fast corner, where the worst paths now start at ``u_regfile.line_drop_gray_synced[0]`` and at ``cfg_rdata[0]`` itself instead of ``cfg_addr[0]``.

Slack per clock
---------------

Worst slack of each clock in ns for 1.3, from R15's timing tables by ``python3 scripts/slack_table.py build/signoff/metalfix`` (generated):

========= ======== ========= ========= ========== ==========
Clock     Check    func slow func fast shift slow shift fast
========= ======== ========= ========= ========== ==========
core_clk  setup    0.256     2.664     5.381      7.080     
core_clk  hold     0.237     0.053     0.237      0.053     
core_clk  recovery 3.934     6.683     24.234     27.052    
core_clk  removal  0.865     0.303     2.216      2.026     
line_clk  setup    5.144     6.065     7.065      7.639     
line_clk  hold     0.243     0.067     0.243      0.067     
line_clk  recovery 7.294     7.727     25.066     27.360    
line_clk  removal  0.961     0.325     2.624      2.221     
lan_clk   setup    0.603     2.787     5.590      7.120     
lan_clk   hold     0.393     0.144     0.393      0.144     
lan_clk   recovery 4.297     6.450     25.044     27.331    
lan_clk   removal  1.625     0.547     3.024      2.366     
apb_clk   setup    6.606     7.476     6.606      7.476     
apb_clk   hold     0.397     0.130     0.468      0.162     
apb_clk   recovery 7.571     7.834     27.014     28.100    
apb_clk   removal  0.983     0.351     2.277      2.075     
max delay setup    6.948     7.568     none       none      
========= ======== ========= ========= ========== ==========

The same script on R14's sign-off of 1.2 (``build/signoff/lowpower``) gives the table in the record of run R12.
Only the rows below differ, each by at most 3 ps, because the new wires couple to their neighbours.
The block's worst setup slack (+0.256 ns, ``core_clk``) and hold slack (+0.053 ns) are 1.2's, and ``apb_clk``'s worst setup slack fell by 3 ps.

.. list-table:: Rows that differ from 1.2 (R14), ns, 1.2 / 1.3
   :header-rows: 1

   * - Clock
     - Check
     - func slow
     - func fast
     - shift slow
     - shift fast
   * - ``core_clk``
     - recovery
     - 3.935 / 3.934
     - 6.684 / 6.683
     - 24.234 / 24.234
     - 27.052 / 27.052
   * - ``core_clk``
     - removal
     - 0.867 / 0.865
     - 0.304 / 0.303
     - 2.216 / 2.216
     - 2.026 / 2.026
   * - ``apb_clk``
     - setup
     - 6.609 / 6.606
     - 7.477 / 7.476
     - 6.609 / 6.606
     - 7.477 / 7.476
   * - ``apb_clk``
     - recovery
     - 7.571 / 7.571
     - 7.834 / 7.834
     - 27.012 / 27.014
     - 28.099 / 28.100
   * - ``apb_clk``
     - removal
     - 0.986 / 0.983
     - 0.352 / 0.351
     - 2.277 / 2.277
     - 2.075 / 2.075
   * - max delay
     - setup
     - 6.949 / 6.948
     - 7.568 / 7.568
     - none
     - none

Power against 1.2
-----------------

Sign-off's ``power`` check read 32.504 mW on the workload run at the typical corner, against 32.503 mW for 1.2 in R14, and 10.237 mW in the clock network, against 10.236 mW.
Both stay under the specification's 34.0 and 12.0 mW, and the workload run is 149,711 ns long in both releases, inside the locked band of 149,560 to 149,860 ns.
The tables below are generated by ``python3 scripts/power_breakdown.py build/signoff/metalfix --before build/signoff/lowpower --labels 1.2 1.3`` from the two sign-offs' power and activity.
It matched all 194,639 instances by name, none of them with another master, and its table of clock cells by master shows no change of 0.001 mW or more in any row, so it is left out here.

.. list-table:: Sign-off's power figures, mW
   :header-rows: 1

   * - Part
     - 1.2
     - 1.3
     - Change
   * - Total
     - 32.503
     - 32.504
     - +0.001
   * - Clock network
     - 10.236
     - 10.237
     - +0.001
   * - Sequential (flip-flops)
     - 17.249
     - 17.249
     - 0.000
   * - Combinational
     - 4.207
     - 4.207
     - 0.000
   * - Macros
     - 0.811
     - 0.811
     - 0.000
   * - Leakage
     - 0.016
     - 0.016
     - 0.000
   * - Internal
     - 23.682
     - 23.682
     - 0.000
   * - Switching
     - 8.805
     - 8.805
     - +0.001

.. list-table:: Power by class, each run's classes from its own clock network, mW (internal and switching; leakage on its own row)
   :header-rows: 1

   * - Class
     - Cells, 1.2
     - Cells, 1.3
     - 1.2
     - 1.3
     - Change
   * - Trunk and tap buffers
     - 22
     - 22
     - 0.548
     - 0.548
     - 0.000
   * - Buffers between roots or taps and leaves
     - 530
     - 530
     - 2.997
     - 2.997
     - 0.000
   * - Leaf buffers
     - 1644
     - 1644
     - 2.120
     - 2.120
     - 0.000
   * - Split buffers
     - 98
     - 98
     - 0.867
     - 0.867
     - 0.000
   * - Clock inverters
     - 0
     - 0
     - 0.000
     - 0.000
     - 0.000
   * - Clock gates
     - 353
     - 353
     - 0.604
     - 0.604
     - 0.000
   * - Balancing cells
     - 46
     - 46
     - 0.152
     - 0.152
     - 0.000
   * - Dummy loads, inverters
     - 806
     - 806
     - 0.318
     - 0.318
     - 0.000
   * - Dummy loads, buffers
     - 4
     - 4
     - 0.002
     - 0.002
     - 0.000
   * - Clock pins of the leaf nets
     - 
     - 
     - 1.436
     - 1.436
     - 0.000
   * - Clock wire of the leaf nets
     - 
     - 
     - 1.190
     - 1.191
     - 0.000
   * - Flip-flops clocked every cycle
     - 2933
     - 2933
     - 13.843
     - 13.843
     - 0.000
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
     - 36452
     - 36452
     - 4.202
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
     - 0.016
     - 0.016
     - 0.000
   * - Total
     - 48363
     - 48363
     - 32.503
     - 32.504
     - +0.001

.. list-table:: Power by domain, mW (the clock network without its leakage, and the total with every cell's leakage)
   :header-rows: 1

   * - Clock
     - Clock network, 1.2
     - Clock network, 1.3
     - Change
     - Total, 1.2
     - Total, 1.3
     - Change
   * - ``core_clk``
     - 9.153
     - 9.153
     - +0.001
     - 27.742
     - 27.743
     - +0.001
   * - ``line_clk``
     - 0.574
     - 0.574
     - 0.000
     - 2.707
     - 2.707
     - 0.000
   * - ``lan_clk``
     - 0.425
     - 0.425
     - 0.000
     - 1.813
     - 1.813
     - 0.000
   * - ``apb_clk``
     - 0.081
     - 0.081
     - 0.000
     - 0.241
     - 0.241
     - 0.000
   * - no clock
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - Total
     - 10.233
     - 10.234
     - +0.001
     - 32.503
     - 32.504
     - +0.001

The whole difference is 0.7 uW, and the changed logic accounts for it.
By instance, from the two power reports, the clock buffers gained 0.714 uW, the ten wired spares 0.005 uW and the other logic 0.013 uW, while the flip-flops lost 0.017 uW.
The clock nets are not rerouted, but 39 of them run beside the new wires in the west end of the die, mostly the ``apb_clk`` leaves and the bank 0 and bank 1 branches of ``core_clk``.
Their extracted capacitance grew by 4.5 fF in all (``clknet_0_clknet_tap_bank0_flops`` by 1.4 fF of 84.3 fF), and since they switch in every cycle, that coupling is the clock network's 0.001 mW.
In all, 487 nets other than the changed ones changed their capacitance by coupling to the new or removed wires, by at most 10.1 fF each.
The new logic itself hardly switches in the workload run, in which the flag never rises.
Only the inverter on ``apb_pready``'s next state, the decode's NOR2 and its XNOR mux toggle, and the ten spares draw 0.005 uW more than they did as tied spares.

Picture
-------

.. image:: oriole_qm_metalfix_eco.png
   :alt: release 1.3 on the whole die, the wired spares in red and the changed nets' wires

.. image:: oriole_qm_metalfix_eco_zoom.png
   :alt: the west end of the die, with the wired spares in red and the changed nets' wires on Metal2 and Metal3

``make metalfix-picture`` draws both pictures from R15's DEF.
Logic cells are grey, macros outlined, free spare cells blue and the ten spares that 1.3 wires red, and the changed nets' wires are orange on Metal2 and green on Metal3.
The first picture shows the whole die, with the change in its west end between the macros, and the second the box round the changed nets' wires with 20 um to spare, from the west edge to x = 1,250 um.

Release run and clean rebuild
-----------------------------

Run R17, ``signoff run -j 9 signoff/oriole_qm_metalfix.toml --release`` at commit 85e4b37, which adds 1.3's rows to ``runs/signoff.csv``, read R15's database and ended in SIGNOFF PASS in 71 minutes::

    PASS  faults       3 of 3 items passed, 1715 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS oriole_qm_metalfix: 32 passed; not applicable: rebuilt, levels

Run R16 is ``make signoff`` in a fresh clone with an empty build folder, started at commit 42d8903 and moved to 4b728fb 28 minutes later, while 1.0's flow ran and before any step of 1.1 to 1.3 had read its inputs.
It took 3 h 42 min on the default threads.
1.0 (59 min), 1.1 (16 min), 1.2 (16 min) and 1.3 (6 min) were rebuilt one after another, and every final database is equal byte for byte to the one in R15's build folder.
The checksums of 1.0, 1.1 and 1.2 equal run R14's, so none of them was signed off again::

    checksums        EQUAL      0m00s  release_checksums: EQUAL, all 31 inputs of signoff/oriole_qm_lowpower.toml equal those of run R14
    signoff          SKIPPED        -  not needed, the release equals its last SIGNOFF PASS

1.3's sign-off on 5 threads passed 30 checks and failed ``record`` alone, because the clone was at 4b728fb, before 1.3's rows were committed::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for oriole_qm_metalfix: run once with --record, and commit it

The clean rebuild therefore has to be run again from a commit that holds the rows.
The project's own scripts passed on R16's 1.3 database, which is R15's: utilization 53.00% (standard cells 23.64%, macros 29.36%), 24 clock readings within 0.6 ns of skew and 2.7 ns of insertion delay (core_clk at the slow corner: skew 0.525 ns, insertion 1.927 to 2.452 ns, as in 1.2), the scan shift through all 16 chains, 41 checks of the four-state reset, and the floorplan and scan targets.
The hand-off views were written from it and read back, 26 of 26, with ``source.txt`` naming 4b728fb and the database's SHA-256.

What failed or was not checked
------------------------------

Two whole sign-offs of 1.3 ran before R15, and both failed and were stopped.

The first failed ``frozen``, because ``layers`` in the configuration named the layers that the ECO changes::

    FAIL  frozen       5 of 10 items passed, 113 s
            fail layer/Metal1: 22 changes: _02763_ (Via1_YY new at 22.08 625.38), _21479_ (Via1_XY new at 59.52 592.2), ...

The ``frozen`` check of signoff holds every entry of its table unchanged, ``layers`` included, so the configuration now names the eight layers that must stay (Via3 to TopMetal2).
That sign-off was stopped when the stage ran again under it with the change of commit 4829b9d, which fixed the list of removed nets (it had named 10,728 nets, because names were looked up with escaped brackets).
The rebuilt database was equal byte for byte to the one before (the same SHA-256 in signoff's report), and ``frozen`` alone, with the kept layers named, passed 13 of 13 on it.

The second, ``signoff run --record`` on commit 19790eb, failed ``routing`` on one Metal2 spacing violation::

    FAIL  routing      5 of 6 items passed, 2057 s
            fail rules/Metal_Spacing/Metal2: 1 in .../routing/violations.txt: eco_absent_region and u_apb_bridge.access_request_synced at 117.120 584.008 um

The new Metal2 wire of ``eco_absent_region`` ended with a Via2 at (117.12, 583.38) um, below a via stack of ``access_request_synced`` at (117.12, 584.64) um whose Metal2 patch reaches down to y = 584.07 um.
The scratch session had copied the held nets' wires from their paths, which leave out such ``RECT`` patches, so the router did not see it and reported no violation.
The sign-off was stopped, and commit 4b728fb makes ``metalfix/def_routes.py --patches`` list the patches of every other net, which the scratch session copies with the wires (13,205 more shapes near the change).
After the stage ran again, ``antenna``, ``frozen`` and ``routing`` alone passed on the new database, and R15's whole sign-off followed.
The plan, the 25 changed nets, the DEF comparison and the layers changed came out as before, and only the wires of the changed nets differ.

Not checked, or not yet run:

- The project's own scripts and the views were run on R16's 1.3 database (above), not in R15 itself, which was ``signoff run`` alone.
- R16, the clean ``make signoff``, did not end in SIGNOFF PASS for 1.3 (``record``, above), and ``make signoff-all`` has not been run, so a second sign-off beside the build chain has not been seen in a clean run. R16 kept to one large job at a time, since 1.0 to 1.2 needed no sign-off.
- The bench, the gate-level bench and the power check's activity run without cell delays, so glitches of the new decode are neither simulated nor counted in the power. Its inputs are held address bits, which change only in the setup phase.
- The stage's own timing of the new paths uses placement estimates of every wire, and only the worst path to each register is reported, so nine of the ten new cells have no delay of their own in the record. Sign-off's extracted timing of the changed endpoints is given above.
- CI with 1.3's bench passed 16 of 16 steps in 999 s at commit 091044d in a fresh clone, but at low priority beside R17's fault benches and R16's sign-off, so the time was not measured alone.
- 1.3's bench patch is not yet in the lock.
