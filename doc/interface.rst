===================
ORIOLE-QM interface
===================

``oriole_qm`` takes packets from the PON framer on the line port, keeps them in per-queue lists, and sends each one on the egress port when the LAN switch's scheduler requests it.
The scheduler learns of every stored packet on the scheduler port, and the host configures thresholds and reads counters over APB.
Each port belongs to one of four asynchronous clock domains, and each domain has its own reset.

This document gives what you see at the ports and registers, fully enough to verify the block from outside.
It describes release 1.5.
Release 1.4 differs from it in one collision, release 1.3 also in four more cases, releases 1.1 and 1.2 also in the ID register and in the response to the queue registers of absent queues, and release 1.0 also in the drop and error counters, as the section Earlier releases states.
How the block works inside is in the ORIOLE-QM specification.
Every output is driven from a register, and every input is registered before it is used, except as stated for ``sch_req_ready``.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``line_clk``
     - in
     - 1
     -
     - 77.76 MHz, recovered by the PON transceiver, stops on loss of signal
   * - ``line_rst_n``
     - in
     - 1
     - async
     - line domain reset, active low
   * - ``line_rx_valid``
     - in
     - 1
     - ``line_clk``
     - a 32-bit word is present
   * - ``line_rx_sop``
     - in
     - 1
     - ``line_clk``
     - the word is a header, ignored while ``line_rx_valid`` is low
   * - ``line_rx_data``
     - in
     - 32
     - ``line_clk``
     - header or payload word
   * - ``core_clk``
     - in
     - 1
     -
     - 115 MHz from the chip clock pad, gated by the power manager
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``sch_enq_valid``
     - out
     - 1
     - ``core_clk``
     - one-cycle pulse for each stored packet
   * - ``sch_enq_queue``
     - out
     - 7
     - ``core_clk``
     - queue of the stored packet
   * - ``sch_enq_length``
     - out
     - 12
     - ``core_clk``
     - payload length of the stored packet in bytes
   * - ``sch_req_valid``
     - in
     - 1
     - ``core_clk``
     - the scheduler requests a packet
   * - ``sch_req_queue``
     - in
     - 7
     - ``core_clk``
     - queue of the request
   * - ``sch_req_length``
     - in
     - 12
     - ``core_clk``
     - payload length of the queue's head packet in bytes
   * - ``sch_req_ready``
     - out
     - 1
     - ``core_clk``
     - the block accepts a request at this edge
   * - ``lan_clk``
     - in
     - 1
     -
     - 125 MHz from the LAN switch, stops while the switch sleeps
   * - ``lan_rst_n``
     - in
     - 1
     - async
     - LAN domain reset, active low
   * - ``lan_tx_valid``
     - out
     - 1
     - ``lan_clk``
     - a 32-bit transfer is offered
   * - ``lan_tx_data``
     - out
     - 32
     - ``lan_clk``
     - transfer data
   * - ``lan_tx_last``
     - out
     - 1
     - ``lan_clk``
     - last transfer of a packet
   * - ``lan_tx_error``
     - out
     - 1
     - ``lan_clk``
     - the packet ends in error (only with ``lan_tx_last``)
   * - ``lan_tx_ready``
     - in
     - 1
     - ``lan_clk``
     - the switch takes the transfer at this edge
   * - ``apb_clk``
     - in
     - 1
     -
     - 50 MHz from the host bus
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB domain reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_clk``
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - byte address of a 32-bit register, bits 1:0 zero
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``apb_clk``
     - the access completes at this edge
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - the access failed (only with ``apb_pready``)
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_en``
     - in
     - 1
     - timed in ``shift``
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - per chain
     - scan chain inputs, unused before scan insertion
   * - ``scan_out``
     - out
     - 16
     - per chain
     - scan chain outputs, low before scan insertion

``oriole_qm`` has one parameter, ``NUM_QUEUES``, the number of queues (48 to 96), which is set to 48.
You can read its value from the NUM_QUEUES register, and a testbench should read it there instead of overriding it.
In normal operation ``test_mode``, ``scan_en`` and ``scan_in`` are held at 0.


