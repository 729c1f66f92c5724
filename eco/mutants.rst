=================================
Surviving mutants of release 1.1
=================================

signoff's ``mutants`` check runs every bench run on mutants of the RTL and counts a mutant as caught when a run fails or hangs.
For release 1.1 it runs on the copy that ``make eco-src`` builds from the 1.0 RTL and bench and the patches ``1_rtl_counters`` and ``2_bench_counters``, with the ten runs of the patched bench.
The run of ``signoff run -j 6 signoff/oriole_qm_counters.toml --only lock,design,bench,coverage,mutants`` on that copy caught 27 of 30 mutants in the draw over all modules and 18 of 20 in control logic, 90% in each against bars of 85% and 70%.
In the control draw one more mutant was proved equivalent and one was set aside by rule, and both were replaced.
The whole sign-off run R10 of release 1.1 (commit 9284883) drew the same mutants and gave the same figures and the same five survivors.
Five mutants survived, and none of them can be killed by a test written from the specification.

The draw put one mutant into the logic that the counters change adds (mutant 2, the limit term of CUT_PACKETS inverted), and ``test=drain`` caught it.
The survivors are the same five as in release 1.0, in RTL that the change leaves as it was, so the line numbers below are those of the 1.0 RTL.
The draw numbers the first of them 7, where 1.0 numbered it 6.
Four survivors change no port under any input, and the fifth changes only the cycle in which the reader takes a step that reads nothing, which the specification leaves free.
The reading of mutant 22 now also covers clocks stopped high, because the stop and restart run of the patched bench leaves about half of its clock stops high.

.. list-table:: Survivors of the release 1.1 mutants run
   :header-rows: 1
   :widths: 8 10 42 40

   * - Mutant
     - Draw
     - Place
     - Verdict
   * - 7
     - all
     - ``qm_egress_fifo``, ``write_binary``
     - equivalent
   * - 15
     - all
     - ``qm_read_mux``, ``error_pending``
     - equivalent
   * - 22
     - all
     - ``qm_line_fifo``, clock gate of row 8
     - equivalent at the ports
   * - 102
     - control
     - ``qm_dequeue``, ``spare_length``
     - equivalent
   * - 105
     - control
     - ``qm_dequeue``, ``current_cut``
     - differs only in timing that the specification leaves free

The draw follows the text of each expression, so if you change a patch, run the check again and compare the survivors with these readings.


Mutant 7, egress write pointer without reset
============================================

.. list-table::
   :widths: 20 80

   * - Mutant
     - ``rtl/qm_egress_fifo.sv:70: u_egress_fifo.write_binary is never reset``
   * - Verdict
     - Equivalent. The flush that the same reset starts clears the register at the first edge, and masks its only reader until then.

#. The core reset sets ``core_request`` (line 72), and ``flush`` is ``core_request`` ORed with the handshake flops (lines 57 and 58), so ``flush`` is high from the moment the reset is asserted.
#. ``core_request`` falls only once ``lan_ack_synced`` is high (lines 82 to 84), and the same reset clears ``u_lan_ack_sync``.
   ``core_request`` is therefore still high at the first ``core_clk`` edge after the reset, whether the clock runs through the reset or was stopped, since ``qm_reset_sync`` holds the domain in reset until two edges after the clock returns.
#. At that edge ``write_binary`` takes its D input, which is zero while ``flush`` is high (lines 85 to 87).
   From then on the mutant and the unmutated register are equal.
#. Before that edge the stale value reaches only ``used`` (line 68), which goes to ``qm_dequeue``.
   There it enters ``can_issue`` (line 134), which a high ``flush`` forces to 1, and ``ready_base`` (line 386), which a high ``flush`` forces to 0.
#. No row is written, because ``write_enable`` is ``wr_valid && !core_flushed`` (line 59), and ``write_gray``, which is reset, does not move.
#. A flush started by a LAN reset clears ``write_binary`` through line 86 and not through the reset, so the mutant does not change that case.


Mutant 15, header error flag of the read mux
============================================

