==============================
ORIOLE-QM integration notes
==============================

``oriole_qm`` is delivered to the chip as one flat hard macro in IHP SG13G2.
It is a strip with its long side east to west, with the eight SRAM macros in two rows along the north and south edges and the logic in the band between them.
Packets enter on the north edge, leave with the scheduler port on the south edge, and the host, the resets and the test ports come in on the west edge.
The east edge has no pins.

What the ports do is specified in the ORIOLE-QM interface description, and how the block works inside in the ORIOLE-QM specification.
The hand-off is release 1.5, a new layout made in run R23 from 1.4's RTL with one more fault mended (section Release 1.5); release 1.4 was a new layout made in run R20 from 1.3's RTL with four faults mended (section Release 1.4).
Both keep the outline, the pins, the pin order and the floorplan of every earlier release, so 1.5 replaces 1.4 or 1.3 at the top without change to the pins or the floorplan, but every mask is new.
Releases 1.0 to 1.3 were one layout changed by ECOs: 1.1 added counters and spare cells to 1.0's layout of run R9, 1.2 resized its clock buffers (the specification, Release 1.2), and 1.3 rewired spare cells in metal (section Release 1.3).
The figures in the sections below were read on 1.2 and 1.3 (runs R9, R12 and R15, as each table names), and have not been read again on 1.4 or 1.5.
For 1.5, run R23 read a static IR drop of 0.061%, 33.37 mW on the workload run at the typical corner with 10.93 mW of clock power, and ``core_clk`` arrivals of 1.891 to 2.384 ns at the slow corner, a skew of 0.493 ns against the specification's 0.6 ns; run R20 read 0.060%, 33.62 mW, 11.20 mW and 2.028 to 2.528 ns for 1.4.
1.5's views were written from R23's database and read back, and their timing models were not compared with the figures of section Timing models.


Release 1.5
===========

Release 1.5 behaves as 1.4 except in one case that the interface description gives, and ID still reads 0x0A510003:
a request whose length disagrees with the header, for a packet that starts behind a page link, made while a packet of the same queue is rolled back, no longer frees the queue's last page before the packet is sent, so no later packet is sent with another packet's words and FREE_PAGES returns to 128 after drain.
Nothing changes for your scheduler or software.

1.5 is a new layout made as 1.4 is, from synthesis, so the clock tree and every wire differ from 1.4's, and it has no spare cells either.


Release 1.4
===========

Release 1.4 behaves as 1.3 except in four cases that the interface description now gives, and ID still reads 0x0A510003:

* An access cut by an APB reset reaches the core, if at all, only with its own address, write flag and data, never with another slave's transfer on the bus.
* An empty request no longer keeps a queue's last page, so FREE_PAGES returns to 128 after drain.
* A request shorter than its packet's header is sent as ``1 + ceil(m / 4)`` transfers, ``m`` the smaller length, also when both lengths give the same word count.
* A request of the wrong length can no longer let a packet in over its queue's threshold. In exchange, a packet that fits can be dropped by threshold when its header is looked up up to the seventh ``core_clk`` edge after a request of its queue is accepted, or up to the 18th or 20th edge after a request of the wrong length (the interface description, Collisions). If your scheduler requests a queue while packets for it arrive close to its threshold, leave it that much more room.

1.4 is a new layout, made with 1.0's flow, constraints and floorplan, 1.0's ECO stage and 1.2's clock buffer sizing, so the clock tree and every wire differ from 1.3.
It has no spare cells, so a later change in metal alone needs spare cells placed first.


Release 1.3
===========

Release 1.3 differs from 1.2 in two ways, both given in the interface description, sections APB port and Registers:

* An access, read or write, to THRESHOLD[q] (0x400 + 4q) or OCCUPANCY[q] (0x800 + 4q) of a queue ``q`` at or above ``NUM_QUEUES`` ends with ``apb_pslverr`` high. With 48 queues these are the addresses 0x4C0 to 0x5FF and 0x8C0 to 0x9FF. The access has no effect, and a read returns 0, as before.
* ID reads 0x0A510003 (1.1 and 1.2: 0x0A510002, 1.0: 0x0A510001).

