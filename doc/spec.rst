=======================
ORIOLE-QM specification
=======================

ORIOLE-QM is the downstream per-flow queue manager of a GPON home-gateway chip.
The PON framer delivers packets as 32-bit words on the recovered line clock.
The block stores each packet in a 16 KB paged buffer, on a linked list of 128-byte pages that belongs to the packet's queue, and sends it to the LAN switch as a 32-bit valid/ready stream when the switch's scheduler asks for it.
It is hardened as one flat level, ``oriole_qm``, in IHP SG13G2, with a 115 MHz core clock, eight two-port 512x32 SRAM macros and, at 48 queues, about 42,000 standard cells once placed and 48,000 once routed (section Size).

This document describes how the block works inside and how it is laid out.
It describes release 1.1, which is made as an ECO on the routed design of release 1.0 (section Release 1.1), and the sections Release 1.2, Release 1.3, Release 1.4 and Release 1.5 give what the later releases change.
The sections Admission, Releasing the last page, Header check and Flush handshake give release 1.5's behaviour, which is 1.4's apart from the case of section Release 1.5.
Sizes, layout figures and runs are those of release 1.0 unless they name a run of release 1.1.
What you see at the ports and registers, including the outcome of every collision that is visible from outside, is given in the ORIOLE-QM interface description.
Where this document and the interface description seem to differ on a port, the interface description applies.


Data flow
=========

A packet enters on the line port, is packed into 64-bit words and crosses into the core domain through the line FIFO.
Admission checks its header and either passes it to the enqueue writer or drains it.
The writer appends its words to the queue's page list in the packet buffer.
The packet is announced to the scheduler once its last word is stored.
When the scheduler requests it, the dequeue reader reads its words from the buffer and writes them into the egress FIFO, and the LAN side sends them as 32-bit transfers.

The writer and the reader each move one 64-bit word per core cycle, at the same time and to any queues.
This holds for back-to-back writes to one queue across a page boundary and for back-to-back requests to one queue.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 14 64

   * - Unit
     - Domain
     - Job
   * - ``qm_line_rx``
     - line
     - Registers the ingress port, frames packets by ``line_rx_sop`` and the header's length, packs 32-bit words into 64-bit words and writes the line FIFO.
       It cuts a packet that meets a full FIFO and drops whole a packet that finds the FIFO full at its header.
   * - ``qm_line_fifo``
     - line, core
     - Asynchronous FIFO of 16 entries with Gray pointers, flop storage and a core-side output register.
   * - ``qm_admission``
     - core
     - Looks up each header's queue, decides one cycle later whether the packet is admitted, and drains rejected and malformed packets.
   * - ``qm_enqueue``
     - core
     - Holds the only copy of every queue's tail page, write offset and held flag.
       Performs the one-cycle tail update, the rollback of a cut packet, the release of an empty queue's last page, and the free walker.
   * - ``qm_free_stack``
     - core
     - Holds the free pages as one bit per page, with a registered top that is the next page to pop.
       One pop and up to two pushes per cycle.
   * - ``qm_link_table``
     - core
     - Holds the next-page link of each of the 128 pages.
   * - ``qm_queue_table``
     - core
     - Holds each queue's head page and offset, its committed words not yet requested, and its threshold, and computes each queue's occupancy.
   * - ``qm_dequeue``
     - core
     - Accepts scheduler requests, reads each requested packet word by word, follows the links and returns the pages it leaves.
       It holds the page returns and drain notices of every packet until its header has been checked, and corrects a packet whose header disagrees with its request.
   * - ``qm_bank`` (four)
     - core
     - Two macros as one 64-bit bank, with the write register, the read-address register and the read-data capture register beside the macros' pins.
   * - ``qm_read_mux``
     - core
     - Selects the captured word of the bank that was read, in one register stage, and compares each header's length with its request's.
   * - ``qm_egress_fifo``
     - core, LAN
     - Asynchronous FIFO of 16 entries with Gray pointers.
   * - ``qm_lan_tx``
     - LAN
     - Splits each 64-bit word into 32-bit transfers and drives the egress port from registers.
   * - ``qm_apb_bridge``
     - APB, core
     - APB3 slave that carries each access into the core domain with a four-phase handshake.
   * - ``qm_regfile``
     - core
     - Register map, ID, counters and the performance counter snapshot (section Counters and ID).
   * - ``qm_sram_512x32``, ``qm_clock_gate``, ``qm_sync``, ``qm_reset_sync``
     -
     - Wrappers for the SRAM macro, the clock-gate cell ``sg13g2_slgcp_1``, two-flop synchronizers and reset synchronizers.

The number of queues is the parameter ``NUM_QUEUES`` on ``oriole_qm``, allowed from 48 to 96.
It changes area and nothing else.
It was planned at 64, to be set after the first synthesis to the value whose placed design comes nearest 30,000 standard cells.
Every count of the design is above that, so it is set to 48, the bottom of the range.
If you change it, check the core scan chains (section Modes), because the queue table grows with it.

.. list-table:: Counts that set the queue count
   :header-rows: 1
   :widths: 34 10 30 12 14

   * - Figure
     - Queues
     - Value
     - Run
     - Commit
   * - Synthesized standard cells
     - 64
     - 36,650, without the 11,032 buffers that ABC's mapping adds and the flow removes
     - first synthesis
     - 90458e3
   * - Placed standard cells (without fill, decap and tap)
     - 64
     - 47,084
     - P10
     - 87d4962
   * - ``core_clk`` WNS at the slow corner, placed, before the clock tree
     - 64
     - -0.04 ns
     - P10
     - 87d4962
   * - Synthesized standard cells, as the flow's report counts them
     - 48
     - 44,054
     - P11
     - 6f0ed73
   * - Placed standard cells (without fill, decap and tap)
     - 48
     - 41,333
     - P11
     - 6f0ed73
   * - ``core_clk`` WNS at the slow corner, placed, before the clock tree
     - 48
     - +0.026 ns
     - P11
     - 6f0ed73

Run names are those of the table of runs in ``runs/``.


Size
====

At 48 queues the block has 41,761 standard cells of 0.840 mm2 once placed and 47,609 cells of 0.980 mm2 once routed.
The eight macros take 1.205 mm2 and hold the 16 KB packet buffer as 128 pages of 16 words of 64 bits.
This is well above the plan's estimate of about 30,000 cells and 0.75 mm2 of control logic.
The figures below come from run R7 (flow of commit ed3e334, RTL frozen at commit 08d4f04).
They were read from three of its databases in ``build/flow/results/ihp-sg13g2/oriole_qm/``: the synthesized netlist (``base/1_synth.odb``), the placed design (``base/3_place.odb``) and the routed design after the ECO (``eco/6_final.odb``).
Fill cells are not counted as standard cells, and the design has no tap or decap cells.

.. list-table:: Size at 48 queues, run R7
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Synthesized
     - Placed
     - Routed
   * - Standard cells
     - 43,920
     - 41,761
     - 47,609
   * - Cells of the units
     - 43,918
     - 33,966
     - 33,966
   * - Cells that the flow adds
     -
     - 7,793
     - 13,642
   * - Tie cells of synthesis
     - 2
     - 2
     - 1
   * - Flip-flops
     - 8,325
     - 8,325
     - 8,325
   * - Standard-cell area
     - 0.737 mm2
     - 0.840 mm2
     - 0.980 mm2
   * - Macros
     - 8, 1.205 mm2
     - 8, 1.205 mm2
     - 8, 1.205 mm2
   * - Fill cells, not counted
     -
     -
     - 145,278, 1.721 mm2

The synthesized netlist holds 9,952 buffers from ABC's mapping, and the flow removes all of them before placement.
In run R7 the later stages resized cells of the units but added or removed none, so the units hold the same 33,966 cells once placed and once routed.
The size check of ``signoff`` reads the same synthesized netlist, which run R7 takes over from run R6.
In run R6 it gave ``synth_cells`` 43,920 (every cell), ``logic_cells`` 33,966 (without the 9,952 buffers and the 2 tie cells) and ``registers`` 8,325 (the flip-flops).
These agree with the counts above, and ``logic_cells`` equals the units' cells after placement.

Cells by unit
-------------

A cell belongs to the unit whose instance name it carries (``u_queue_table``, ``g_bank[2]``).
Yosys flattens the design and names only the registers, so every other cell of a unit is anonymous (``_12345_``) and takes the unit of the nearest register or macro that it feeds.
A register that Yosys named after a wire of the top level (``admitted_data``) belongs to the unit that drives the wire.
The central write register and part of the read address are named after the inputs of bank 0 and belong to the writer and the reader.
The split between units is therefore approximate where logic of one unit feeds the registers of another directly, but the totals are exact.

.. list-table:: Cells by unit, run R7
   :header-rows: 1
   :widths: 28 12 14 12 17 17

   * - Unit
     - Flip-flops
     - Synthesized cells
     - Placed and routed cells
     - Placed area (um2)
     - Routed area (um2)
   * - ``u_queue_table``
     - 1,763
     - 9,228
     - 6,783
     - 160,192
     - 160,233
   * - ``u_dequeue``
     - 762
     - 9,193
     - 6,494
     - 98,791
     - 98,934
   * - ``u_enqueue``
     - 801
     - 6,263
     - 5,318
     - 93,433
     - 93,661
   * - ``u_egress_fifo``
     - 1,200
     - 3,418
     - 3,018
     - 93,335
     - 93,351
   * - ``u_line_fifo``
     - 1,194
     - 3,206
     - 2,906
     - 91,878
     - 91,881
   * - ``u_link_table``
     - 896
     - 1,242
     - 1,192
     - 62,085
     - 62,085
   * - ``u_admission``
     - 236
     - 4,836
     - 3,868
     - 48,209
     - 48,216
   * - ``g_bank[0]`` to ``g_bank[3]``
     - 592
     - 884
     - 606
     - 37,883
     - 37,883
   * - ``u_regfile``
     - 387
     - 1,770
     - 1,354
     - 34,347
     - 34,368
   * - ``u_free_stack``
     - 137
     - 2,021
     - 917
     - 15,303
     - 15,343
   * - ``u_apb_bridge``
     - 140
     - 561
     - 440
     - 11,416
     - 11,416
   * - ``u_line_rx``
     - 100
     - 526
     - 412
     - 9,297
     - 9,297
   * - ``u_read_mux``
     - 71
     - 539
     - 462
     - 7,918
     - 7,918
   * - ``u_lan_tx``
     - 38
     - 223
     - 188
     - 3,752
     - 3,756
   * - Reset synchronizers (four)
     - 8
     - 8
     - 8
     - 508
     - 508
   * - All units
     - 8,325
     - 43,918
     - 33,966
     - 768,344
     - 768,850

The flip-flops include those of the link table (896), the free stack and every queue's descriptor, since none of these is a RAM.
The free stack has 144 flip-flops (section Modes), and synthesis keeps them all, but the table gives ``u_free_stack`` 137.
Yosys names the seven flops of the stack's top after ``head_set_page``, a wire of the top level that the writer drives from the popped page, so the table counts them in ``u_enqueue``.
The FIFO storage is flops as well, so the two FIFOs and the link table hold 0.247 mm2 of the placed area.