Line port
=========

A packet is a header word with ``line_rx_sop`` high, followed by exactly ``ceil(length / 4)`` payload words with ``line_rx_sop`` low.
Every word has ``line_rx_valid`` high, and ``line_rx_valid`` may be low between any two words.
The line port has no backpressure, so every word offered is taken.

.. list-table:: Header word
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Value
   * - 6:0
     - queue
     - 0 to ``NUM_QUEUES - 1``
   * - 15:7
     - reserved
     - 0
   * - 27:16
     - length
     - payload bytes, 1 to 2044
   * - 31:28
     - reserved
     - 0

A header is malformed when its queue is ``NUM_QUEUES`` or more, its length is 0 or above 2044, or a reserved bit is set.
Every header frames its packet by its own length field, even a malformed one, so a malformed header with length 0 is a packet of one word and one with length 4095 has 1,024 payload words.
When ``length`` is not a multiple of 4, only bytes 0 to ``(length mod 4) - 1`` of the last payload word carry payload, counted from bits 7:0 upward.
The unused high bytes are not stored and leave as zero.

A packet is stored when it is admitted and all its words reach the buffer.
Admission is described in the specification, section Admission.
Otherwise it is dropped whole, counted once as the table below gives, and never announced or sent.

.. list-table:: Packets that are not stored
   :header-rows: 1
   :widths: 55 45

   * - Case
     - Counted in
   * - Malformed header
     - DROP_MALFORMED
   * - Queue over its threshold
     - DROP_THRESHOLD
   * - Not enough free pages
     - DROP_PAGES
   * - Line FIFO full when the packet's first 64-bit word is due
     - DROP_LINE_FULL
   * - Line FIFO full later in the packet, a new header before the packet's last word, or a line reset, after the packet was admitted
     - CUT_PACKETS
   * - Cut as above while being drained after a drop
     - its drop class only
   * - Cut before its first 64-bit word was formed
     - not counted
   * - Header during a flush of the line crossing (after a line or core reset)
     - not counted

A packet is counted in one class only.
A packet dropped whole at a full line FIFO is counted in DROP_LINE_FULL whatever its header, and the core counts every other drop in the first row that applies.
A payload word that arrives with no packet in progress is discarded and not counted.


Scheduler port
==============

Stored packets
--------------

``sch_enq_valid`` is high for exactly one ``core_clk`` cycle for every stored packet, with ``sch_enq_queue`` and ``sch_enq_length`` valid in that cycle.
The pulses come in the order in which the packets are stored, which is their order on the line port.
Pulses may come in consecutive cycles.
The scheduler must keep each queue's lengths in order, because it returns the head packet's length with each request.

Requests
--------

A request is accepted at the ``core_clk`` edge that samples ``sch_req_valid`` and ``sch_req_ready`` both high.
While ``sch_req_valid`` is high and the request is not yet accepted, you must hold ``sch_req_queue`` and ``sch_req_length`` stable.
You may lower ``sch_req_valid`` before the request is accepted, which withdraws it.
A request must name a queue and the length of its oldest packet that was announced and not yet requested.

The first word of the requested packet is written into the egress FIFO at most 7 ``core_clk`` cycles after the accepting edge.
The one exception is a request accepted within five cycles behind a request whose length disagrees with the stored header (see Collisions).
The FIFO is not visible at the ports.
When the egress FIFO and ``qm_lan_tx`` are idle, ``lan_tx_valid`` rises at the fifth ``lan_clk`` edge after the ``core_clk`` edge that writes the word, or at the sixth when the synchronizer's first stage misses the change.
You can therefore derive the latency from the packet's first ``lan_tx_valid``.