.. list-table::
   :widths: 20 80

   * - Mutant
     - ``rtl/qm_read_mux.sv:65: u_read_mux.mismatch stuck at 0 in 'mismatch && !header_single', in the logic of u_read_mux.error_pending``
   * - Verdict
     - Equivalent. ``error_pending`` is high for one cycle after a mismatch, and the ``wr_error`` that it sets goes with a low ``wr_valid``.

#. ``error_pending`` is set only at an edge where ``mismatch`` is high (line 65), and ``mismatch_valid`` is loaded from ``mismatch`` at the same edge (line 59).
#. In the next cycle ``mismatch_valid`` clears ``error_pending`` (line 63), and ``mismatch`` cannot be high because of its ``!mismatch_valid`` term (line 39).
   The flag is therefore high for exactly one cycle.
#. Its only reader is ``wr_error`` (line 58).
   At that edge ``wr_valid`` is loaded with ``read_valid && !flush && !mismatch_valid`` (line 55), which is low.
#. The egress FIFO stores ``wr_error`` only in a row whose clock gate is enabled by ``write_enable``, that is ``wr_valid && !core_flushed`` (``qm_egress_fifo`` lines 59, 102 and 108).
   The value is never stored, so it cannot reach ``lan_tx_error``.
#. The error of a mismatched packet reaches the port by another path.
   The replay marks the last word that it sends (``qm_dequeue`` lines 113 and 700 to 702), which sets ``read_short`` in the read mux, and ``test=errors`` checks that error against the reference model.


Mutant 22, inverted clock at row 8 of the line FIFO
===================================================

.. list-table::
   :widths: 20 80

   * - Mutant
     - ``rtl/qm_clock_gate.sv:10: u_line_fifo.g_row[0].u_gate.clk inverted at pin CLK of u_line_fifo.g_row[8].u_gate.u_cell``
   * - Verdict
     - Equivalent at the ports. Row 8 can hold a different entry, but never one that the core half reads.

#. ``sg13g2_slgcp_1`` latches its enable while CLK is low and drives CLK AND the latched enable.
   With CLK inverted, row 8's gate follows ``write_enable && write_binary[3:0] == 8`` (``qm_line_fifo`` line 99) while ``line_clk`` is high, and the row is written at the falling edge of ``line_clk``.
   That is half a cycle before the unmutated row, which is written at the next rising edge.
#. The entry is the same.
   The row's inputs and its enable come from flops of ``qm_line_rx`` and ``qm_line_fifo`` on the rising edge of ``line_clk``, and the line port is registered in ``qm_line_rx`` (lines 53 to 65), so they change only at a rising edge or when the line reset is asserted.
#. The early write is not seen earlier.
   The core half reads a row only once ``write_gray``, which moves at the rising edge after the write (lines 85 to 88), has passed ``u_write_gray_sync`` and ``write_gray_seen`` and covers it (``not_empty``, line 157).
#. A stop of ``line_clk`` low comes after a falling edge, so the mutant has written the row of the last cycle, and the unmutated row takes the same entry at the first rising edge after the restart, together with ``write_gray``.
#. A stop of ``line_clk`` high comes after a rising edge.
   The mutant's latch stays open through the stop, and the row is written at the falling edge that restarts the clock, with the enable and data that the unmutated row takes half a period later at the next rising edge.
   Nothing in the line domain changes during the stop except through the line reset.
   A line reset asserted during such a stop sets ``line_request`` and clears the framing flops of ``qm_line_rx``, so ``write_enable`` falls while the latch is open, and neither design writes the row.
#. The two designs differ only when the line reset is asserted in the low half of a cycle that writes row 8, with the clock running or stopped low.
   The mutant has then written row 8, and the unmutated row keeps its old entry.
#. That old entry had already been read, because the write needed ``!full`` (lines 61 and 62), so the entry written into row 8 sixteen writes earlier had been loaded into the output register.
#. The new entry is never read either.
   The reset sets ``line_request`` (line 69) and clears ``write_gray`` at the same time.
   Both cross on two ``core_clk`` flops, and ``write_gray_seen`` adds a third stage for the pointer, so ``core_flushed`` (line 156) stops ``load`` and returns ``read_binary`` to zero (lines 194 to 196) before the reset pointer is used.
   After the handshake both pointers start at zero, and row 8 is read only after the ninth write, which rewrites it in both designs.