.. list-table:: Cells that the flow adds, run R7
   :header-rows: 1
   :widths: 30 34 12 12 12

   * - Name prefix
     - Cells
     - Placed
     - Routed
     - Routed area (um2)
   * - ``clkbuf_``
     - clock tree buffers
     -
     - 2,293
     - 104,011
   * - ``place``
     - repair buffers of placement
     - 6,108
     - 6,107
     - 54,100
   * - ``fanout``
     - fanout repair buffers
     - 3
     - 1,561
     - 11,338
   * - ``hold``
     - hold buffers
     -
     - 607
     - 9,912
   * - ``wire``
     - long-wire repair buffers
     - 378
     - 440
     - 9,680
   * - ``clkload``
     - dummy loads of the clock tree
     -
     - 856
     - 6,403
   * - ``sg13g2_tiehi_shared_``, ``sg13g2_tielo_shared_``
     - shared tie cells
     - 1,032
     - 781
     - 5,668
   * - ``macro_hold_``
     - hold delay cells at the macro inputs
     -
     - 213
     - 3,092
   * - ``macro_tie_``
     - tie cells at the macro pins
     -
     - 269
     - 1,952
   * - ``load_slew``, ``max_cap``
     - slew and capacitance repair buffers
     - 91
     - 140
     - 1,736
   * - ``input``, ``output``
     - port buffers
     - 174
     - 174
     - 1,263
   * - ``rebuffer``
     - timing repair buffers
     - 7
     - 51
     - 446
   * - ``clkdly_``, ``delaybuf_``
     - clock delay cells
     -
     - 46
     - 481
   * - ``ANTENNA_``
     - antenna diodes
     -
     - 72
     - 392
   * - ``scan_in_buffer_``, ``scan_out_buffer_``
     - scan port buffers
     -
     - 32
     - 290
   * - All
     -
     - 7,793
     - 13,642
     - 210,764

The clock tree is the largest addition.
Two thirds of its buffers (1,521) drive the gated clocks of single rows in the queue table, the link table, the two FIFOs and the writer's tail table.
The antenna diodes count as standard cells, as they do in the utilization of the routed design (section Floorplan).

You can repeat any of these counts with ``scripts/unit_area.tcl``, which prints the table for one database and fails when the database cannot be read or a cell falls into no group::

   ORIOLE_ODB=build/flow/results/ihp-sg13g2/oriole_qm/eco/6_final.odb \
       openroad -no_init -no_splash -threads 1 -exit scripts/unit_area.tcl

Queue count
-----------

The size follows ``NUM_QUEUES``.
The queue table and the writer's tail table hold the state of every queue, so they and their selects by queue grow with it.
Some of those selects feed registers of admission and the reader directly, and the table by unit counts them there.
Admission, the reader and the register file otherwise only compare queue numbers with ``NUM_QUEUES``.
The link table and the free stack are sized by the 128 pages and do not change.
Each queue adds 48 flip-flops (section Modes) and 4 clock gates, of which 36 flops and 3 gates are in the queue table and 12 flops and 1 gate in the writer.
At 48 queues the queue table holds 6,783 placed cells and 160,192 um2, about 141 cells and 3,340 um2 per queue.
Runs P10 (64 queues) and P11 (48 queues) differ by 5,751 placed cells, about 360 per queue, which also covers the wider selects and the repair buffers, but the two runs were made from different commits.


Storage formats
===============

The header and line-port framing are given in the interface description.
A packet of ``length`` payload bytes is stored as ``W = ceil((4 + length) / 8)`` words of 64 bits, from 1 to 256 words.
Every packet starts on a word boundary.

.. list-table:: Stored words of one packet
   :header-rows: 1
   :widths: 25 35 40

   * - Word
     - Bits 31:0
     - Bits 63:32
   * - 0
     - header
     - payload word 0
   * - ``j`` (1 to ``W - 1``)
     - payload word ``2j - 1``
     - payload word ``2j``

The unused bytes of the last payload word and an unused high half are zero.

A page ``p`` (0 to 127) holds 16 consecutive words.
It lives in bank ``p[1:0]`` at SRAM rows ``{p[6:2], offset[3:0]}``, so four consecutive pages fall in four different banks.
Bank ``b`` is a column of two macros that share their address.
The low macro holds bits 31:0 and is placed in the north row, and the high macro holds bits 63:32 and is placed in the south row.

.. list-table:: FIFO entries (67 bits each)
   :header-rows: 1
   :widths: 20 80

   * - FIFO
     - Fields
   * - Line FIFO
     - ``data[63:0]``, ``sop`` (first word of a packet), ``eop`` (last word), ``abort``.
       A one-word packet has ``sop`` and ``eop`` in one entry.
       An abort entry has ``abort`` set, ``sop`` and ``eop`` clear and zero data, and ends the packet in progress.
   * - Egress FIFO
     - ``data[63:0]``, ``last`` (last word of the packet), ``half`` (the last word carries only bits 31:0), ``error`` (set on the last entry of a packet whose header disagreed with its request).

The egress entry carries ``half`` and ``error`` in addition to the end flag of the plan because the LAN side must know whether the last word gives one or two transfers, and the error must reach the last transfer.


Admission
=========

Admission takes one entry per cycle from the line FIFO's output register.
A well-formed packet for queue ``q`` with ``W`` words is admitted when both of these hold:

* ``occupancy[q] + W <= threshold[q]``, with occupancy counted in 64-bit words
* ``ceil(W / 16)`` pages are free and not reserved by packets already admitted

``ceil(W / 16)`` is the most pages that the packet can pop wherever its queue's tail stands.
The packet's pages are reserved at the edge it is admitted, and at its end the reservation that was not used is returned.

The check takes two cycles.
While a header is in the FIFO output register, its queue's occupancy and threshold are looked up, and both are registered with the entry in the decision register.
In the next cycle the decision is one add and one compare on the registered values, together with the page check on the current free and reserved counts.
The decided entry then moves to the admission output register, from which the writer takes it.

A queue's occupancy is not stored.
It is the sum of three terms:

* the queue's committed words not yet requested, from the queue table
* the words of its admitted packets that are not yet committed
* the words taken by the reader's starts on the queue that are still in the reader's start log

There are at most four admitted packets that are not yet committed, one in the admission output register, one in the writer and two in the commit pipeline, and the start log holds the starts of the last six cycles, so each term is a small adder tree.
The lookup registers the first two terms as one value and the third on its own, and the decision adds both to the packet's words.
OCCUPANCY reads the same sum.
A packet admitted at the edge that registers the next header's lookup is in none of these yet.
It can only be a one-word packet, because a longer packet is followed by its own payload, and its words are forwarded into that header's sum when both are for the same queue.
A packet therefore counts from the edge it is admitted, so the next header, also for the same queue, sees it.
A rollback removes it and its reservation at once.

A read start takes the request's words from the queue's committed words at the start edge, but the request's length is confirmed only by the header check (section Header check), and a failed check undoes the start.
The start stays in the log until the sixth edge after the start edge, by which time its header has been checked, so the occupancy keeps the start's words until then.
An undo step moves a start's words from the log back to the committed words, and the restart with the stored length moves the stored packet's words from the committed words into the log, so neither step changes the occupancy.
The occupancy is therefore never lower than the words of the queue's admitted packets whose read has not started, and a packet is never admitted over its threshold, also while a request of the wrong length is being corrected.
A rollback between the lookup and the decision only lowers the occupancy, so it makes that check conservative by one cycle.

The price is a drop by threshold of a packet that would fit once the start has left the log.
A header looked up at the start edge or at one of the six edges after it is checked against the occupancy before the start.
An accepted request starts at the edge after its accepting edge, unless an egress flush is in progress in the cycle after the accepting edge and holds the start until it ends, so this window ends at the seventh edge after the accepting edge.
When the request's length disagrees with the header, the window runs on to the sixth edge after the restart.
The restart is made 11 edges after the start, or 13 when the packet starts behind a page link, so the window ends at the 18th or the 20th edge after the accepting edge.
A restart from the head waits while no egress FIFO entry is free and while the egress crossing is flushed, and the window grows by the same number of cycles.
The requests accepted within five cycles behind a mismatched one are undone and restarted too, and each leaves the occupancy at the sixth edge after its own restart, which is before ``sch_req_ready`` rises again, because the correction keeps it low until the start log is empty.
Because every page that the writer pops was reserved first, the free stack is never popped empty.

A header that fails the checks of the interface description is malformed.
A rejected packet is drained from the FIFO at one entry per cycle and counted once, in the first class that applies: malformed, then threshold, then pages.
A threshold written over APB is used from the cycle after the register file applies it.
The value that a header is checked against is the one registered at its lookup edge, one cycle before the decision.
If you lower a threshold below a queue's occupancy, the packets already admitted stay, and new packets for the queue are dropped until they fit under the new value again.


Write path
==========

The write path is a chain of stages that stalls only on an empty line FIFO, and for an abort entry that arrives while the previous rollback is still being finished.
The tail update takes one cycle: it selects the queue's tail page and offset, advances them, pops a free page when the word is the first of a new page, links that page behind the old tail, and writes the tail back.
The next word, for the same queue or another, uses the written-back tail at the next edge, so same-queue writes never stall, even across a page boundary.

.. list-table:: Write path, edges relative to the tail update T
   :header-rows: 1
   :widths: 12 30 58

   * - Edge
     - Stage
     - Registered at the edge
   * - T - 3
     - line FIFO output register
     - entry with ``sop``, ``eop`` and ``abort``, whose queue's occupancy and threshold are looked up
   * - T - 2
     - decision register
     - entry with the looked-up occupancy and threshold
   * - T - 1
     - admission output register
     - entry with the admit or drain decision of its packet
   * - T
     - tail update
     - tail page, offset and held flag written back, link written, page popped, word and its bank and row in the central write register
   * - T + 1
     - bank write register
     - word and row beside the bank's macros
   * - T + 2
     - macro
     - the macros store the word, the packet commits if this is its last word, and ``sch_enq_valid`` is set with the packet's queue and length

The first word written to a queue that holds no page pops a page and sets both head and tail to it.
A packet is committed, and becomes visible to the reader and the scheduler, at the edge its last word is stored.
``sch_enq_valid`` is set at the same edge, so it is high in the cycle after the commit, once for every committed packet and in commit order.

Rollback
--------

A packet that is cut on the line side ends with an abort entry instead of its last word.
At each packet's first tail update the writer saves the queue's tail page, offset and held flag, together with the first page the packet popped.
The abort entry's tail update restores the saved state in one cycle and counts the cut.
The free walker then follows the links from the packet's first popped page and returns the pages it popped, one per cycle, on the writer's push port.

The rollback must restore the saved state and never the queue's last committed position.
A complete packet commits two edges after its last tail update, so the abort of the next packet can arrive before that packet has committed.
Rolling back to the committed position would then free the complete packet's space while it is still announced to the scheduler.
Only one packet is ever in progress in the writer because the line FIFO is serial, so one saved state is enough.

Words of the cut packet that are still in the write registers are written into the macros anyway.
They land behind the restored tail or in pages that the free walker returns, and the last of them reaches the macro at most one edge after the rollback.
A returned page is pushed one edge after the rollback at the earliest and popped one edge later, and its new word reaches the macro two edges after that, so the stale word always lands first.


Page ownership
==============

Every one of the 128 pages is in exactly one place at every edge: on the free stack, in exactly one queue's list (from its head page to its tail page through the link table), or with the free walker.
Reservations are counts and hold no pages.