Every other access behaves as in 1.2, so other unmapped addresses still complete without error.
Driver software that was set up for more queues than the block has now sees a bus error on the queues that are missing, so check that your bus master handles ``apb_pslverr`` on those addresses.

The change is made with ten spare cells of 1.1 and new wires on Metal2 and Metal3, with their vias.
Each new or removed Via1 has its Metal1 enclosure at a cell pin, so Metal1 changes as well, although no Metal1 wire was added.

.. list-table:: Masks of release 1.3 against release 1.2 (run R15, signoff's frozen check and the stage's DEF comparison)
   :header-rows: 1
   :widths: 40 60

   * - Layers
     - Against 1.2
   * - Metal1, Via1, Metal2, Via2, Metal3
     - remade, with the wires and vias of the 26 nets that the ECO rerouted
   * - Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2
     - unchanged
   * - Every layer below Metal1 (the base layers)
     - unchanged, with every cell, fill cell and place of 1.2

Spare cells remain for later metal-only changes.
The ECO used four cells of each of groups 028 and 048, the NAND2 of group 029 and the inverter of group 008.

.. list-table:: Spare cells left in release 1.3
   :header-rows: 1
   :widths: 40 20 20 20

   * - Cell
     - Placed in 1.1
     - Used in 1.3
     - Left
   * - ``sg13g2_inv_2``
     - 75
     - 3
     - 72
   * - ``sg13g2_buf_2``
     - 75
     - 0
     - 75
   * - ``sg13g2_nand2_1``
     - 75
     - 3
     - 72
   * - ``sg13g2_nor2_1``
     - 75
     - 2
     - 73
   * - ``sg13g2_mux2_1``
     - 75
     - 2
     - 73
   * - ``sg13g2_sdfrbpq_1`` (flip-flop)
     - 75
     - 0
     - 75

The groups stand one in each of the 75 tiles of the core that hold logic, so that every logic cell of 1.1 has one within 149.4 um (the specification, Spare cells).


Outline and layers
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die
     - 4,544.64 x 929.88 um (4,225,970 um2)
   * - Core
     - 4,524.48 x 907.20 um, 240 rows of 3.78 um
   * - Margin from core to die edge
     - 10.08 um east and west, 11.34 um north and south
   * - Signal routing
     - Metal2 to Metal5, with Metal1 for the cell rails
   * - Supply grid
     - Metal1 rails, Metal5 straps over the macro rows, TopMetal1 straps over the whole core
   * - Free for the chip
     - TopMetal2 and TopVia2

The routed and filled GDS and the LEF of run R9 have no shape on TopVia2 or TopMetal2, so you can route chip signals and your grid on TopMetal2 across the whole block.
The outline was frozen at RTL freeze, and its derivation is given in the specification, section Floorplan.


Pins
====

Every signal pin is a 0.20 x 0.72 um rectangle at the die edge.
The pin order that you receive is ``flow/oriole_qm.pins``, with one line for each pin giving its edge.
It is generated from the port list of the top module by ``flow/make_pin_order.tcl`` (``make flow-pins``), so change the generator and not the file.
The flow places each edge's pins in that order, west to east on the north and south edges and south to north on the west edge, within the centre region on the north and south and within the logic band on the west.

.. list-table:: Pins by edge (run R9, routed database and hand-off LEF)
   :header-rows: 1
   :widths: 10 10 8 24 48

   * - Edge
     - Layer
     - Pins
     - Span
     - Ports, in order
   * - North
     - Metal2
     - 35
     - x = 1,572.00 to 1,604.64 um
     - ``line_clk``, ``line_rx_valid``, ``line_rx_sop``, ``line_rx_data[0]`` to ``[31]``
   * - South
     - Metal2
     - 79
     - x = 2,385.12 to 2,460.00 um
     - ``sch_req_valid``, ``sch_req_queue``, ``sch_req_length``, ``sch_req_ready``, ``sch_enq_valid``, ``sch_enq_queue``, ``sch_enq_length``, ``core_clk``, ``lan_clk``, ``lan_tx_ready``, ``lan_tx_valid``, ``lan_tx_data``, ``lan_tx_last``, ``lan_tx_error``
   * - West
     - Metal3
     - 120
     - y = 578.34 to 678.30 um
     - ``core_rst_n``, ``line_rst_n``, ``lan_rst_n``, ``apb_clk``, ``apb_rst_n``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