#. A core reset or a stop of ``core_clk`` reaches the line half only through ``u_read_gray_sync``, ``u_core_request_sync`` and ``u_core_ack_sync``, which are clocked by ``line_clk``, so it does not change when the line half writes.


Mutant 102, spare request length
================================

.. list-table::
   :widths: 20 80

   * - Mutant
     - ``rtl/qm_dequeue.sv:626: '!request_free' stuck at 1 in 'accept && !request_free', in the logic of u_dequeue.spare_length``
   * - Verdict
     - Equivalent. The spare is read only while ``spare_valid`` is high, and no request is accepted then.

#. With the mutant, ``spare_length`` is loaded at every accepting edge (line 626), not only when the request register is busy.
#. ``spare_length`` is read in two places, and both need ``spare_valid``.
   ``request_length`` takes it when ``request_free && spare_valid`` (lines 617 to 619).
   ``slot_length[6]`` takes it at a mismatch (line 565), but is used only when ``slot_valid[6]`` is set, and that bit is loaded from ``spare_valid`` at the same edge (line 538).
#. ``spare_valid`` rises only at an edge with ``accept && !request_free`` (line 589), where both designs load the same request.
#. ``accept`` needs ``sch_req_ready`` (line 84), a register loaded from ``ready_base`` (lines 388 to 395).
   At the edge where ``spare_valid`` rises, ``holding_after`` (line 384) equals ``!request_free``, so ``ready_base`` (line 386) is low.
   At every later edge while ``spare_valid`` is high, ``ready_base`` is low through its ``!spare_valid`` term.
#. No request is accepted between the edge that sets ``spare_valid`` and the edge that uses or clears the spare, so the mutant loads nothing there and both designs hold the same spare.


Mutant 105, cut flag after a header mismatch
============================================

.. list-table::
   :widths: 20 80

   * - Mutant
     - ``rtl/qm_dequeue.sv:314: bit 0 of a constant inverted in 'current_cut <= 1'b0;', in the logic of u_dequeue.current_cut``
   * - Verdict
     - Not equivalent, and no test from the specification can kill it. When the egress credits are used up, the replay of a mismatched packet takes its first step, which reads nothing, earlier. The specification does not time that step.

#. A header mismatch (``squash``, line 313) now sets ``current_cut`` instead of clearing it.
   The same edge clears ``current_left`` (line 328), so no packet is being read.
#. ``current_cut`` is loaded again at the next packet start (lines 315 and 316).
   Until then ``current_valid`` is low, so it acts only through ``can_issue`` (line 134) on ``normal_start`` (lines 217 and 218), and during the undo steps ``hold`` keeps ``normal_start`` low.
#. The first start after the undo steps is the mismatched packet's replay (lines 603 to 606).
   For a normal start the unmutated reader waits for ``flush`` or ``credit_used < 16``, and the mutant starts at once.
#. That start reads nothing.
   ``quiet`` is ``request_replay`` (line 257), so ``send`` is low (line 308), ``check`` is low for a replay (line 258), and ``read_valid`` (line 727) stays low.
   No credit is taken and nothing is written into the egress FIFO, and from that start on ``current_cut`` is the same in both designs.
#. The designs therefore differ only when the egress FIFO is full at the end of the undo steps, which a stalled LAN port can give.
   The replay then starts one or more cycles earlier, and for a one-word packet its head write-back, drain notice and PACKETS_DEQUEUED count come earlier too.
#. The specification applies the credit rule to reads (section Egress credits) and gives no cycle for the steps of a replay or for the end of the correction (section Header check, and the interface description, sections Requests and Collisions).
   The words sent, their order, ``lan_tx_error``, the returned pages and the counts after drain are the same in both designs.
   A test that told the two apart would check the RTL's own timing and not the specification.