.. list-table:: Page movements
   :header-rows: 1
   :widths: 30 30 40

   * - Movement
     - By
     - When
   * - Pop
     - tail update
     - a word is the first of a new page, or the first word of a queue that holds no page
   * - Push after reading
     - reader
     - five cycles after its read offset leaves a page for the next page, once the packet's header has been checked
   * - Push of the last page
     - tail update (release)
     - a queue is empty, as below
   * - Push of a cut packet's pages
     - free walker
     - after a rollback, one page per cycle while the link table's shared read port and the push port are free
   * - Push of a cut read's pages
     - reader (walk)
     - after a LAN flush, as it walks the rest of the cut packet
   * - Push of a mismatched packet's pages
     - reader (walk)
     - after a header check fails, as it walks the packet by its stored length (section Header check)

The free stack is a 128-bit map with one bit per free page and a registered top, which holds the next page to pop and whose page is not in the map.
When the top is popped or empty, it is refilled with the lowest page in the map, or with a page pushed in that cycle if the map is empty.
The stack takes one pop and up to two pushes in one cycle.
The pop returns the registered top, so a page pushed in a cycle can be popped at the earliest in the next cycle.
Which free page is popped is not part of the protocol.
The reader has one push port and the writer side has the other, shared by the release and the free walker, with the release first.
``qm_free_stack`` holds assertions that the free count never exceeds 128, that no page is pushed while it is on the stack, and that the stack is never popped empty.

Releasing the last page
-----------------------

The reader never pushes the page that holds its queue's tail, so a queue that has been read out still holds one page.
That page is given back by the tail update, so that all 128 pages are free after drain:

#. The reader sends a drain notice for the queue after every packet's last read.
   The notice is held with the page returns until the packet's header has been checked, and a failed check drops the notices of the starts that it cancels.
   The writer sends one after every rollback.
   Both are sent without a condition.
#. Notices that meet in one cycle wait, and the tail update checks one per cycle, so no notice is lost before it has been checked.
   A rollback notice waits for a cycle without a reader notice, and a further abort entry waits until it has been checked.
#. The tail update compares the queue's registered head with its registered tail.
   It releases the page and clears the held flag only when all of these hold:

   * the queue holds a page and head equals tail
   * no packet of the queue is in the admission output register or open in the tail update
   * the reader holds no unchecked start for the queue, the request in its request register is for another queue or is an empty request, and the reader is not undoing starts after a mismatch
   * the reader's current packet is of another queue

   A start behind a page link is checked one edge later than other starts, in the sixth entry of the log of starts.
   In the cycle in which a mismatch cancels such a start, that entry counts as an unchecked start of its queue; from the next edge the undo steps hold every check.
   In any other cycle the sixth entry holds a start that has been checked, and it does not block the release.

   A rollback notice that fails the third condition waits and is checked again.
   Every other notice that fails is dropped, which is safe because the packet that blocked it will cause another notice.
   In particular, a packet being read sends its own notice at its last read, which repeats the check.

The release is decided in the tail update because that is the one place that sees the tail, the head and the packets being admitted and written in the same cycle.
The reader reads only committed words, so a packet that has written a word keeps the tail ahead of the head.
A packet that is still in the line FIFO when the page is released finds the queue without a page and pops a new one.
A conditional notice would lose the release when a packet's last read and a rollback of the same queue fall on one edge, because each side would compare against the other's old position.

The conditions on the reader are needed because the queue table's head is written back only at a packet's last read, and a start can still be undone until its header has been checked.
A request in the request register that will start blocks the release, because its start enters the log of unchecked starts one edge after it is made.
An empty request does not block it, because it reads nothing and never sends a notice of its own, so no later check would repeat a notice that it had blocked.
A request in the spare register starts only after it has moved to the request register, where the rule above covers it.
While a packet of the queue is being read, the registered head can still name a page that the reader has already pushed.
The writer can pop that page again for the same queue and fill it exactly, and a rollback behind it then makes head and tail match while the page holds a stored packet (counterexample C under Protocol models).

A packet that ends exactly at the end of a page leaves the head at that page's end.
If the next packet of the queue is already committed, the head write-back moves the head into the linked page and pushes the old one.
Otherwise the page stays the queue's tail page, and the reader pushes it when it follows the link for the next packet, which costs that packet one cycle (see Read path).

Links and reuse
---------------

The reader follows a page's link only when the next word of its queue is committed.
A link written for a packet that was later rolled back is therefore never followed.
A page that the reader leaves reaches the stack at the earliest six edges after its last read was issued, because its return waits for the header check.
By then the last read has reached the macro, so the writer and the reader never access one word at one edge.


Scheduler contract
==================

The block and the LAN switch's scheduler keep the same view of each queue's packets through the two halves of the scheduler port.

#. For every packet that commits, the block pulses ``sch_enq_valid`` once, with the packet's queue and its header's length.
#. The scheduler keeps each queue's lengths in order, as a length-aware scheduler does in any case.
#. When it chooses a queue, it requests that queue's head packet and returns the packet's length on ``sch_req_length``.
#. The block starts reading the packet's ``W`` words by the request's length, so it knows where the packet ends before the header has been read back (the architecture review, finding D4).
   The stored header confirms the length at edge 5 of the read path, and decides it when the two disagree.

The queue table counts each queue's committed words that are not yet requested.
A commit adds the packet's words and a request takes its own, but never more than the count holds, so while the lengths agree a queue's count is zero exactly when it has no committed packet that is not yet requested.
A request that finds the count at zero, or names a queue at or above ``NUM_QUEUES``, is an empty request.
It is accepted, reads nothing and is counted.
What the scheduler must hold stable and what it sees on each port are given in the interface description, section Scheduler port.


Read path
=========

A request is accepted at the edge that samples ``sch_req_valid`` and ``sch_req_ready`` both high, called edge 0.
The reader reads the packet's ``W`` words by the request's length, one per cycle, from the queue's head.

.. list-table:: Read path and latency, edges after the accepting edge
   :header-rows: 1
   :widths: 12 34 54

   * - Edge
     - Stage
     - Registered at the edge
   * - 0
     - scheduler port
     - ``sch_req_queue`` and ``sch_req_length`` in the port registers
   * - 1
     - head lookup
     - first read command (bank, row) and an egress credit taken
   * - 2
     - bank read-address register
     - row beside the bank's macros
   * - 3
     - macro
     - the macros sample the row
   * - 4
     - capture register
     - the bank's 64-bit word, straight from the macros' outputs
   * - 5
     - read mux register
     - the word of the bank that was read
   * - 6
     - egress FIFO
     - the entry is written
   * - 7
     - limit
     - one cycle in reserve

Word ``k`` of the packet (from 0) follows the same table ``k`` edges later, unless the reader waits for an egress credit.
The new head is registered at the edge that issues a packet's last read and is written into the queue table one edge later.
A request for the same queue accepted at the edge of the last read takes the head from that register, so back-to-back requests to one queue, also of one-word packets, move one word per cycle.

A packet whose first word lies in the next page, because the packet before it ended exactly at a page end and left the head there (section Page ownership), starts by following the link without a read.
Its first read is registered at edge 2 and its first word enters the egress FIFO at edge 7, which uses the cycle in reserve.

The bound of 7 cycles holds for every accepted request except one accepted within five cycles behind a request whose header check fails.
Such a request's first word comes later by the undo, the walk and the replay of section Header check.

``sch_req_ready``
-----------------

The latency bound holds because ``sch_req_ready`` is high only when the reader can register a new packet's first read at the next edge.
That needs all of these:

* the packet being read has at most one read left to issue
* one egress FIFO entry is free for the new packet's first word, counting the reads in flight
* the core and LAN domains are out of reset and the egress crossing is not being flushed
* no header mismatch is being corrected, from the failed check until the replayed requests have passed their own checks

``sch_req_ready`` is a register.
Its next value uses the unregistered ``sch_req_valid`` and a decode of ``sch_req_length <= 4``, which means a one-word packet.
A one-word packet accepted at an edge leaves no read for the next edge, so ready can stay high, and one-word packets are accepted in every cycle.
A longer packet drops ready until its last read is due.

Egress credits
--------------

The egress FIFO's core half reports ``used``, the core's write pointer minus the synchronized read pointer.
The reader issues a read only if ``used + reads in flight + 1 <= 16``, where a read is in flight from its issue until its entry is written.
The FIFO therefore never overflows, and a full FIFO stalls the reader instead of losing a word.

Header check
------------

The read mux compares the header's length with the request's as it selects the header, and registers the result at edge 5.
Until then the reader holds back whatever a cancelled start must not leave behind.
The page returns, the drain notices and the counts of dequeued packets and empty requests wait in a five-stage line, and leave it unchanged when the lengths agree.
No page is therefore returned for a word before its packet's header has been checked.

On a mismatch the stored header decides where the packet ends, and the reader corrects its state in these steps:

#. In the cycle after the check it cancels every younger read in the pipeline, of every queue, and drops the held returns, notices and counts of the cancelled starts.
#. It undoes the starts made since the mismatched request, and that request's own start, youngest first and one per cycle, restoring each queue's head and committed words.
#. It restarts the mismatched packet from its head with the stored length.
   The header, which has already been sent, is not sent again.
   The request's and the header's lengths are compared in bytes, and ``m`` is the smaller of the two.
   The next words are read and sent until the LAN side has ``1 + ceil(m / 4)`` transfers of the packet, as the interface description requires, so ``ceil((4 + m) / 8)`` words are sent, the last of them with ``last`` and ``error`` set, and with ``half`` when that transfer count is odd.
   Two lengths with the same ``W`` can therefore end differently: a request of 5 bytes against a header of 12 sends 3 transfers, not 4.
   The rest of the packet is walked without reads and its pages are returned.
   Each step of the walk moves at most to the end of the current page, and the packet's last word takes a step of its own.
   A step takes no egress credit, but like a read it is issued only while one is free (section Egress credits).
   During a flush of the egress crossing, and for a packet that has been cut, the walk does not wait for credits.
   The walk therefore holds while the egress FIFO is full and goes on at up to a page per cycle as the LAN side frees entries.
#. It replays the cancelled requests in the order in which they were accepted, and keeps ``sch_req_ready`` low until the replayed starts have passed their own header checks.

The packet is counted once in LENGTH_ERRORS, also when a LAN flush cuts it, because headers are still read and checked during a flush.
If its header never reached the egress FIFO, or a flush has removed it since, no further word of it is sent.
Only the mismatched packet ends in error, and the later packets of its queue are framed by their own headers.
The correction costs the requests behind it their latency bound (section Read path), but no data and no page.

When the header is the last word to be sent, it is written into the egress FIFO with ``last`` and ``error`` at once.
Otherwise the reader marks the last word that the restarted packet sends, and that word carries the error.
``qm_read_mux`` also holds a flag ``error_pending``, which a mismatch sets when the stored header gives more than one word.
The same edge sets ``mismatch_valid``, which clears the flag at the next edge and keeps ``wr_valid`` low, so the ``wr_error`` that the flag sets is never written into the egress FIFO.
The flag therefore changes no port.
It is part of the frozen RTL of release 1.0 and stays in release 1.1 (section Release 1.1).


Counters and ID
===============

The register map and what each counter counts are given in the interface description, section Registers.
``qm_regfile`` counts one-cycle event pulses from admission, the writer and the reader, at most one of each kind per cycle, so a counter moves by at most one at each edge.

In release 1.1 the six drop and error counters of the core domain (DROP_MALFORMED, DROP_THRESHOLD, DROP_PAGES, CUT_PACKETS, EMPTY_REQUESTS and LENGTH_ERRORS) add an event only while they are below 0xFFFF, so they stop there.
Software that polls slowly would otherwise read a wrapped count as a small one.
PACKETS_ENQUEUED, PACKETS_DEQUEUED and the three 32-bit performance counters keep wrapping, because rates are taken from their differences.