``sch_req_ready`` can be low in any cycle.
It is high in the cycle after one in which no request is waiting or being read, no length mismatch is being corrected, no reset or flush is in progress and the egress FIFO holds at most 14 entries.
It is high only when the block can start the new packet's first read at the next edge, so it is low while a multi-word packet is being read, while the egress FIFO has no free entry, while a length mismatch is being corrected, and during the resets and flushes of the Resets section.
One-word packets (``sch_req_length`` of 4 or less) can be accepted in every cycle.
The reader moves one 64-bit word per ``core_clk`` cycle when the scheduler keeps a request waiting and the LAN side keeps up.

Each accepted request for a stored packet leads to exactly one packet on the egress port, in the order in which the requests were accepted.

Egress port
===========

A packet leaves as ``1 + ceil(length / 4)`` transfers: the header word as it arrived, then the payload words in order.
A request of the wrong length is the one exception, given under Collisions.
``lan_tx_last`` is high on the last transfer only.
A transfer takes place at a ``lan_clk`` edge that samples ``lan_tx_valid`` and ``lan_tx_ready`` both high.
While ``lan_tx_valid`` is high and ``lan_tx_ready`` is low, ``lan_tx_data``, ``lan_tx_last`` and ``lan_tx_error`` are held.
``lan_tx_valid`` may be low between the transfers of one packet.

``lan_tx_error`` is high with ``lan_tx_last`` in two cases:

* the packet's stored header length differed from its request's ``sch_req_length``
* the core domain was reset while the packet was being sent, and this transfer ends it with zero data

In every other transfer ``lan_tx_error`` is low.


APB port
========

The port is an APB3 slave.
Every access has at least one wait state, and ``apb_pready`` is high for one cycle at its end, with ``apb_prdata`` for a read and ``apb_pslverr``.
With all clocks at their nominal rates an access takes 9 ``apb_clk`` cycles from its setup phase to the cycle with ``apb_pready``, and at most 12 when a synchronizer's first stage misses a change or it follows another access closely.
There is no time-out.

``apb_pslverr`` is high with ``apb_pready`` for two kinds of access, reads and writes alike:

* an access to THRESHOLD[q] (0x400 + 4q) or OCCUPANCY[q] (0x800 + 4q) of a queue ``q`` at or above ``NUM_QUEUES``, which with 48 queues is an address from 0x4C0 to 0x5FF or from 0x8C0 to 0x9FF
* an access that was carried out while the core domain was in reset or its side of the APB crossing was flushed

Such an access has no effect, and a read returns 0.
Software set up for more queues than the block has therefore sees a bus error instead of losing its thresholds.
An access to any other unmapped address completes without error, reads 0 and ignores a write.
A write to a read-only register is ignored.


Registers
=========

Addresses are byte addresses of 32-bit registers.
Bits that a register does not define read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 14 40

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ID
     - RO
     - 0x0A510003
     - block number and revision
   * - 0x004
     - NUM_QUEUES
     - RO
     - parameter
     - number of queues
   * - 0x008
     - CONTROL
     - WO
     -
     - write 1 to bit 0 to snapshot the three performance counters, reads 0
   * - 0x00C
     - FREE_PAGES
     - RO
     - 128
     - pages on the free stack
   * - 0x010
     - PERF_WORDS_WRITTEN
     - RO
     - 0
     - snapshot of the 64-bit words written to the buffer
   * - 0x014
     - PERF_WORDS_READ
     - RO
     - 0
     - snapshot of the 64-bit words read from the buffer
   * - 0x018
     - PERF_CYCLES
     - RO
     - 0
     - snapshot of ``core_clk`` cycles
   * - 0x020
     - DROP_MALFORMED
     - RO
     - 0
     - packets dropped with a malformed header
   * - 0x024
     - DROP_THRESHOLD
     - RO
     - 0
     - packets dropped over their queue's threshold
   * - 0x028
     - DROP_PAGES
     - RO
     - 0
     - packets dropped for lack of free pages
   * - 0x02C
     - DROP_LINE_FULL
     - RO
     - 0
     - packets dropped whole at a full line FIFO, reset by the line reset
   * - 0x030
     - CUT_PACKETS
     - RO
     - 0
     - admitted packets rolled back
   * - 0x034
     - EMPTY_REQUESTS
     - RO
     - 0
     - requests for a queue with no announced, unrequested packet
   * - 0x038
     - LENGTH_ERRORS
     - RO
     - 0
     - packets whose header length differed from the request's
   * - 0x03C
     - PACKETS_ENQUEUED
     - RO
     - 0
     - packets stored (one per ``sch_enq_valid`` pulse)
   * - 0x040
     - PACKETS_DEQUEUED
     - RO
     - 0
     - requested packets whose read ended, each counted once, including one that a length mismatch or a LAN reset ends by a walk without reads
   * - 0x400 + 4q
     - THRESHOLD[q]
     - RW
     - 2048
     - bits 11:0, queue ``q``'s threshold in 64-bit words, for ``q`` below ``NUM_QUEUES``
   * - 0x800 + 4q
     - OCCUPANCY[q]
     - RO
     - 0
     - bits 11:0, queue ``q``'s occupancy in 64-bit words, for ``q`` below ``NUM_QUEUES``

