Committed-words update and admission lookup (runs P9 and P10)
=============================================================

P9 (commit 5dd6894, 64 queues) was the first placement with the per-bank registers beside the macros. It failed core_clk
setup on 455 endpoints:

.. code-block:: text

   Startpoint: request_queue[0]$_DFFE_PP_
   Endpoint: u_queue_table.avail[455]$_DFF_PN0_
      0.44    0.44 v request_queue[0]$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)
      ...
      3.16    v _44740_/Y (sg13g2_nand4_1)          64:1 mux of the committed words
      5.10    v _45146_/Y (sg13g2_inv_4)            compare and start decision
      7.99    ^ _65027_/Y (sg13g2_nor2b_2)          three-operand add
      8.83    ^ u_queue_table.avail[455]$_DFF_PN0_/D   broadcast to 64 rows
           -0.75   slack (VIOLATED)

Grouped by start and end, the failing paths were::

     381  -0.745 request_queue -> u_queue_table.avail
       4  -0.627 admit_pending_queue -> u_admission.reserved
       5  -0.506 admit_pending_queue -> free_count
       6  -0.378 admit_queue -> admit_pending_queue

Cause
-----

Both groups are RTL structure. The reader's start looked up the queue's committed words, decided whether to start, and only
then summed the start's words and a same-cycle commit into the row. Admission summed the words of up to four admitted,
uncommitted packets of the queue, added the committed words and the packet's own words, and compared the result with the
threshold, all in the cycle that also updated the page reservation.

Fix
---

The queue table now sums the change of a start (its words and any commit on the same queue) beside the row lookup, without
waiting for the start decision, so a single adder follows the 64:1 mux. Admission registers the queue's occupancy and
threshold when the header leaves the line FIFO and decides one cycle later with one add and one compare, forwarding a one-word
packet admitted to the same queue in the lookup cycle. All nine bench runs passed on the new RTL (commit 87d4962).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - core_clk WNS (ns)
     - core_clk TNS (ns)
     - Failing endpoints
   * - P9
     - 5dd6894
     - -0.745
     - -194.8
     - 455
   * - P10
     - 87d4962
     - -0.040
     - -0.06
     - 4

The remaining paths of P10 were ``admit_queue -> u_admission.check_threshold`` (-0.040 ns) and ``commit_queue ->
u_queue_table.avail`` (-0.010 ns). Hold was not judged, because the hold cells at the macro inputs belong to the clock-tree stage.