DROP_LINE_FULL is counted in ``qm_line_rx`` on ``line_clk`` as a 16-bit Gray count, which crosses through a ``qm_sync`` and is converted to binary in the core.
It stops when the Gray count reaches 0x8000, the Gray code of 0xFFFF, so the core reads 0xFFFF.
A count that holds changes no bit, so the crossing still sees at most one bit change for each drop.
The line reset clears the count and the core reset does not.

ID is a constant at address 0x000 with the block number 0x0A51 in bits 31:16 and the revision in bits 15:0, which is 0x0002 for releases 1.1 and 1.2 and 0x0003 for release 1.3 (section Release 1.3).
A read of it loads the read data register like any other register.

In release 1.0 all nine 16-bit counters wrap, DROP_LINE_FULL included, and ID reads 0x0A510001.


Timing budgets
==============

The figures of the SRAM macro below are the kit model's figures, read from the Liberty of ``RM_IHPSG13_2P_512x32_c2_bm_bist`` at the slow corner (1.08 V, 125 C) and the fast corner (1.32 V, -55 C).
The figures of the standard cells come from the kit's ``sg13g2_stdcell`` Liberty at the slow corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C).
They are table values at the stated slews and loads, and the timing runs recorded in the run records replace them.
Note that the macro's fast model is at -55 C and the cells' at -40 C, so the fast-corner hold of the macro inputs mixes two temperatures.

.. list-table:: SRAM macro figures, kit model (ns)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Arc, at 0.107 ns slew on clock and pin
     - Slow
     - Fast
     - Slow, table range
   * - ``B_CLK`` to ``B_DOUT``, rise, 10 fF
     - 6.620
     - 2.411
     - 6.555 to 6.864
   * - ``B_CLK`` to ``B_DOUT``, fall, 10 fF
     - 6.505
     - 2.375
     - 6.446 to 6.726
   * - ``B_ADDR`` setup (rise, fall)
     - -0.733, -0.597
     - -0.233, -0.179
     - -1.268 to -0.073
   * - ``B_ADDR`` hold (rise, fall)
     - 0.849, 0.700
     - 0.337, 0.279
     - 0.173 to 1.380
   * - ``A_DIN`` setup (rise, fall)
     - -0.860, -0.801
     - -0.249, -0.226
     - -1.084 to -0.340
   * - ``A_DIN`` hold (rise, fall)
     - 0.976, 0.906
     - 0.355, 0.327
     - 0.445 to 1.201
   * - ``A_WEN``, ``A_MEN``, ``B_REN``, ``B_MEN`` setup (worst)
     - 0.447
     - 0.208
     - up to 0.974
   * - same pins, hold (worst)
     - 0.407
     - 0.185
     - up to 0.939
   * - Clock minimum pulse width
     - 0.400
     - 0.120
     -

SRAM read path
--------------

The read from the macro to its capture register is the binding path of the design.

.. list-table:: Read-path budget at the slow corner (ns)
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Value
   * - ``core_clk`` period
     - 8.695
   * - Setup uncertainty (3%)
     - -0.261
   * - ``B_CLK`` to ``B_DOUT`` with 5% late derate (6.620 x 1.05)
     - -6.951
   * - Capture flop setup (``sg13g2_sdfrbpq_1``, 0.08 ns data slew)
     - -0.36
   * - Left for the wire, clock skew and clock derate
     - 1.12
   * - Gained by clocking the macros 0.3 ns early
     - +0.30

About 1.1 ns remains, so the read data must go straight into a capture register beside the macros' pins with no logic between.
The clock slew at the macro must stay near 0.1 ns, because the clock-to-output grows to 6.864 ns (7.207 ns derated) at the table's largest slew and load.
The macros' clock pins may be clocked up to 0.3 ns ahead of the bank registers, which also helps the input hold below, and the skew limit of 0.6 ns still holds.

Macro inputs
------------

The address and write-data inputs have negative setup, so they can be driven from registers far along the band.
Their hold times are long, and at the slow corner they are longer than a flop's clock-to-output.

.. list-table:: Hold at ``A_DIN`` without delay cells, aligned clocks and no wire (ns)
   :header-rows: 1
   :widths: 55 22 23

   * - Item
     - Slow
     - Fast
   * - Flop clock-to-output (``sg13g2_sdfrbpq_1``, 23 fF)
     - 0.435
     - 0.198
   * - ``A_DIN`` hold (rise)
     - -0.976
     - -0.355
   * - Hold uncertainty
     - -0.050
     - -0.050
   * - Slack
     - -0.591
     - -0.207

Every driven macro input therefore needs hold delay, and the slow corner sets the amount.
Each macro has 54 driven inputs (``A_ADDR``, ``A_DIN``, ``A_WEN``, ``A_MEN``, ``B_ADDR``, ``B_REN``, ``B_MEN``), 432 in all, and about 0.6 ns is one or two ``sg13g2_dlygate4sd3_1`` cells (0.58 to 0.71 ns each at slow).
The bit masks are tied to one and ``A_DLY`` and ``B_DLY`` to one, so they need none.

Scheduler port
--------------

``sch_req_ready``'s next value depends on ``sch_req_valid`` and ``sch_req_length`` before their port registers.
After the 4.3 ns input delay and the setup uncertainty, 4.13 ns remains for the wire from the south pins, a 12-bit compare, the ready logic and the flop's setup.
The ready flop is therefore placed beside the scheduler pins.

Queue table lookups
-------------------

Two paths run from a register that names a queue through a selection among the queue table's rows.
The reader's first stage looks up the queue's head (12 bits) and its committed words, and writes the new count back in the same cycle.
The change of the count is summed beside the lookup, so only one adder follows the 48:1 selection.
Admission looks up the occupancy and threshold in one cycle and adds and compares them in the next (section Admission).

Latency
-------

Every stage of the read path after the head lookup is a plain register move, so the latency of the read path table holds for every accepted request, with the exception given under Read path.
Time that a request waits with ``sch_req_ready`` low is not counted, because the bound starts at the accepting edge.


FIFO depths
===========

Both FIFOs have 16 entries.

Egress FIFO
-----------

A credit returns to the reader through a loop that crosses both ways:

.. list-table:: Egress credit loop
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Time
   * - Read issued to entry written (edges 1 to 6)
     - 5 core cycles
   * - Write pointer synchronized and registered in the LAN half
     - 3 LAN cycles and up to 1 of phase
   * - Entry loaded into the LAN half's output register, which frees it
     - 1 LAN cycle
   * - Read pointer synchronized and registered in the core half, giving ``used``
     - 3 core cycles and up to 1 of phase

With the LAN clock 2.2 times the core clock (0.455 core cycles per LAN cycle) the loop is at most 5 + 5 x 0.455 + 4, about 11.3 core cycles.
At the nominal clocks (0.92 core cycles per LAN cycle) it is about 13.6 core cycles.
Sixteen entries cover the loop with room for the entry reserved for a new packet's first word, so the credit loop itself never holds the reader back.

At the nominal clocks the LAN port sends one 64-bit word per two LAN cycles, 62.5 million words per second, against the reader's 115 million.
The LAN port and ``lan_tx_ready`` therefore limit the output rate in normal operation, and the egress FIFO stays full while the reader has work.

Line FIFO
---------

The line port delivers 77.76 million 32-bit words per second (2.488 Gbit/s), so the line half writes one entry every 25.72 ns.
The core half can take one entry per core cycle, 2.96 times the line rate, and the write path does not stall, so at nominal clocks the FIFO holds only the few entries in its crossing.
The depth matters when the line clock runs faster than the core clock.
The loop for a free entry is the write pointer's synchronization and register in the core half (3 core cycles and up to 1 of phase), the load into the output register (1 core cycle), and the read pointer's return to the line half (3 line cycles and up to 1 of phase).
With the line clock 2.2 times the core clock that is 5 x 8.695 ns + 4 x 3.95 ns = 59 ns, or about 7.5 entries at one entry per two line cycles, so sixteen entries sustain one entry per core cycle.

When the core clock stops, sixteen entries fill in 16 x 25.72 ns = 412 ns of line traffic (about 47 core cycles).
After that the line side cuts or drops packets as the interface description states.


Clocks and crossings
====================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 15 20 25 40

   * - Clock
     - Period
     - Setup uncertainty
     - Source
   * - ``core_clk``
     - 8.695 ns (115 MHz)
     - 0.261 ns
     - chip clock pad, gated by the power manager
   * - ``line_clk``
     - 12.860 ns (77.76 MHz)
     - 0.386 ns
     - PON transceiver, stops on loss of signal
   * - ``lan_clk``
     - 8.000 ns (125 MHz)
     - 0.240 ns
     - LAN switch, stops while the switch sleeps
   * - ``apb_clk``
     - 20.000 ns (50 MHz)
     - 0.600 ns
     - host bus

The four clocks are mutually asynchronous and every clock can stop.
Hold uncertainty is 0.05 ns on every clock.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 25 17 58

   * - Crossing
     - Direction
     - Scheme
   * - Line FIFO write pointer
     - line to core
     - Gray code through ``qm_sync``
   * - Line FIFO read pointer
     - core to line
     - Gray code through ``qm_sync``
   * - Line FIFO entries
     - line to core
     - held data, read only where the synchronized write pointer shows them written
   * - Line drop count
     - line to core
     - 16-bit Gray count through ``qm_sync``, converted to binary in the core, held at 0x8000 (section Counters and ID)
   * - Egress FIFO write and read pointers
     - both
     - Gray code through ``qm_sync``
   * - Egress FIFO entries
     - core to LAN
     - held data, read only where the synchronized write pointer shows them written
   * - APB access request and acknowledge
     - both
     - four-phase handshake, each level through ``qm_sync``
   * - APB write flag, address and write data
     - APB to core
     - held data, loaded at the edge that raises the access request and stable until the next request
   * - APB read data and error
     - core to APB
     - held data, stable from the acknowledge until the request falls
   * - Flush request and acknowledge of each crossing
     - both
     - levels through ``qm_sync``, described below
   * - Reset ports
     - into each domain
     - ``qm_reset_sync``, asserted asynchronously, released by two edges of the domain's clock

Every crossing path is bounded by ``set_max_delay`` of at most 8.0 ns with ``set_false_path -hold``.
The bound is no longer than the shortest period (``lan_clk``), so the bits of a Gray pointer always reach the synchronizer within one period of each other.

Flush handshake
---------------

Every crossing has a flush handshake between its two halves, in both directions.
It replaces the plan's reset of both halves by the AND of the two raw resets, which cleared flops that a running domain was sampling (the second review, case 1).
For a reset of domain X, with Y the other side of a crossing:

#. X's reset sets X's flush request ``req_X``, which is an X flop, and holds X's half flushed.
#. Y synchronizes ``req_X``.
   While it reads one, Y flushes its own half synchronously (pointers and valid bits to empty, a packet in progress ended as stated under Resets) and drives ``ack_Y`` high.
#. After X's reset is released, X synchronizes ``ack_Y`` and, on seeing it high, clears ``req_X``.
#. Y sees ``req_X`` low and clears ``ack_Y``.
#. X's half stays flushed until it has seen ``ack_Y`` rise and fall.