THRESHOLD and OCCUPANCY addresses of queues at or above ``NUM_QUEUES`` hold no register, and an access to them ends in an error, as the APB port section gives.
A threshold of 0 admits nothing.
Occupancy counts the words of every admitted packet of the queue whose read has not started, including packets not yet stored.
A packet whose read has started still counts until its start has been checked, as Collisions gives under "Admission check and a read start of one queue".
OCCUPANCY reads the occupancy that admission looks up for the queue's next header.

The counters from 0x020 to 0x040 are 16 bits wide.
The seven drop and error counters (0x020 to 0x038) stop at 0xFFFF and hold that value until the reset that clears them.
A slow poll therefore never reads a large count as a small one, and a reading of 0xFFFF means at least 65,535 events.
PACKETS_ENQUEUED and PACKETS_DEQUEUED wrap from 0xFFFF to 0, so you can take rates from the difference of two readings modulo 65,536.
The three performance counters count all the time in 32 bits and wrap.
You read them only through their snapshot, which CONTROL takes of all three at one ``core_clk`` edge, so you can compute rates from two snapshots.
Every register of the core domain is reset by the core reset only, except DROP_LINE_FULL, which counts in the line domain and is reset by the line reset only.

.. list-table:: ID (0x000)
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Value
   * - 31:16
     - block
     - 0x0A51
   * - 15:0
     - revision
     - 0x0003

Earlier releases
----------------

Releases 1.3 and 1.4 read the same ID as release 1.5, 0x0A510003, so you cannot tell them from 1.5 by reading ID.
You can tell releases 1.0 to 1.2 from 1.5 by reading ID.
Releases 1.1 and 1.2 are the same at the ports and registers, because 1.2 lowers the power inside only, and you cannot tell them apart by reading ID.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Release
     - ID
     - Differences from release 1.5
   * - 1.4
     - 0x0A510003
     - A request whose length disagrees with the header, for a packet that starts behind a page link, made while a packet of the same queue is rolled back, can free the queue's last page before the packet is sent, so that a later packet can be sent with another packet's words and FREE_PAGES can stay below 128 after drain (the specification, Release 1.5).
   * - 1.3
     - 0x0A510003
     - As in 1.4, and the four cases of the specification's section Release 1.4 behave as given there for 1.3.
   * - 1.1, 1.2
     - 0x0A510002
     - As in 1.3, and an access to THRESHOLD or OCCUPANCY of a queue at or above ``NUM_QUEUES`` completes without error, like one to any other unmapped address.
   * - 1.0
     - 0x0A510001
     - As in 1.1, and all nine counters from 0x020 to 0x040 wrap from 0xFFFF to 0, DROP_LINE_FULL included.

Everything else in this document holds for every release.


Resets and clock stops
======================