Buses run from bit 0 upward.
The spans are where the pin placer put the pins and are not fixed by the flow, so take the positions from the LEF of the run you integrate.


Supplies and IR drop
====================

The block has one supply, ``VDD`` at 1.2 V, and ``VSS``.
The macros' ``VDD!`` and ``VDDARRAY!`` are both tied to ``VDD`` inside.
Each supply pin is 60 TopMetal1 straps, 2.2 um wide and running north to south over the core height, at a pitch of 75.6 um.
The ``VSS`` straps are centred at x = 23.68 um plus multiples of 75.6 um, and each ``VDD`` strap lies 4.2 um east of its ``VSS`` strap.
Connect them from your TopMetal2 grid with TopVia2 along their length.

The specification's limit is a static IR drop of 2% on each rail, 24 mV at 1.2 V.
It holds for the whole chip, from the supply pads to every cell, and the drop in your grid and the drop inside the block add.
The block's share is the drop that signoff measured inside it, from its TopMetal1 pins to the cells.
What is left of each rail's 24 mV is the budget for your grid from the pads down to those pins.

.. list-table:: IR-drop share per rail (run R15, commit 4b728fb, signoff's static IR check, the same as in run R12)
   :header-rows: 1
   :widths: 16 24 30 30

   * - Rail
     - Limit
     - Block, measured
     - Left for the chip
   * - ``VDD``
     - 2% (24 mV)
     - 0.058% (0.69 mV)
     - 1.942% (23.31 mV)
   * - ``VSS``
     - 2% (24 mV)
     - 0.066% (0.79 mV)
     - 1.934% (23.21 mV)

The analysis fed each rail at all 60 pin straps with an ideal supply and used the power of the workload run at the typical corner, so the figures are estimates (see Estimates).
Connect every strap, because the block's figure assumes that all 60 of each rail are fed.


Clocks
======

The four clocks are mutually asynchronous, and every crossing between them is synchronized inside the block, so you need no phase relation between them.

.. list-table::
   :header-rows: 1
   :widths: 12 10 18 34 26

   * - Clock
     - Pin
     - Period
     - Source and gating
     - Mean insertion delay, slow / fast (R12)
   * - ``core_clk``
     - south
     - 8.695 ns (115 MHz)
     - chip clock pad, gated by the power manager
     - 2.269 / 0.998 ns
   * - ``line_clk``
     - north
     - 12.860 ns (77.76 MHz)
     - recovered by the PON transceiver, stops on loss of signal
     - 1.364 / 0.567 ns
   * - ``lan_clk``
     - south
     - 8.000 ns (125 MHz)
     - LAN switch, stops while the switch sleeps
     - 0.733 / 0.296 ns
   * - ``apb_clk``
     - west
     - 20.000 ns (50 MHz)
     - host bus
     - 0.489 / 0.203 ns

The insertion delay is the mean arrival of the clock at the block's registers, which is also the point from which the port budgets count (see Port budgets).
The figures are the clock arrivals in ``func`` at the slow and fast corners, read by the project's clock tree script on signoff's extraction of run R12, and ``shift`` has the same arrivals.
Release 1.3 keeps the clock tree and its wires, and signoff's own mean arrivals in run R15 equal these to the picosecond.
The block was timed with a setup uncertainty of 3% of each period and a hold uncertainty of 50 ps, and your clock sources' jitter must fit within that.

Any of the four clocks can stop and restart at any phase, and no reset is needed afterwards.
Every interval between two rising edges must last at least the clock's nominal period, and every high or low phase at least half of it.
The power manager's gate on ``core_clk`` must therefore be free of glitches and runt pulses.
A stopped clock freezes its domain, and what the other ports show meanwhile is given in the interface description, section Resets and clock stops.

In ``shift`` mode every clock port carries the same 25 MHz tester clock (see Scan test).


Resets
======

Each domain has its own active-low reset.
A reset is asserted asynchronously, also while its clock is stopped, and is released through a two-flop synchronizer by two edges of its own clock.
In ``func`` the chip can drive a reset port from any source, because the port reaches only its synchronizer.
Assert all four resets once after power-up, because every output of a domain is undefined until its reset has been asserted.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - Reset
     - Released on
     - Minimum low
     - A reset of this domain alone
   * - ``core_rst_n``
     - ``core_clk``
     - 5 ns
     - Every queue is emptied and all 128 pages are freed.
       Thresholds and counters return to their reset values, except DROP_LINE_FULL.
       A packet being sent on the egress port ends with one transfer with ``lan_tx_last`` and ``lan_tx_error`` high.
       Until the flush ends the line port drops packets and APB accesses complete with ``apb_pslverr``.
   * - ``line_rst_n``
     - ``line_clk``
     - 5 ns
     - The line FIFO is flushed, and a packet in progress is rolled back and its pages returned.
       Stored packets are kept.
   * - ``lan_rst_n``
     - ``lan_clk``
     - 5 ns
     - The egress FIFO is flushed, and every packet with a word between the buffer read and the egress port is cut and its pages returned.
       A cut packet is not sent again.
       ``sch_req_ready`` stays low until the flush ends, while packets keep being stored and announced.
   * - ``apb_rst_n``
     - ``apb_clk``
     - 5 ns
     - The bridge is reset and the core half of its crossing flushed.
       Thresholds and counters keep their values.

After a release each crossing of the domain is flushed in a handshake with the other side.
With both clocks running the handshake ends within eight edges of each of the two clocks, and a port that depends on the crossing accepts nothing until then.
If the other domain's clock is stopped, the handshake waits for it.
What each port shows during and after a reset is given in the interface description, section Resets and clock stops, and the derivation of the minimum length in the specification, section Resets.

Scheduler and core reset
------------------------

No port tells the scheduler that the core domain was reset.
A core reset empties every queue, so the scheduler still holds the lengths of packets that no longer exist and will request them.
Such a request ends as an empty request, or as a length error if the queue has stored a new packet since.
You must therefore reset the scheduler in the LAN switch whenever ``core_rst_n`` is asserted, for example from the same reset source.


Port budgets
============

The budgets below are the constraint files' delays outside the block, in ns.
They count from the mean arrival of the clock at the block's registers and not from the clock pin, so the block's insertion delay is not part of them.
If your clock tree balances your registers with the block's, using the insertion delays under Clocks, the whole budget is yours.
The block was signed off with an ``sg13g2_buf_2`` driving every input and 20 fF on every output.
The constraint files are ``flow/oriole_qm_func.sdc`` and ``flow/oriole_qm_shift.sdc``, and both read the crossing bounds in ``flow/oriole_qm_crossings.sdc``.

.. list-table:: Mode ``func``
   :header-rows: 1
   :widths: 12 42 12 17 17

   * - Interface
     - Ports
     - Clock
     - Input, min / max
     - Output, min / max
   * - Ingress
     - ``line_rx_valid``, ``line_rx_sop``, ``line_rx_data``
     - ``line_clk``
     - 0 / 5.8
     -
   * - Scheduler
     - ``sch_req_valid``, ``sch_req_queue``, ``sch_req_length``
     - ``core_clk``
     - 0 / 4.3
     -
   * - Scheduler
     - ``sch_req_ready``, ``sch_enq_valid``, ``sch_enq_queue``, ``sch_enq_length``
     - ``core_clk``
     -
     - 0 / 3.9
   * - Egress
     - ``lan_tx_ready``
     - ``lan_clk``
     - 0 / 3.6
     -
   * - Egress
     - ``lan_tx_valid``, ``lan_tx_data``, ``lan_tx_last``, ``lan_tx_error``
     - ``lan_clk``
     -
     - 0 / 3.6
   * - APB
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - ``apb_clk``
     - 0 / 8.0
     -
   * - APB
     - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``apb_clk``
     -
     - 0 / 8.0
   * - Resets
     - ``core_rst_n``, ``line_rst_n``, ``lan_rst_n``, ``apb_rst_n``
     - none
     - at most 8.0 inside, to the synchronizer, with no hold check
     -
   * - Scan
     - ``scan_in[n]``, ``scan_out[n]``
     - the chain's clock
     - 0 / 1.0
     - 0 / 1.0

In ``func`` you must hold ``test_mode``, ``scan_en`` and ``scan_in`` at 0.
The 1 ns on the scan ports is the project's own figure, since the chains carry no data in this mode.

.. list-table:: Mode ``shift``, every clock at 40 ns
   :header-rows: 1
   :widths: 12 48 40

   * - Clock
     - Inputs, 2 to 10 ns
     - Outputs, 10 ns
   * - ``core_clk``
     - ``core_rst_n``, ``sch_req_valid``, ``sch_req_queue``, ``sch_req_length``, ``scan_en``, ``scan_in[0]`` to ``[11]``
     - ``sch_req_ready``, ``sch_enq_valid``, ``sch_enq_queue``, ``sch_enq_length``, ``scan_out[0]`` to ``[11]``
   * - ``line_clk``
     - ``line_rst_n``, ``line_rx_valid``, ``line_rx_sop``, ``line_rx_data``, ``scan_in[12]``, ``scan_in[13]``
     - ``scan_out[12]``, ``scan_out[13]``
   * - ``lan_clk``
     - ``lan_rst_n``, ``lan_tx_ready``, ``scan_in[14]``
     - ``lan_tx_valid``, ``lan_tx_data``, ``lan_tx_last``, ``lan_tx_error``, ``scan_out[14]``
   * - ``apb_clk``
     - ``apb_rst_n``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``, ``scan_in[15]``
     - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``scan_out[15]``

The shift budget is the project's own tester budget, because the specification gives none.
Inputs change between 2 and 10 ns after the clock edge, and outputs must be strobed no earlier than 10 ns before the next edge.
``test_mode`` is held at 1 by case analysis, and the setup uncertainty is 1.2 ns.


Scan test
=========

Scan is inserted in the layout, so the RTL and the synthesized netlist have no chains.
The block has 16 chains of mux-D scan flops, and chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]`` with a buffer beside each pin.
A chain holds the flops of one clock domain only, and no chain ends on a synchronizer's first stage.