Both halves therefore restart from empty, and each half is cleared only by its own domain's reset and by synchronous logic on its own clock.
A flushed reading half holds its output empty but keeps the entries that the writing half writes after its own flush ends.
The writing half can start again as soon as it sees the request fall, before the reading half has seen the acknowledge fall, and discarding those entries would lose the start of a packet.
A stopped clock on either side only delays the handshake, because ``req_X`` is a level that is held until it is acknowledged.
FIFO storage and the bridge's held access (``held_write``, ``held_addr`` and ``held_wdata``) have no reset, and pointers, valid bits and control flops have.
The bridge loads the held access from the bus only at the ``apb_clk`` edge at which it raises the access request, also while ``apb_rst_n`` is asserted.
It raises the request only for a transfer that it has taken from the bus, once its own flush handshake has ended and it has seen the acknowledge of the previous access low.
The transfer is still on the bus at that edge, because it waits for ``apb_pready``, so the held access is always one that was made to the block.
An APB reset withdraws the request at once, but the core half can still see it until the bridge's flush request has passed its synchronizer, and for as long as ``core_clk`` is stopped.
The core can therefore still carry out an access cut by an APB reset, as the interface description allows for a write, but only with that access's own write flag, address and data, and the next access is loaded only after the flush, when the core half can no longer see the withdrawn request.


Resets
======

Each domain has its own active-low reset port (``core_rst_n``, ``line_rst_n``, ``lan_rst_n``, ``apb_rst_n``).
It is asserted asynchronously, also while the domain's clock is stopped, and released by a ``qm_reset_sync`` after two edges of the domain's own clock.
The raw port reaches only the two flops of its reset synchronizer.
Every other flop of the domain is reset by the synchronized reset and by nothing else.
In ``shift`` mode ``test_mode`` bypasses the two flops, so the port drives the domain's reset tree directly.

A reset of one domain alone does the following.

.. list-table:: Effect of a reset of one domain alone
   :header-rows: 1
   :widths: 12 88

   * - Reset
     - Effect
   * - Line
     - The line FIFO is flushed.
       If a packet was in progress on the core side, the line FIFO's core half delivers one abort entry as its flush starts, so the writer rolls the packet back and its pages are returned.
       Packets whose last word had left the FIFO are kept.
       The line drop count restarts from zero.
   * - LAN
     - The egress FIFO is flushed, and the reader drops every word in its read pipeline with its credit.
       It then walks the rest of the packet being read without reading data and returns the pages.
       Every packet with a word in the read pipeline, the egress FIFO or ``qm_lan_tx`` is cut.
       ``sch_req_ready`` is low while the LAN domain is in reset and while the egress crossing is flushed.
   * - Core
     - All queues are emptied and all 128 pages are free.
       Thresholds return to their reset value and every counter except DROP_LINE_FULL returns to zero.
       The line side drops every packet until the handshake ends.
       The LAN side ends a packet in progress with one transfer with ``lan_tx_last`` and ``lan_tx_error`` set and zero data.
       APB accesses complete with ``apb_pslverr`` and have no effect.
   * - APB
     - The bridge and the core half of its crossing are flushed.
       Thresholds and counters keep their values.
       After the reset the bridge starts an access only once it has sampled the acknowledge low.

The read pipeline must be cleared on the core side by the flush and not by the reset of the LAN domain.
If the LAN reset comes and goes while ``core_clk`` is stopped, words still in the read pipeline would otherwise enter the flushed FIFO when the clock returns and leave as a packet without a header (the second review, case 4).

Minimum reset length
--------------------

The minimum length of each of the four resets is 5 ns.
It is derived from what each pulse must clear:

* The raw reset reaches only the two flops of its synchronizer.
  Their reset pulse width in the kit's Liberty (``sg13g2_dfrbp_1``, ``RESET_B``, slow) is 0.17 ns at a sharp edge and 0.85 ns at 0.52 ns slew.
* The synchronizer's output is asserted asynchronously and stays asserted until two edges of the domain's clock after the raw release.
  Every flop of the domain is therefore held in reset for at least the raw pulse plus one clock period, and indefinitely while the clock is stopped.
* Every pipeline stage of the domain, including its half of each crossing, is cleared asynchronously by that reset, so no clock edge is needed during the pulse.
* The other side of each crossing learns of the reset from ``req_X``, a flop that the reset sets and that stays set until acknowledged.
  The partner therefore needs neither its clock nor any pulse length.
  The two clock edges of the plan's scheme are not needed.
* The core read pipeline behind the egress FIFO is cleared by the core's flush, which follows the request and not the pulse.
* In ``shift`` mode the pulse drives the reset tree directly, so it must arrive at every flop with at least the flop's pulse width.

5 ns is nearly six times the largest of these figures and leaves room for pulse narrowing in the reset tree in ``shift`` mode.
A longer pulse has no other effect.

After release
-------------

The domain leaves reset two edges of its own clock after the raw release.
Its side of each crossing stays flushed until the handshake has ended.
The domain needs three edges to see the acknowledge and clear its request, and three more to see the acknowledge fall.
The partner needs up to four edges to raise the acknowledge and up to four more to drop it.
With both clocks running the handshake therefore ends within eight edges of each of the two clocks after the reset port is released.
No port accepts a transfer in that time, as the interface description states for each port.


Clock stop and restart
======================

A stopped clock without a reset freezes its domain.
The other domains wait on their FIFOs and handshakes and lose nothing except as stated here.

.. list-table:: A clock that stops
   :header-rows: 1
   :widths: 15 85

   * - Clock
     - Effect
   * - ``core_clk``
     - The line FIFO fills in about 412 ns, and the line side then cuts and drops packets and counts them.
       The egress FIFO drains, and the LAN side waits with ``lan_tx_valid`` low.
       APB accesses wait with ``apb_pready`` low.
   * - ``line_clk``
     - A packet in progress waits in the writer, holding its pages, until the clock returns and the packet ends.
   * - ``lan_clk``
     - The egress FIFO fills and the reader waits for credits, and ``sch_req_ready`` falls.
       Committed packets stay in the buffer, and admission drops packets by threshold or pages as the buffer fills.
   * - ``apb_clk``
     - An access in progress completes in the core and is acknowledged when the clock returns.

A domain restarts with its clock alone, from the state in which it stopped, and needs no reset.
A reset asserted while the clock is stopped holds the domain in reset until two edges after the clock returns and the port is released.


Modes
=====

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 44 44

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - the four functional clocks
   * - ``shift``
     - ``test_mode`` = 1, and ``scan_en`` is a timed input
     - every clock port carries a 25 MHz shift clock (40 ns)

Because ``scan_en`` is timed in ``shift`` mode, both the shift and the capture cycles are timed.
The requirements give no port budgets for ``shift`` mode, so the project sets a tester budget on the 40 ns shift clock.
Every input has an input delay of 2 to 10 ns and every output an output delay of 10 ns, as the sign-off configuration states.
``test_mode`` reaches only the reset synchronizers, and ``scan_en`` enables every clock gate.
Recovery and removal are timed on every reset endpoint in both modes.

Scan chains are stitched after synthesis, one domain per chain, at most 800 flops each, and none ends on a synchronizer's first stage.
The scan ports are declared in the RTL, with ``scan_out`` tied low until insertion.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 16 14 14 56

   * - Domain
     - Chains
     - Capacity
     - Flops, RTL elaborated
   * - ``core_clk``
     - 0 to 11
     - 9,600
     - 4,662 + 48 per queue (6,966 at 48 queues, 9,270 at 96)
   * - ``line_clk``
     - 12, 13
     - 1,600
     - 1,205
   * - ``lan_clk``
     - 14
     - 800
     - 139
   * - ``apb_clk``
     - 15
     - 800
     - 94

The FIFO storage belongs to the domain that writes it, so the line FIFO's 1,072 storage flops are in the line domain and the egress FIFO's are in the core domain.
Each queue costs 48 core flops (head, committed words, threshold and tail, 12 bits each).
At 48 queues the twelve core chains average 581 flops, and at 96 queues they still hold every core flop with 330 to spare.
The free stack takes 144 core flops: the map of 128 pages, the 7-bit top, its valid bit and the 8-bit count (128 + 7 + 1 + 8).
The counts come from an elaboration of the RTL with Yosys before synthesis, and the synthesized counts are recorded in the run records.


Floorplan
=========

The block is a strip between the framer and the switch, with its long side east to west, and the macros line up along its length.
It is hardened as one flat level, so there is no timing across a hierarchy to check separately.

Outline
-------

The outline is about 5:1 at 53% utilization of the routed design.
Utilization counts every placed standard cell (scan, clock tree, repair and hold cells included, fill and decap excluded) plus the macros, over the core area.

.. list-table:: Planned outline
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Macros, 8 x 685.49 um x 219.77 um
     - 1.205 mm2
   * - Routed standard cells, estimate of the plan
     - 0.95 mm2
   * - Core area at 53%, (1.205 + 0.95) / 0.53
     - 4.066 mm2
   * - Core at 5:1
     - 4,510 um x 902 um

The clock tree, repair and hold cells add 15 to 20% to the synthesized area, so the outline cannot be taken from the netlist.
The frozen outline is derived from the first routed run that took the whole flow (run R3), as the next table shows.

.. list-table:: Frozen outline
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Routed standard cells of run R3, 47,117 cells without fill and decap
     - 970,165 um2
   * - Macros
     - 1,205,201 um2
   * - Core area at 53%
     - 4,104,465 um2
   * - Height, 240 rows of 3.78 um for about 5:1
     - 907.20 um
   * - Width, core area over height, rounded up to a 0.48 um site
     - 4,524.48 um
   * - Utilization of run R3's cells on this core
     - 53.0%

The flow takes the core size from ``flow/floorplan.mk`` and no longer derives it from the netlist.
The pins stand in a margin of 10.08 um on the east and west and 11.34 um on the north and south outside the core.

Regions
-------

The macros form two rows along the north and south core edges.
Bank ``b`` is a column of two macros, its low word in the north row (R0, pins facing south) and its high word in the south row (MX, pins facing north), so the pins of both face the logic band.
Every macro has a 20 um halo, and the space between two macros of a row is a hard placement blockage.

The band between the rows is 902 - 2 x 219.77 - 2 x 20 = 422 um high and runs the full length.
From west to east the widths are:

.. list-table:: Widths from west to east
   :header-rows: 1
   :widths: 50 20 30

   * - Part
     - Width
     - Holds
   * - West end
     - 100 um
     - APB, reset and test ports, ``qm_apb_bridge``
   * - Halo, bank 0, gap, bank 1, halo
     - 20 + 685.49 + 40 + 685.49 + 20 um
     - in the band, each bank's registers
   * - Centre
     - 1,508 um
     - control logic, FIFOs, ``core_clk`` pin
   * - Halo, bank 2, gap, bank 3, halo
     - 20 + 685.49 + 40 + 685.49 + 20 um
     - in the band, each bank's registers
   * - Total
     - 4,510 um
     -

The west end needs little area and is set by its ports, which must fit within the band's height.
The east end is only the halo because nothing enters there.
The centre is the remainder, 1,508 um x 902 um = 1.36 mm2.
In run R7 the units of the centre (all but the banks, the APB bridge and its reset synchronizer) hold 0.719 mm2 of placed cells, 53% of the centre before the clock tree (section Size).
The 0.054 mm2 of repair buffers that placement adds are not split by region and come on top.
The centre's cells may spread into the band beside banks 1 and 2.
The placement density keeps every region under about 65% before the clock tree.