Every output of a domain is undefined until that domain's reset has been asserted once.
Each reset is asserted asynchronously, also while its clock is stopped, and released on its own clock.
Its minimum length and its effect inside the block are given in the specification, section Resets.
After its release each crossing of the domain is flushed in a handshake with the other side, and a port that depends on a flushed crossing accepts nothing until the handshake ends.
With both clocks running the handshake ends within eight edges of each of the two clocks after the reset port is released.
While the other domain's clock is stopped, it waits for that clock.

.. list-table:: What the ports show
   :header-rows: 1
   :widths: 14 43 43

   * - Port
     - In reset and during the flush
     - In the first cycle after
   * - Line
     - During a line or core reset and the flush that follows, every word is discarded and nothing is counted.
     - Words of a packet whose header came before the flush ended are discarded.
       The first header after the flush starts a packet normally.
   * - Scheduler
     - During a core reset ``sch_req_ready`` and ``sch_enq_valid`` are low.
       After ``lan_rst_n`` falls, ``sch_req_ready`` is low from the fourth ``core_clk`` edge at the latest until the egress flush ends, and packets keep being stored and announced.
       Requests accepted before a LAN reset are served, except packets cut by it.
     - A request held valid is accepted at the first edge at which ``sch_req_ready`` is high.
   * - Egress
     - During a LAN reset ``lan_tx_valid``, ``lan_tx_last`` and ``lan_tx_error`` are low and ``lan_tx_data`` is undefined.
       A packet being sent stops without ``lan_tx_last``.
       After a core reset a packet being sent ends with one transfer with ``lan_tx_last`` and ``lan_tx_error`` high and zero data, after any transfer that is being held and after the transfers that the LAN side loads at the first two ``lan_clk`` edges after the assertion (three when the synchronizer's first stage misses the change).
     - ``lan_tx_valid`` stays low until the next requested packet arrives.
   * - APB
     - During an APB reset ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are low.
       During a core reset and its flush every access completes with ``apb_pslverr``.
     - An access that starts in the first cycle after an APB reset is held in wait states until the bridge has seen the acknowledge low, and then completes normally.

A packet cut by a LAN reset is not sent again, and its pages are returned.
A packet cut by a line reset is counted in CUT_PACKETS if it was admitted.
A core reset empties every queue, and no port reports it to the scheduler.
The scheduler must therefore be reset with the core, or it will request packets that no longer exist.
Such a request ends as an empty request, or as a length error if the queue has stored a new packet since.

A clock may stop and restart at any phase, provided that every interval between two rising edges lasts at least its nominal period and every high or low phase at least half of it.
A stopped clock freezes its domain without loss.
The other ports behave as follows:

.. list-table:: A stopped clock seen at the other ports
   :header-rows: 1
   :widths: 15 85

   * - Stopped
     - Seen at the other ports
   * - ``core_clk``
     - After the line FIFO's 16 entries fill, packets on the line port are dropped or cut and counted.
       ``lan_tx_valid`` falls once the egress FIFO is empty.
       APB accesses wait in wait states until the clock returns and then complete normally.
   * - ``line_clk``
     - Nothing is seen except that no new packets are stored.
   * - ``lan_clk``
     - ``sch_req_ready`` falls once the egress FIFO is full.
       Packets keep being stored until thresholds or pages run out.
   * - ``apb_clk``
     - Nothing is seen at the other ports.


Collisions
==========

These are the cases in which two requests meet on one address or resource.
For each, the outcome is given, or the order is free and both outcomes are correct.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Writer and reader on one queue in one cycle
     - Both proceed without a stall.
       The reader reads only stored packets, so a packet being written is sent only after its ``sch_enq_valid`` pulse and a request.
       An admission charge and the start of a read on one queue in the same cycle are both applied.
   * - Drain notice against an admitted packet
     - The order is free.
       Whether the packet takes the queue's last page or a new one is not visible, and the packet is stored and sent correctly either way.
       FREE_PAGES may differ by one page in between and reads 128 after drain.
   * - Rollback against the reader
     - The reader goes on with the queue's stored packets.
       Every packet stored before the cut one is kept and sent, also one whose last word reached the buffer in the two cycles before the cut.
       The cut packet is never announced or sent.
   * - Two pushes and a pop on the free stack in one cycle
     - FREE_PAGES becomes the old count minus one plus two.
       A page pushed in a cycle is not popped in that cycle, and the order of the two pushes is free.
       The stack is never popped empty, and FREE_PAGES never exceeds 128.
   * - Request for an empty queue
     - A request for a queue with no announced packet that is not already requested, or for a queue at or above ``NUM_QUEUES``, is accepted.
       It reads nothing, sends nothing, changes no queue and counts one EMPTY_REQUESTS.
       Emptiness is judged at the accepting edge, so a request also takes a packet that commits at that edge, one cycle before its ``sch_enq_valid`` pulse.
       A request that waits behind a length mismatch or a flush is judged when it starts.
       ``sch_req_ready`` may be low for one cycle after it.
   * - Request whose length disagrees with the header
     - The stored header's length decides where the packet ends.
       The packet is sent as ``1 + ceil(m / 4)`` transfers of the stored packet from its header, where ``m`` is the smaller of the two lengths, and ``lan_tx_last`` and ``lan_tx_error`` are high on the last of them.
       It is counted once in LENGTH_ERRORS, also when a LAN reset cuts it.
       No word of another packet is sent with it, and the queue's later packets and every other queue are not affected.
       Admission counts the packet, and the packets of the requests accepted within five cycles behind it, as not yet requested for longer than usual, as given under "Admission check and a read start of one queue".
       ``sch_req_ready`` is low until the correction ends.
       A request accepted within five cycles behind the mismatched one is served in order, but its first word can be later than the 7-cycle bound (18 cycles in a measured case).
   * - Back-to-back requests to one queue
     - A request for the same queue can be accepted at the edge of the previous packet's last read, and it is served from the new head without a gap.
       If the queue has no further announced packet, it is an empty request.
   * - Admission check and a read start of one queue
     - A header's occupancy is looked up one ``core_clk`` cycle before the decision on it.
       A requested packet's words leave the occupancy at the seventh ``core_clk`` edge after the accepting edge, once the stored header has confirmed the request's length.
       This is later by the cycles in which an egress flush, in progress in the cycle after the accepting edge, holds the packet's start.
       A header looked up from the edge after the accepting edge to that seventh edge is checked as if the packet had not been requested, so a packet can be dropped by threshold although it would fit if it were looked up up to seven cycles later.
       When the request's length disagrees with the header, the packet's words leave the occupancy at the 18th edge after the accepting edge, or at the 20th when the packet starts behind a page link, and later by every cycle in which the packet's restart waits for a free egress FIFO entry or for the end of an egress flush.
       The requests accepted within five cycles behind the mismatched one are restarted after it, and their packets' words leave the occupancy six cycles after each restart, always before ``sch_req_ready`` rises at the end of the correction.
       A rollback removes a cut packet's words at once, and a rollback between the lookup and the decision is not seen by that decision.
       A packet is never admitted over its threshold, also while a request of the wrong length is being corrected.
   * - APB write to a threshold that admission is using
     - A header is checked against the threshold value at its lookup edge, one ``core_clk`` cycle before the decision.
       A write that the core applies after that edge is seen only by later headers.
       A packet whose header reaches the line port after the write's ``apb_pready`` is checked against the new value.
       Packets already admitted are never dropped because of a new threshold.
   * - APB access during a ``core_clk`` stop
     - The access waits with ``apb_pready`` low until the clock returns and then completes normally.
   * - APB access during a core reset
     - The access completes with ``apb_pslverr`` and has no effect, and a read returns 0.
   * - APB access during an APB reset
     - The access is abandoned and the outputs go low.
       A write that was in progress may or may not take effect, and the order is free.
       The next access completes normally.
   * - Counter snapshot against counted events
     - The snapshot takes all three performance counters at the same edge.
       An event at that edge appears in the next snapshot, so the difference of two snapshots counts every event exactly once.
       A read of a live counter (0x00C and 0x020 to 0x040) may or may not include an event in the cycle of the read.