.. list-table:: Scan chains (run R9, the flow's scan chain report)
   :header-rows: 1
   :widths: 18 18 34 30

   * - Chains
     - Clock
     - Flops per chain
     - Flops
   * - 0 to 11
     - ``core_clk``
     - 576, except 574 (chain 8), 575 (chains 3 and 11) and 577 (chain 7)
     - 6,909
   * - 12, 13
     - ``line_clk``
     - 602
     - 1,204
   * - 14
     - ``lan_clk``
     - 138
     - 138
   * - 15
     - ``apb_clk``
     - 74
     - 74

To shift, hold ``test_mode`` at 1 and ``scan_en`` at 1, keep the four resets high, and drive one 25 MHz clock on all four clock ports.
The longest chain takes 602 shift cycles, 24.08 us, to load.
``test_mode`` bypasses the reset synchronizers so that each reset port drives its domain's reset tree directly.
``scan_en`` enables every clock gate in the block.
With ``scan_en`` low and ``test_mode`` high the capture cycles are timed at the same 40 ns.

No test patterns are delivered.
A random pattern was shifted through every chain of the routed netlist of R9 (``scripts/scan_shift.py``, a step of ``make signoff``), and all 16 chains passed.
Capture was not simulated.


Timing models
=============

``make views`` writes the hand-off views of release 1.3 into ``build/views`` from its routed database and signoff's extraction of it: GDS, LEF, netlist, a Liberty timing model and a SPEF for each corner, the constraint files of both modes and the pin order.
``make signoff`` and ``make signoff-metalfix`` write them in the same way straight after 1.3's ``signoff run``, so the views belong to the run that signoff judged, and ``source.txt`` in the folder names the commit, database and parasitics.
Their contents are described in the views' own description, oriole_qm hand-off views, section Timing models, which is written with them as ``README.md``.

Before the views are published they are read back with the kit's own LEF and Liberty (``scripts/views_readback.sh``), and ``readback.txt`` holds the result.
The 1.2 views of run R12, written again from a clean checkout of commit 4002765, read back with all 26 checks passing.
The views of 1.3 were written in run R16 from its database (equal byte for byte to R15's) and read back with all 26 checks passing, ``source.txt`` naming commit 4b728fb.
The figures in this section are still those of 1.2's views, because 1.3's timing models were not compared with them line by line; 1.3 changes no port, cell or clock wire, and its new logic lies on register-to-register paths inside the APB and core domains.
The readback passes over the 75 spare flip-flops' clock pins, which sit on tie cells' nets, and fails on a clock pin on any other unclocked net (``make views-selftest``).
The readback also times the worst path of each interface in each model against its budget with ideal clocks:

.. list-table:: Worst path in the 1.2 timing models of run R12, setup / hold slack in ns (``readback.txt``)
   :header-rows: 1
   :widths: 22 22 19 19 18

   * - Interface
     - Budget
     - Slow
     - Typical
     - Fast
   * - Ingress input
     - 5.8 ns, ``line_clk``
     - +5.542 / +1.114
     - +5.980 / +0.685
     - +6.227 / +0.450
   * - Scheduler input
     - 4.3 ns, ``core_clk``
     - +1.000 / +0.865
     - +2.309 / +0.516
     - +2.986 / +0.304
   * - Scheduler output
     - 3.9 ns, ``core_clk``
     - +3.410 / +0.945
     - +3.881 / +0.568
     - +4.137 / +0.354
   * - Egress input
     - 3.6 ns, ``lan_clk``
     - +0.869 / +0.730
     - +2.151 / +0.429
     - +2.886 / +0.254
   * - Egress output
     - 3.6 ns, ``lan_clk``
     - +3.479 / +0.611
     - +3.737 / +0.359
     - +3.888 / +0.219
   * - APB input
     - 8.0 ns, ``apb_clk``
     - +10.364 / +0.445
     - +10.756 / +0.253
     - +10.978 / +0.153
   * - APB output
     - 8.0 ns, ``apb_clk``
     - +10.568 / +0.591
     - +10.890 / +0.346
     - +11.077 / +0.211

The models of 1.1 (run R10) differ from these by at most 0.133 ns, on the ingress input's hold at the slow corner, where 1.2 is the better, because its clock arrives later at the registers.

Note the following limits when you time the chip with them:

* The models are of mode ``func`` only, and there is no model of ``shift``.
* They contain no input drivers, output loads, derates or on-chip variation. Apply your own at the chip. The block itself was signed off with 5% early and late derates on cells and nets.
* The fast model combines the kit's SRAM view at 1.32 V and -55 C with standard cells at 1.32 V and -40 C, because the kit has no fast SRAM view at -40 C. Signoff's own fast corner mixes the two temperatures in the same way.

The readback times the models alone, and no model has been compared path by path with the block's flat timing.


Estimates
=========

These figures rest on typical or abstract models and are estimates:

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Figure
     - Value
     - Basis
   * - Power, typical
     - 32.5 mW (R15)
     - Activity of the workload run from a simulation without cell delays, so glitch power is left out, at 1.20 V and 25 C. Of it, 10.2 mW is clock power and 0.81 mW is the macros'. Release 1.2 draws the same within 0.001 mW (R12), and release 1.1 draws 42.1 mW on the same run (R11).
   * - Macro power
     - 0.81 mW (R15)
     - The kit's typical SRAM model. The kit's per-access energies give about 18 mW at one bank write and one bank read per cycle (the specification, Power grid), so the macros' share may be low.
   * - IR drop
     - 0.066% (R15, ``VSS``)
     - The typical power above, so it carries the same uncertainty.
   * - SRAM timing
     - every corner
     - The kit's Liberty views of the macro, read unchanged, with the fast view at -55 C.