.. list-table:: What each region holds
   :header-rows: 1
   :widths: 25 75

   * - Region
     - Holds
   * - Centre, north
     - ingress pins, ``qm_line_rx``, ``qm_line_fifo``
   * - Centre, middle
     - admission, writer, reader, queue table, link table, free stack, register file
   * - Centre, south
     - scheduler and egress pins, ``sch_req_ready`` logic, ``qm_egress_fifo``, ``qm_lan_tx``, the ``core_clk`` pin
   * - Band at each bank
     - that bank's write, address and capture registers and the hold delay cells of its macro inputs
   * - West end
     - APB, reset and test ports, ``qm_apb_bridge``

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Ports
   * - North, centre
     - ``line_clk``, ``line_rx_valid``, ``line_rx_sop``, ``line_rx_data``
   * - South, centre
     - ``core_clk``, ``sch_req_*``, ``sch_enq_*``, ``lan_clk``, ``lan_tx_*``
   * - West, within the band's height
     - ``apb_clk``, ``apb_p*``, the four resets, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

The pin order within each edge is written by the project's pin order file.
The long wires, which are the write-data fanout, the read-data return and the core clock and reset trees, run east and west on Metal3 and Metal5.


Power grid
==========

Signals route on Metal2 to Metal5, and Metal1 carries the standard-cell rails.
Metal5 straps run over the macro rows and cross the macros' Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``).
TopMetal1 straps run across the whole core and carry the block's supply pins.
TopMetal2 is left to the chip.

Static IR drop is at most 2% on each rail, which is 24 mV at 1.2 V.
The block is one level, so the whole 2% is its own, and chip integration must add the chip grid's drop to it.
The macros draw a large share of the current at the buffer's full rate.
In the kit's typical model a macro write costs 42.3 pJ and a read 36.0 pJ, so one bank write and one bank read per cycle at 115 MHz take an estimated 18 mW (15 mA at 1.2 V), concentrated at the two banks in use.
The grid's drop is measured on the routed design and recorded in the run records.


Clock and reset trees
=====================

Skew within each domain must be at most 0.6 ns and insertion delay at most 2.7 ns, counting the macros' clock pins.

The ``core_clk`` tree starts at the pin on the south edge of the centre and runs east and west on a buffered trunk along the middle of the band, about 2,200 um each way, with a tap beside each bank and in the centre.
The macros' clock pins may be up to 0.3 ns early, which serves the read path and the input hold.
The line, LAN and APB trees are local to their regions.

The core reset synchronizer is placed in the centre, and its tree spans the length like the clock.
The other reset synchronizers are placed in their own domain's region.
Recovery and removal are timed on every reset endpoint in both modes and at both corners.


Release 1.1
===========

Release 1.0 is the design of commit 0f42359, signed off in run R9.
Release 1.1 changes the counters and ID as section Counters and ID describes, and adds spare cells for later metal-only changes.
It is made as an ECO on the routed database of release 1.0.
The RTL and scripts of 1.0 stay as they are, so ``make`` rebuilds 1.0's database first and then applies the ECO to a copy of it.

Patched copy
------------

The RTL and testbench changes of release 1.1 are patches in ``eco/patches/``.
``make`` copies ``rtl/`` and ``tb/`` into ``build/eco/src/``, applies the patches in order, and synthesizes the copy with 1.0's synthesis script and settings.
The copy has its own design description, ``eco/design.json``, and its synthesized netlist is the reference of the ECO's equivalence check.

The ECO
-------

``eco/counters.tcl`` starts from a copy of 1.0's final database.
It first checks that the registers whose logic differs between 1.0's synthesized netlist and the patched copy's are exactly those in the table below, and stops otherwise.
It then changes their next state, places the spare cells, repairs the timing of the added cells alone, routes the changed nets, repairs antennas and fills.
New cells go into free sites, and no cell of release 1.0 moves or is removed.

.. list-table:: Registers that the ECO changes
   :header-rows: 1
   :widths: 45 55

   * - Register bits
     - Next state in release 1.1
   * - Every bit of the six core drop and error counters
     - 1.0's next state OR (count == 0xFFFF)
   * - Bit 15 of the line drop count (``line_drop_gray``)
     - 1.0's next state OR (count == 0x8000)
   * - Bits 0 and 1 of the read data register (``cfg_rdata``)
     - 0 and 1 when the read is of address 0x000, 1.0's next state otherwise

Each form equals the patched RTL.
At 0xFFFF a core counter's old next state is 0xFFFF without an event and 0 with one, and the OR holds it at 0xFFFF in both cases.
At 0x8000 the line count's old next state is 0x8000 without a drop and 0x0000 with one, so only bit 15 can differ, and the OR holds it at 1.
Bits 14 to 0 keep 1.0's logic, which the comparison of the two synthesized netlists confirms (``scripts/changed_cones.sh``: 99 registers change, 96 counter bits, bit 15 of the line count and two bits of the read data).
Below those values the compare is false, and every bit takes its 1.0 next state.
ID 0x0A510001 becomes 0x0A510002 by clearing bit 0 and setting bit 1.
The equivalence check of ``signoff`` proves the ECO's netlist against the resynthesized patched copy, register by register.

The ECO removes no logic, even logic that changes no port such as ``error_pending`` of ``qm_read_mux`` (section Header check).
Removing that flop would break the kept placement and take a sink out of the kept clock tree.

Like 1.0's own ECO stage, the ECO routes again every net that it touched and every net that reaches a macro pin or a port, because the router cannot read back its own wires to those off-grid pins.
That is more than a thousand nets however small the change (1,187 in 1.0's run R9), so the count of rerouted nets is recorded without a bound.

Spare cells
-----------

Each spare group holds six cells and two ties.

.. list-table:: One spare group, areas from the kit's Liberty
   :header-rows: 1
   :widths: 30 45 25

   * - Cell
     - Inputs tied low
     - Area (um2)
   * - ``sg13g2_inv_2``
     - ``A``
     - 7.26
   * - ``sg13g2_buf_2``
     - ``A``
     - 9.07
   * - ``sg13g2_nand2_1``
     - ``A``, ``B``
     - 7.26
   * - ``sg13g2_nor2_1``
     - ``A``, ``B``
     - 7.26
   * - ``sg13g2_mux2_1``
     - ``A0``, ``A1``, ``S``
     - 18.14
   * - ``sg13g2_sdfrbpq_1``
     - ``CLK``, ``RESET_B``, ``D``, ``SCD``, ``SCE``
     - 63.50
   * - ``sg13g2_tielo``, two
     -
     - 14.52
   * - Group
     - 14 inputs
     - 127.01

The cells of group ``n`` are named ``spare_`` and ``n`` in three digits (``spare_000_flop``, ``spare_000_tie_a``).
The flip-flop is the register cell of the design after scan insertion.
Its reset is tied low with its other inputs, so its output is held at 0.
Each of the two ``sg13g2_tielo`` cells drives seven of the 14 inputs, which is below the Liberty's fanout limit of 8.
The outputs of the spare cells are left open.

The groups are spread so that every logic cell has one near it.
The core of 4,524.48 x 907.20 um is cut into 20 x 5 tiles of 226.2 x 181.4 um, and the farthest point of a tile from its centre is half its diagonal, 145 um.
Each tile that holds logic cells gets one group at the free site nearest its centre.
A tile under the macros and their halos holds no logic and gets none.
The ECO then measures the straight-line distance from every logic cell to the centre of its nearest group, and while the farthest cell is more than 150 um away it adds a group at that cell.
A group at its tile's centre is within 145 um of every cell of the tile, so an added group can be needed only where a tile's group had to sit away from the centre, as in a tile that is partly under a macro.

The macro rows cover the north and south rows of tiles except in the west end and the centre, so at most 78 of the 100 tiles hold logic.
With about that many groups the spare cells come to about 1% of the 47,649 standard cells of run R9.
Even 100 groups would add only 0.31% to the utilization of the routed design (53.25% in run R9).
The ECO of run R10 placed 75 groups, one in each of the 75 tiles that hold logic, and needed no group at a far cell, since every logic cell was within 149.4 um of a group.
That is 450 spare cells (0.95% of the 47,571 standard cells of release 1.0 without its antenna diodes) and 150 ties.

Sign-off
--------

``signoff/oriole_qm_counters.toml`` signs off release 1.1 with the same limits as release 1.0.
The configurations of both releases include the entries that they share, in ``signoff/oriole_qm_design.toml`` (the crossings, the inserted scan ports, the allowed unread inputs, the macro, the modes and the scan port budgets), and the 1.1 configuration names the patched copy's design description.
The [frozen] table of the 1.1 configuration starts from 1.0's final database and keeps the pins, the pin order, the outline, the placement and the clock tree.
Each spare flip-flop adds a clock pin, tied low, that 1.0's clock tree does not have, so the spare flops are listed under the table's ``except`` with that reason.
Fillers are not listed, because ``frozen`` does not count them and an entry that matches no change fails.
The project's clock tree script passes over clock pins tied to a constant, so the spare flops do not count as registers without a clock.
The faults that led to these entries are rows E1 to E5 of the ORIOLE-QM design review.


Release 1.2
===========

Release 1.2 lowers the block's power, mostly in the clock network, and has 1.1's function, registers, outline, pins and pin order, so it can replace 1.1 without change at the top.
Its ID stays 0x0A510002, the value that the testbench checks, so software cannot tell release 1.2 from release 1.1 by reading ID.
It is made as an ECO on the routed database of release 1.1, and its RTL, testbench and design description are 1.1's (``eco/design.json``).
There is no patch of its own, so 1.2 runs 1.1's bench exactly, and a patch under ``lowpower/`` that changes the bench is refused by the patch check (``scripts/check_patches.sh``).

Clock buffers
-------------

In 1.1 every clock buffer but the balancing cells is ``sg13g2_buf_16``, and the buffers that switch in every cycle take most of the clock network's power.
``lowpower/clock_power.tcl`` walks the clock network from each clock port and sizes each free-running ``sg13g2_buf_16`` by its height above its sinks.
A buffer that lies behind a clock gate switches only when its gate opens and keeps its size.

.. list-table:: Clock buffer sizes in release 1.2
   :header-rows: 1
   :widths: 45 25 30

   * - Free-running clock buffer
     - 1.1
     - 1.2
   * - Leaf to flip-flops and clock gates
     - ``sg13g2_buf_16``
     - ``sg13g2_buf_4``
   * - Leaf to the macros
     - ``sg13g2_buf_16``
     - ``sg13g2_buf_8``
   * - Buffer that drives leaves
     - ``sg13g2_buf_16``
     - ``sg13g2_buf_8``
   * - Last buffer of each macro delay chain
     - ``sg13g2_buf_1``
     - ``sg13g2_dlygate4sd1_1``
   * - Dummy loads that drive nothing (``clkload``, 24 ``sg13g2_buf_16`` and 23 ``sg13g2_buf_8``)
     - present
     - removed

A leaf drives at most eight clock pins and a short wire, about 36 fF.
``sg13g2_buf_4`` keeps the slew at those pins well under the 150 ps limit at the typical corner, where ``sg13g2_buf_2`` and ``sg13g2_buf_1`` come close to it or over it at the heaviest leaves.
The smaller leaves add about 0.1 ns to each flip-flop branch at the slow corner.
The macros' leaves stay stronger, because the macros' clock pins carry more load, and the delay cell at the end of each macro delay chain adds about as much delay, so the macros keep their lead of 0.1 to 0.3 ns on the flip-flops and the skew of ``core_clk`` stays within its 0.6 ns.
The trunk and the levels above the leaves' drivers keep ``sg13g2_buf_16``.

The ECO moves no cell of 1.1 except the four delay cells, which are wider than the buffers that they replace and are legalized into free sites nearby.
It routes again every net whose pins changed, repairs antennas and fills.
It repairs hold only where the resized leaves leave less than 0.03 ns, and adds no other cell.

Sign-off
--------

``signoff/oriole_qm_lowpower.toml`` signs off release 1.2 with 1.0's limits and the power limits of 1.2, which fix the power check on the whole workload run in ``func`` mode at the typical corner.
It names 1.1's design description and 1.1's synthesized netlist as the reference of ``equiv``.
Its [frozen] table starts from 1.1's final database and keeps the pins, the pin order and the outline.


Release 1.3
===========

Release 1.3 ends an access to the queue registers of a queue that the block does not have with a bus error, and changes ID to 0x0A510003, so that software can tell it from releases 1.1 and 1.2.
It is made in metal and via layers only, as an ECO on the routed database of release 1.2, with the spare cells that release 1.1 placed.
Every cell and its place, the fill cells, the clock tree, the outline, the pins and the pin order are those of release 1.2, and so is everything else that the block does.

The error response
------------------

An access, read or write, to THRESHOLD[q] (0x400 + 4q) or OCCUPANCY[q] (0x800 + 4q) of a queue ``q`` at or above ``NUM_QUEUES`` completes with ``apb_pslverr`` high.
With 48 queues these are the addresses 0x4C0 to 0x5FF and 0x8C0 to 0x9FF.
The access still crosses to the core domain, which treats the address as unmapped as before, so it has no effect and a read returns 0.
Every other unmapped address still completes without error, and an access during a core reset or flush ends in an error as in 1.2 (the interface description, section APB port).

The error is decided in ``qm_apb_bridge``, in the APB domain, from the held address (``held_addr``), which stays as it is until the response.
The flag therefore needs no new register, no new crossing and no clock pin.
``NUM_QUEUES`` reaches the bridge as a parameter from ``oriole_qm``.
When the core's response returns, the bridge loads ``apb_pslverr`` with the OR of the core's error and the flag.

With 48 queues the queue number is bits 8 to 2 of the address, and a queue number of 48 or more has bit 8 set, or bits 7 and 6 both set.
Bits 11 to 9 are 010 for THRESHOLD and 100 for OCCUPANCY, so the flag is::

    absent = !a9 & (a11 ^ a10) & (a8 | a7 & a6)

``apb_pready``'s next state is high only in the cycle that loads a response, so the new next state of ``apb_pslverr`` is the old one ORed with ``absent & pready_next``.

ID
--

Bit 0 is the only bit that differs between 0x0A510002 and 0x0A510003.
Release 1.0 has bit 0 of ID set, and 1.1 put an AND gate (``eco_id_next_0``) between 1.0's next state of ``cfg_rdata[0]`` and the register, to clear the bit on a read of ID.
1.0's logic is still in the netlist, so 1.3 connects the register's D pin to 1.0's next state (net ``_02708_``) again and needs no spare cell for ID.
The AND gate stays in place without a load, and its output net is removed.
Bit 1 keeps 1.1's logic.

Patched copy
------------

The RTL and testbench changes of release 1.3 are patches in ``metalfix/patches/``.
``make`` copies 1.0's ``rtl/`` and ``tb/`` into ``build/metalfix/src/``, applies 1.1's patches and then 1.3's, and synthesizes the copy with 1.0's script and settings in a flow variant of its own (``metalfix``).
The copy has its own design description, ``metalfix/design.json``, and its synthesized netlist is the reference of the ECO's equivalence check.
The bench patch was written from the interface description before the RTL patch.
It changes the ID constant, the register test and the reference model's APB response, and leaves the workload, throughput, stop and restart and saturation runs as they were, because the power of 1.3 is judged on the workload run.
The patch check (``scripts/check_patches.sh``, in CI) fails on a 1.3 bench patch that changes or removes any other line of the bench.
Nothing under ``eco/`` or ``lowpower/`` changes, so the databases of 1.0, 1.1 and 1.2 are rebuilt as before.

The ECO
-------

``scripts/changed_cones.sh`` compares 1.1's synthesized netlist with 1.3's, since 1.1's is the reference of 1.2.
1.2's final netlist is not used for this, because it also holds scan, the clock tree, buffers and the spare cells.
Exactly two registers may differ, ``apb_pslverr`` and ``cfg_rdata[0]``, and ``metalfix/metalfix.tcl`` stops before it edits anything on any other list.
The stage then finds the two registers in 1.2's final database by name and builds the new logic from spare cells only.

.. list-table:: New nets of release 1.3, each driven by a spare cell
   :header-rows: 1
   :widths: 30 25 45

   * - Net
     - Master
     - Function
   * - ``eco_absent_a10_n``
     - ``sg13g2_inv_2``
     - !a10
   * - ``eco_absent_xnor``
     - ``sg13g2_mux2_1``
     - a11 ? a10 : !a10, the XNOR of a11 and a10
   * - ``eco_absent_region``
     - ``sg13g2_nor2_1``
     - !a9 & (a11 ^ a10), THRESHOLD or OCCUPANCY
   * - ``eco_absent_a76_n``
     - ``sg13g2_nand2_1``
     - !(a7 & a6)
   * - ``eco_absent_a8_n``
     - ``sg13g2_inv_2``
     - !a8
   * - ``eco_absent_queue``
     - ``sg13g2_nand2_1``
     - a8 | a7 & a6, queue 48 or above
   * - ``eco_absent_n``
     - ``sg13g2_nand2_1``
     - !absent
   * - ``eco_pready_next_n``
     - ``sg13g2_inv_2``
     - !pready_next
   * - ``eco_pslverr_set``
     - ``sg13g2_nor2_1``
     - absent & pready_next
   * - ``eco_pslverr_next``
     - ``sg13g2_mux2_1``
     - the old next state when ``eco_pslverr_set`` is low, 1 when it is high, driving the D pin of ``apb_pslverr``

The address bits are the held address of the bridge (``u_apb_bridge.held_addr[6]`` to ``[11]``), and ``pready_next`` is the unbuffered next state of ``apb_pready``.
For each new cell the stage takes the free spare of its master that lies nearest to the mean position of the cell's drivers and loads, disconnects the spare's inputs from their tie and connects them to the new nets.
No cell is added, removed, moved or resized, and the spare flip-flops are not used.

Routing
-------

Only the changed nets are routed: the ten new nets, the nets whose pins changed (``_02708_``, the old next state of ``apb_pslverr``, the next state of ``apb_pready`` and the six held address bits) and the tie nets that lost pins.
Their old wires are removed first, so that no stale segment can touch a rewired pin.
Every other net keeps its wires.
The routing flow of 1.0 and 1.1 routes every macro-pin and port net again, and 1.2's detailed route changed far more nets than it had unrouted, so neither stage's routing could be reused.

``metalfix/route_changed.tcl`` routes the changed nets in a scratch session that reads the patched design from its DEF.
It makes every other signal net special, and copies the wires and patches (``RECT``) of those near the change as special wires, which the router keeps clear of.
The patches are read from the DEF by ``metalfix/def_routes.py --patches``, because the wire paths of the database leave them out, and a patch that the router cannot see ends in a spacing violation.
Global and detailed routing of the changed nets are confined to Metal2 and Metal3 by ``set_routing_layers``.
Antennas are repaired with jumpers only, because a diode would be a new cell.
``metalfix/def_routes.py`` and ``metalfix/apply_routes.tcl`` then encode the routes of the changed nets into the patched database, and the scratch session is thrown away.
``scripts/compare_routes.py`` compares the DEF of the result with 1.2's and fails if any component, pin, special net or net outside the list changed, and it lists the layers that the changed nets use before and after.

The tools set the following limits on this flow:

* The detailed router crashes (in ``dbITerm::setAccessPoint``) on a design read from the ``.odb`` once its nets are special, so the scratch session starts from the DEF.
* This OpenROAD refuses ``detailed_route -bottom_routing_layer`` and ``-top_routing_layer`` (DRT-0509) and takes the layers from ``set_routing_layers``.
* The global router takes the higher of the ``-signal`` and ``-clock`` ranges as its top layer, so both ranges are set to Metal2 and Metal3.
* The detailed router stops on an old routing guide above Metal3 (DRT-0155), so no old guide may reach it. The stage clears the guides of the changed nets, and a design read from the DEF carries none of the others.

The flow of 1.2 adds no metal fill, only filler cells, and those stay, so no layer is refilled.
The changed nets use Metal2, Metal3, Via1 and Via2.
Metal1 also changes, because each new or removed Via1 has its Metal1 enclosure at a cell pin, although no Metal1 wire is drawn.
The masks to remake are therefore Metal1, Via1, Metal2, Via2 and Metal3.

Sign-off
--------

``signoff/oriole_qm_metalfix.toml`` includes 1.2's limits, which are 1.0's limits with 1.2's power limits, and the entries that the releases share.
It names 1.3's design description, and 1.3's synthesized netlist as the reference of ``equiv``.
Its [frozen] table starts from 1.2's final database and keeps the base layers, the clock tree, the pins, the pin order and the outline.
Note that ``layers`` in [frozen] names the layers that must stay unchanged, as every other entry of the table does.
It therefore lists Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2, and the layers that 1.3 changes are the ones that it leaves out.
Three planted faults of the new logic, a queue bound one too high, OCCUPANCY left out of the range and the flag left out of ``apb_pslverr``, are listed as ``[[fault]]`` entries, and the bench must catch each of them.
The faults that shaped this release are rows G1 to G5 of the ORIOLE-QM design review.


Release 1.4
===========

Release 1.4 mends four faults of 1.3's RTL and is a new layout of the mended RTL.
It is built and signed off at commit b350f14; the same files and make targets now build release 1.5 (section Release 1.5).
What software and the ports see is 1.3's, apart from the four cases below, and ID stays 0x0A510003, so software cannot tell 1.4 from 1.3 by ID.
The outline, the pins, the pin order and the floorplan are those of every earlier release, and 1.4 replaces 1.3 at the top without change.

The mends
---------

.. list-table::
   :header-rows: 1

   * - Case in 1.3
     - Cause
     - Behaviour in 1.4
   * - An access cut by an APB reset could reach the core with another slave's address, write flag and data, so a threshold that nobody wrote could change, a read could end as a write and a write to CONTROL could take an unrequested snapshot.
     - The held access followed the bus whenever no access was pending, also after the reset had cleared ``pending``, while the core half could still see the withdrawn request.
     - The held access is loaded only at the edge that raises the access request (section Flush handshake).
   * - An empty request for a queue whose last packet was being read could keep that queue's last page until the queue's next packet, so FREE_PAGES stayed below 128 after drain.
     - The release check of the last page was held for any request of the queue in the request register or the spare register, empty or not, and the drain notice was then dropped.
     - Only a request that will start holds the check (section Releasing the last page).
   * - A request shorter than the header with the same ``W`` sent one transfer too many.
     - The walk of a mismatched packet compared the two ``W`` and not the two lengths.
     - The lengths are compared in bytes (section Header check).
   * - A request of the wrong length changed its queue's occupancy until the correction, so a packet could be admitted over its threshold after a longer request, and one that fits dropped after a shorter one.
     - A start took the request's words off the occupancy before the header had confirmed them.
     - The occupancy keeps a start's words until its header has been checked, so it is never lower than the true value (section Admission).

Patched copy
------------

The RTL and bench changes are ``respin/patches/1_rtl_mends.patch`` and ``respin/patches/2_bench_mends.patch``.
Make applies 1.1's patches, then 1.3's and then 1.4's to a copy of 1.0's RTL and bench in ``build/respin/src``, which ``respin/design.json`` describes.
The bench adds the runs ``apb_reset_access`` and ``request_faults``, each of which fails on 1.3's RTL and passes on 1.4's.

The layout
----------

1.4 is built from synthesis with 1.0's flow settings, constraints and hooks, on the frozen outline and pins.
1.0's ECO stage on the routed design (``flow/eco.tcl``) then repairs the last hold, slew and capacitance misses, and 1.2's clock stage (``lowpower/clock_power.tcl``) sizes the free-running clock buffers to their loads as in section Release 1.2, except that a leaf that drives clock gates becomes ``sg13g2_buf_8`` rather than ``sg13g2_buf_4``.
A gated branch has the gate and the gate's own buffers below that leaf, so its registers are the last to be clocked; the stronger leaf keeps them within the skew limit of ``core_clk``.
These are the flow variants ``respin``, ``respin_eco`` and ``respin_clock`` of ``respin/respin.mk``.
1.1's spare groups were placed by 1.1's ECO script, which 1.4 does not run, so 1.4 has no spare cells, and a later change in metal alone would need them placed first.

Sign-off
--------

``signoff/oriole_qm_respin.toml`` includes 1.2's limits, which are 1.0's limits with 1.2's power limits, and the entries that the releases share.
It names 1.4's design description, and 1.4's synthesized netlist as the reference of ``equiv``.
It has no [frozen] table, because 1.4 is a new layout, and the outline is held by the die area goal and the project's floorplan check.

Release 1.5
===========

Release 1.5 mends one fault of 1.4's RTL and is a new layout of the mended RTL.
What software and the ports see is 1.4's apart from the case below, and ID stays 0x0A510003, so software cannot tell 1.5 from 1.4 or 1.3 by ID.
The outline, the pins, the pin order and the floorplan are those of every earlier release, and 1.5 replaces 1.4 at the top without change.

The mend
--------

.. list-table::
   :header-rows: 1

   * - Case in 1.4
     - Cause
     - Behaviour in 1.5
   * - A request whose length disagrees with the header, for a packet that starts behind a page link, made while a packet of the same queue is rolled back, could return the queue's last page to the free stack in the cycle in which the mismatch cancels the start.
       The restart then read the packet from a page that another packet could take, so a later packet could be sent with another packet's words, and FREE_PAGES could stay below 128 after drain.
     - The header check reads a start behind a page link in the sixth entry of the log of starts, and the release check read only the first five entries.
       The undo steps, which hold every check, begin one edge after the cycle in which the mismatch cancels the start, so the waiting rollback notice was checked in that cycle without the start.
     - In that cycle the sixth entry holds the check of its queue as the other five do (section Releasing the last page).

Patched copy
------------

The RTL and bench changes are ``respin/patches/3_rtl_linked_release.patch`` and ``respin/patches/4_bench_linked_release.patch``, which make applies after 1.4's.
The RTL patch also corrects the comment above the APB bridge's port registers.
The bench's run ``request_faults`` ends with the case: a packet of queue 9 that fills its page, a 12-byte packet behind the link, a 60-byte packet cut by the next header after one word, and a request of length 20 for the 12-byte packet 0 to 24 line cycles after the cut packet's header, followed by a packet of the same queue or of another.
It fails on 1.4's RTL and passes on 1.5's.

The layout and sign-off
-----------------------

1.5 is built by the flow variants and stages that built 1.4 (section Release 1.4, The layout), from synthesis, so every mask is new, and it has no spare cells either.
Its ECO stage also buffers every net whose transition exceeds 1.4 ns at the slow corner, a limit that holds for that stage's own repair only (``ORIOLE_ECO_MAX_SLEW``).
Without it, placement left an ``sg13g2_a221oi_1`` driving a long wire on the worst setup path, from the request register's queue through the release check to the free stack's map, at a 1.66 ns transition, and setup missed by 0.069 ns at the slow corner (run R22).
Before global routing, and again in the clock stage for the cells that stage adds, a diode (``sg13g2_antennanp``) stands beside each SRAM input and beside each gate that an SRAM output drives (``flow/hooks/macro_diodes.tcl``).
The SRAM's abstract gives the router's antenna check no metal or gate inside the macro, and the macro's own wire takes up to 41% of the ratio limit on an input, so antenna repair alone does not protect those nets.
No row lies under a macro's 20 um halo, so an input's diode stands in the nearest row outside the macro edge, about 22 um from the pin, and a diode of the net within 30 um of that place counts as beside it.
A diode beside the pin protects the net only where the router joins it to the pin on Metal1 or Metal2; where the router joins it through Metal3, the Metal2 on the pin is unprotected.
The last stage (flow variant ``respin_antenna``, ``flow/antenna_eco.tcl``) therefore estimates each SRAM input's ratio from the routed wires as the kit's deck counts it (``flow/hooks/macro_antenna.tcl``): on each layer below the first whose piece joins a diode or an output, the SRAM inputs' partial metal and gate areas from the SRAM's LEF and the piece's wire area.
For each input over an aim of 180 it puts a diode under the piece's lowest wire, nearest the pin, routes the nets on macro pins and ports again and estimates again, in up to three rounds; every other cell stays in its place.
The project's strict antenna check (``make antenna-strict``, ``scripts/antenna_strict.py``) reads the GDS with the metal and gates inside the macros, and counts a driver or diode only from the metal that joins it to the gate; signoff's ``antenna`` check does not read inside the macros.
``signoff/oriole_qm_respin.toml`` signs it off with 1.2's limits, as it did 1.4, and names 1.5's design description.
The qualified crossing of the held APB response names ``u_apb_bridge.response_*``, as the crossing constraints do, which covers ``response_data`` and ``response_error``; the netlist holds ``response_data`` alone, because synthesis removes ``response_error`` while the register file ties its error input low.

Sources of the figures
======================

The SRAM and standard-cell figures are the kit models' Liberty values, read at the stated slews and loads, and they are estimates until a timing run on the placed design replaces them.
The flop counts per domain come from an elaboration of the RTL with Yosys, and the model results from runs of ``make model``.
The cell counts and the choice of ``NUM_QUEUES`` are given under Data flow with the run and commit of each.
Routed timing, routed areas, the frozen outline and the IR drop are recorded in the run records once they have been run.
The macro power under Power grid rests on the kit's typical model alone and is an estimate.


Protocol models
===============

Two Murphi models check the page-ownership protocol of the writer, the queue table, the free stack, the link table and the reader.
You run both with ``make model``, which builds them with rumur and a C compiler at ``-O2 -mcx16``.
Each model must finish within 300 s, and a model that times out fails.
They run outside CI.

.. list-table:: Models and their last runs
   :header-rows: 1
   :widths: 16 48 18 18

   * - Model
     - Size
     - States
     - Run time
   * - Messages
     - 2 queues, 3 pages of 2 words, packets of 1 or 2 words, one reset between drains
     - 9,765,992
     - 101 s
   * - Pipeline
     - 2 queues, 3 pages of 2 words, packets of 1 to 3 words, 2 egress credits
     - 1,082,261
     - 90 s

The run times were measured on a machine shared with other jobs and are only a guide.
With two resets between drains the message model also passes, with 26,109,573 states in 305 s, which is over the limit, so ``make model`` runs it with one.

Both models check the same properties:

* every page is in exactly one place (free stack, one queue's chain, or the free walker's chain), and a push of a free page, a pop from an empty stack or a pop beyond the reservation is an error
* every word read is the word that was written, in per-queue order
* a queue with nothing left to read, write or announce holds no page
* no state is stuck, and every cover statement is reached

The message model has one rule for each step of each unit, and the units interleave freely.
A stopped clock is a domain whose rules do not fire for a while, so every order of events across the four domains is covered.
It contains both crossings with their flush handshakes, admission with its reservation, the tail update, the write path, the scheduler, the reader, the free walker, the drain notices and the LAN side, and it resets the line, LAN or core domain once at any point.
The pipeline model has one rule, the core clock edge, and follows the cycle tables of this document.
Its inputs in each cycle are the line entry, the scheduler's request, one returned egress credit and the page that the stack pops.

.. list-table:: What the models leave out
   :header-rows: 1
   :widths: 55 45

   * - Left out
     - Covered by
   * - Occupancy, thresholds, malformed headers, APB and the register file
     - the testbench and its reference model
   * - A request length that differs from the header, and empty requests
     - the testbench
   * - Resets and the LAN side in the pipeline model
     - the message model
   * - Three or more resets without a drain between them, deeper FIFOs and 3-word packets in the message model
     - the pipeline model for sizes and order, the testbench for repeated resets
   * - The capture and read mux stages
     - folded into the egress path of the message model
   * - The stall of an abort entry while the free walker is busy
     - the message model, where it is a delay; the pipeline model links the new chain behind the walker's instead

The models needed the decisions that are stated above: the release condition and the waiting notices (Releasing the last page), the walker waiting for a release (Page ownership), the saved rollback state and the stale words of a cut packet (Rollback), page reuse (Links and reuse), the ready rule (``sch_req_ready``), the flushed reading half (Flush handshake), and the flushes of the line and LAN resets (Resets).
The message model also assumes that the scheduler forgets its packets when the core is reset, which the interface description requires.

Each rule below was broken in a scratch copy of a model to see that the model catches it.

.. list-table:: Counterexamples
   :header-rows: 1
   :widths: 10 45 45

   * - Case
     - Broken rule and what failed
     - Testbench test
   * - A
     - Rollback to the last committed position: after 6 edges the pages of an announced packet belong to no queue.
     - the second review, case 3
   * - B
     - Conditional drain notices: after 7 edges a read-out queue keeps its page with no notice pending.
     - the second review, case 5
   * - C
     - Release without the reader condition: after 16 edges a page that holds an announced packet is released.
     - the review run, step M1, which fails on a copy of the RTL without the reader condition
   * - D
     - A LAN flush that leaves the read pipeline: a cut packet's last word leaves as the start of a new packet.
     - the second review, case 4

Counterexample C runs as follows on one queue:

#. P1 fills page A exactly, and P2 pops page B and is linked behind A.
#. P1 is read, and its head is written back as the end of A.
#. P2's first read follows the link to B and pushes A, and the reader then waits for an egress credit.
#. P3 pops A again and fills it exactly, and P4 pops page C and is cut, which restores the tail to the end of A.
#. The rollback's notice sees the registered head (end of A) equal to the tail and releases A, which holds P3.

In the RTL the head stays at the end of A only if P2 has not yet committed at P1's last read, because otherwise the head write-back moves it into B and returns A at once (section Page ownership).
At full size you can reproduce the case on queue 5:

#. Send P1 of 124 bytes, and request it only after P2 (1,020 bytes, exactly eight pages) has started to arrive, so that P1 is read before P2 commits.
#. Let P1 leave the LAN port, and then hold ``lan_tx_ready`` low.
#. Request P2 once it has committed.
   Its first read returns A, and its reads then stall on the full egress FIFO.
#. Send P3 of 124 bytes and a P4 that is cut by another queue's header.
#. Send a packet of another queue, which takes A and overwrites P3 if A has been released.
#. Raise ``lan_tx_ready`` and check that P2 and P3 arrive whole and that FREE_PAGES reads 128 after drain.

P3 must pop A again.
The top of the free stack is refilled with the lowest free page, so one-word packets of other queues can be sent before P3 until A is the page handed out next.
Note that a wrong release still ends with 128 free pages, so only the data of P3 shows it.
The release test of the testbench's review run commits P2 before P1 is read, so the head moves into B and the refused release is never reached.
Counterexample C is therefore covered by the pipeline model alone.
