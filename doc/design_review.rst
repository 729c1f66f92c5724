=======================
ORIOLE-QM design review
=======================

The plan of ORIOLE-QM was reviewed before design work by working concrete cases through it step by step.
Every row below is a fault that was shown with a failing case, together with the change that fixed it and the test or run that covers it.
Rows D1 to D10 come from the architecture review, and rows R1 to R6 from a second review of the plan.
Rows E1 to E5 come from the review of the plan of release 1.1, an ECO on the routed design of release 1.0, and stand in section Release 1.1 below.
Rows F1 to F5 come from the review of the plan of release 1.2, which lowers the clock power, and stand in section Release 1.2.
Rows G1 to G5 come from the review of the plan of release 1.3, a metal-only ECO, and stand in section Release 1.3.
Rows H1 to H6 stand in section Release 1.4: four faults of 1.3's RTL that release 1.4 mends, and what directed simulations of the mends found, of which release 1.5 mends H5.
The second review replaced the crossing reset of D5 and D6 with the flush handshake of R1, and the rows name the scheme now in force.

The status column uses two values:

* fixed in the plan, where the plan was changed before design work
* fixed in the RTL, where the RTL carries the scheme that the fix names

Where the test or run that covers a fix has not been run yet, the status says so.


Bench runs
==========

The testbench runs are named here once, and the review table refers to them.

.. |workload| replace:: ``test=workload``
.. |throughput| replace:: ``test=throughput``
.. |stop_restart| replace:: ``test=stop_restart``
.. |resets| replace:: ``test=resets``
.. |drain| replace:: ``test=drain``
.. |pages| replace:: ``test=pages``
.. |errors| replace:: ``test=errors``
.. |registers| replace:: ``test=registers``
.. |review| replace:: ``test=review``

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - Holds
   * - |workload|
     - sustained line-rate traffic over many queues with ``lan_tx_ready`` throttled in part of it, and the dequeue latency over every accepted request
   * - |throughput|
     - line and LAN clocks faster than the core, back-to-back requests to one queue and to different queues, one-word packets, and the words moved per 1,000 core cycles
   * - |stop_restart|
     - at least 20 random stops and restarts of each of the line, LAN and core clocks under traffic
   * - |resets|
     - each reset alone in mid-traffic, at its minimum length alone and together, in each cycle of a transfer between clocks, and while each partner's clock is stopped
   * - |drain|
     - a header in each cycle around a drain, a rollback after a queue was read out
   * - |pages|
     - one-word packets before a packet that crosses a page, page-exact packets, same-queue writes across a page boundary, thresholds at 0 and at the maximum, a full buffer
   * - |errors|
     - malformed headers, unused bytes, stray words, empty requests, requests shorter and longer than the stored packet
   * - |registers|
     - reset values, the register map and counters, a threshold write against traffic, an APB read while the core clock is stopped
   * - |review|
     - one directed test for each case of the second review, a release test modelled on counterexample C of the protocol models, and an APB reset during an access with the core clock stopped

Every run ends by draining and checking that FREE_PAGES reads 128, and the page-ownership assertions in ``qm_free_stack`` hold in every run.


Review table
============

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 29 16 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D1
     - A packet fills page 9 of queue 5 exactly.
       The reader pushes page 9 when it leaves it, and the drain pushes it again, so 129 pages are free while the writer still holds page 9 as its tail.
       In a second case the reader frees page 9 one edge after a new packet for queue 5 was admitted into it.
     - high
     - ``qm_enqueue`` holds the only copy of each tail and the held flag.
       The reader never pushes its queue's tail page and sends a drain notice instead.
       The tail update releases the last page only when head equals tail and no packet for the queue is admitted or in progress.
       A link is followed only when the next word is committed.
     - |drain|, |pages|, the assertions, the pipeline model of ``make model``
     - fixed in the plan
   * - D2
     - Queue 5 holds a one-word packet at page 9 row 14 and a second packet from row 15 into page 12.
       Reads issued ahead of the header cross into page 12 and push page 9, which still holds the second packet's header.
     - high
     - No reads ahead of the header.
       The request carries the packet's length, and the head and the page pushes advance only over the packet's own words.
     - |pages|, the assertions
     - fixed in the plan
   * - D3
     - Requests for queue 1 (256 words) and queue 2 are accepted one edge apart, and queue 2's first word enters the egress FIFO at edge 262.
       With a full egress FIFO the first word of an idle reader's packet enters at edge 10.
     - high
     - ``sch_req_ready`` is high only when the new packet's first read can be registered at the next edge, with one egress entry reserved and the core and LAN domains out of reset.
       Latency counts from the accepting edge.
       A request accepted within five cycles behind a request whose header check fails is the one exception, because the correction of R2 delays it.
     - |workload| (latency figure, at most 7)
     - fixed in the plan
   * - D4
     - One-word packets arrive every 25.7 ns, but the reader learns each length from the header four to five cycles after reading it.
       It serves 0.2 to 0.25 words per cycle, falls behind and drops packets.
     - high
     - ``sch_req_length`` carries the head packet's length, which the scheduler has from ``sch_enq_length``.
       The head is written back at the edge of the last read, so back-to-back requests run at one word per cycle.
     - |throughput|, |errors|
     - fixed in the plan
   * - D5
     - The egress FIFO is empty with both pointers at 12 when ``lan_clk`` stops and ``core_rst_n`` pulses.
       The LAN side never sees the reset and sends 20 stale words when its clock returns.
       The line FIFO fails the same way.
     - high
     - Each crossing carries a flush request that the reset sets and that stays set until the other side acknowledges it (R1).
       A stopped partner only delays the acknowledge.
     - |resets|, |stop_restart|
     - fixed in the plan, scheme of R1
   * - D6
     - The core raises the acknowledge for write W1, ``core_clk`` stops and ``apb_rst_n`` pulses.
       The bridge starts W2, samples the frozen acknowledge and completes W2 without effect or error.
     - high
     - The APB reset flushes the core half of the crossing, and after a reset the bridge starts an access only once it has sampled the acknowledge low.
     - |review|
     - fixed in the plan, scheme of R1
   * - D7
     - Queue 3 holds packet A on page P and packet B from P row 10 into page Q.
       A is read out and B is cut, so the free walker returns Q, but P stays held although the queue is empty, and drain ends at 127 free pages.
     - medium
     - A rollback sends a drain notice, and the tail update releases the last page as in D1.
     - |drain|, FREE_PAGES check in every run
     - fixed in the plan
   * - D8
     - The centre region was about 868 um by 866 um (0.75 mm2) for about 0.73 mm2 of control logic, 97% before the clock tree, while the ends held almost nothing.
     - high
     - Regions are sized from their own cells: a west end of about 100 um, only the halo at the east end, and a centre of about 1,500 um whose logic may spread into the band beside banks 1 and 2 under a density of about 65%.
     - density map and layout picture in the first placement run's record, floorplan check in CI
     - fixed in the plan
   * - D9
     - An outline sized from the synthesized cells at 53% ends near 57% once the clock tree, repair and about 860 hold cells at the macro inputs are placed.
     - medium
     - Utilization is that of the routed design, and the outline is derived at RTL freeze from the first routed run.
     - utilization script on the routed design, README target table
     - fixed in the plan
   * - D10
     - ``scan_en`` was held constant in both modes, which breaks the rule for inserted enables and leaves the change from shift to capture untimed.
     - medium
     - In ``shift`` only ``test_mode`` is held, and ``scan_en`` is an input with a delay on the 40 ns clock.
     - sign-off timing in ``shift``, scan shift simulation through every chain
     - fixed in the plan
   * - R1
     - ``line_rst_n`` falls at a random phase while the writer takes words from the line FIFO.
       The AND of the raw resets clears the FIFO's core half at once, just before a ``core_clk`` edge, while the free stack and the tail and link tables sample it.
       A page can be popped and lost, or another queue's tail corrupted.
       An APB reset can half-write a threshold in the same way.
     - high
     - A raw reset reaches only its own domain's reset synchronizer.
       Each crossing has a flush request and acknowledge in both directions, and each half is flushed synchronously on its own clock.
     - |resets|, |review|
     - fixed in the RTL
   * - R2
     - Queue 5 holds packets A and B of 60 bytes (8 words), and a request for A carries length 28.
       The reader reads 4 words and the head stays inside A, so every later packet of the queue is misframed and B's last page is never returned.
     - high
     - The stored header's length decides the packet's end.
       The reader holds page returns, drain notices and counts until the header check.
       On a mismatch it cancels the younger reads of every queue, undoes their starts youngest first, walks the bad packet by its stored length and replays the cancelled requests in order.
       The packet is sent with the shorter of the two lengths and the error on its last transfer, and counted once.
       Requests accepted within five cycles behind it lose the 7-cycle bound.
     - |errors|, |review|
     - fixed in the RTL
   * - R3
     - P1's last word and P2's first word, both for queue 5, have their tail updates at edges 0 and 1, and P2's abort at edge 2, before P1 commits.
       A rollback to the last committed position frees P1's space while P1 is announced, and the next packet overwrites it.
     - high
     - The writer saves the queue's tail, offset and held flag at each packet's first tail update and rolls back to that saved state.
     - |review|
     - fixed in the RTL
   * - R4
     - The reader has just issued a packet's last read when ``core_clk`` stops, and ``lan_rst_n`` pulses while it is stopped.
       When the clock returns, the words still in the read pipeline enter the flushed egress FIFO and leave as a packet without a header.
     - high
     - The egress crossing's flush clears the valid bit of every read-pipeline stage up to the FIFO write, with the credits, and the reader walks the rest of the cut packet.
     - |resets|, |review|
     - fixed in the RTL
   * - R5
     - A packet's last read and a rollback of the same queue fall on one edge.
       Each side compares against the other's old position and sends no drain notice, so the last page stays held and drain ends at 127 free pages.
     - medium
     - A drain notice is sent after every last read and every rollback without a condition, and the tail update compares the registered head and tail when it checks the notice.
     - |review|
     - fixed in the RTL
   * - R6
     - With registered request ports, keeping ``sch_req_ready`` high breaks the 7-cycle bound behind a 256-word packet, and dropping it after each request halves the rate of one-word packets to 500 words per 1,000 cycles.
       A throughput run with long packets alone still passes.
     - high
     - ``sch_req_ready``'s next value uses the unregistered ``sch_req_valid`` and a one-word decode of ``sch_req_length``, which fits the 4.1 ns left after the input delay.
       The throughput run includes one-word packets.
     - |throughput|, |review|, |workload|
     - fixed in the RTL


Found by the protocol models
============================

The protocol models found one more fault while they were being built.
It is kept here in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 29 16 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - M1
     - P1 fills page A exactly and is read, and P2's first read pushes A while the queue table's head still names the end of A.
       P3 of the same queue pops A again and fills it, and a cut P4 restores the tail to the end of A.
       Its drain notice sees head equal to tail and releases A, which holds the announced P3.
     - high
     - The tail update releases a queue's last page only while the reader holds no accepted request, no unchecked start and no current packet of that queue.
       A rollback notice refused for a request or start waits, and one refused for a packet being read is dropped, because that packet's own notice repeats the check.
     - the pipeline model of ``make model`` and the review run's step M1
     - fixed in the RTL


Release 1.1
===========

Release 1.1 makes the drop and error counters hold at 0xFFFF, changes ID to 0x0A510002 and adds spare cells, as an ECO on the routed database of release 1.0 with its own sign-off configuration.
Its plan was reviewed in the same way, against the requirements and the 1.0 project, and the plan was fixed for each fault below.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 29 16 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - A counters configuration that names 1.0's design description runs ``rtl`` and ``gatesim`` against 1.0's RTL and bench, which expect ID 0x0A510001 and wrapping counters.
       Without 1.0's crossing, inserted and allow entries, ``equiv`` fails on the scan outputs, ``crossings`` on the line drop count and ``structure`` on the upper APB write data.
     - high
     - The patched copy has its own design description (``eco/design.json``).
       1.0's crossing, inserted and allow entries are in ``signoff/oriole_qm_design.toml``, which the configurations of both releases include.
     - ``rtl``, ``gatesim``, ``equiv``, ``crossings`` and ``structure`` of 1.1 in run R10, all passing (``runs/eco_counters_R10.rst``)
     - fixed in the plan
   * - E2
     - A spare scan flip-flop with its clock tied off is a clock pin that 1.0's tree does not have, so the ``clock_tree`` item of ``frozen`` fails.
       ``scripts/clock_tree.tcl`` finds a sink with no clock edge and fails as well.
     - medium
     - The spare flops are named under ``except`` of the [frozen] table, with the reason.
       ``scripts/clock_tree.tcl`` passes over clock pins tied to a constant, and its self-test keeps a live register without a clock as a case that must fail.
     - ``frozen`` of 1.1 and the clock tree script on its database in run R10, both passing, and ``make signoff-selftest``
     - fixed in the plan
   * - E3
     - ``frozen`` does not count fillers, so a filler that gives way to a new cell is no change.
       An ``except`` entry for fillers matches nothing, and its listed item fails.
     - medium
     - No filler entries under ``except``.
     - ``frozen`` of 1.1 in run R10, passing with no filler entry
     - fixed in the plan
   * - E4
     - Clock stops at a random level in 1.0's bench take one more random draw per stop, which moves every later draw of |stop_restart|.
       Its length then moves outside the 2% that the record check allows around the 17,309 ``lan_clk`` cycles recorded for 1.0, because other draws give other lengths (15,289 to 17,465 cycles over seeds on the netlist).
     - medium
     - Stops at a random level go into the patched bench only.
       1.0's bench still stops clocks low, and its record stands.
     - |stop_restart| of the patched bench in run R10 (17,887 cycles for 1.1), and the ``record`` check of 1.0 in R10, which passed on the 17,309 cycles of 1.0's bench
     - fixed in the plan
   * - E5
     - The ECO must route every macro-pin and port net again, as 1.0's ECO stage does (1,187 nets in run R9), because the router cannot read back its own wires to those pins.
       A bound on ``nets_rerouted`` counted from the changed counters, ID bits and spare ties therefore fails ``goals``.
     - medium
     - ``nets_rerouted`` is recorded without a bound.
     - ``goals`` of 1.1 in run R10, passing with ``nets_rerouted`` at 1,626 and no bound on it
     - fixed in the plan


Release 1.2
===========

Release 1.2 lowers the power of release 1.1, mostly in the clock network, with 1.1's function, outline and pins.
Its plan was reviewed against the requirements, the kit's Liberty and the 1.1 project, and the plan was fixed for each fault below.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 29 16 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F1
     - A clock power of 10 mW needs the lowest three levels of the ``core_clk`` tree sized down (an estimated 9.75 mW), which adds about 0.15 ns to every flip-flop branch at the slow corner.
       ``core_clk``'s skew then goes from 0.464 ns to about 0.61 ns with the macros' branches unchanged, and an added gate level takes the latest sink to about 2.70 ns.
     - high
     - The clock target is 12.0 mW, reached by sizing the leaves and the level above them.
       The upper levels stay ``sg13g2_buf_16``, the macros' branches are delayed with the flip-flops', and hold is read at the fast corner after each trial.
     - ``goals`` of 1.2 in run R12 (clock network 10.236 mW), and the clock tree script on R12's database (``core_clk`` skew 0.525 ns and latest sink 2.452 ns at the slow corner), with hold at +0.053 ns at the fast corner (``runs/lowpower_R12.rst``)
     - fixed in the plan
   * - F2
     - Cloned clock gates cannot drive eight flip-flops within the slew limit: ``sg13g2_slgcp_1`` reaches 155 ps at 36 fF at the typical corner, against 150 ps, and leaves of ``sg13g2_buf_1`` fail the same way.
     - medium
     - No gate drives flip-flops directly in 1.2, and the smallest leaf is ``sg13g2_buf_4``.
     - ``clocks`` and ``electrical`` of 1.2 in run R12, both passing, with the worst register clock-pin slew at 96 ps at the typical corner (``scripts/clock_tree_summary.py``)
     - fixed in the plan
   * - F3
     - The power check's workload, window, mode and corner sat in the unlocked configuration, and 1.1's bench is built from every patch in ``eco/patches/``, so a changed bench or workload could meet the power target.
     - high
     - The locked limits of 1.2 set ``[power]`` and hold ``workload_ns`` to 149,560 to 149,860 ns.
       ``signoff validate`` refuses a configuration that sets another power corner (``power.corner is already set, to another value, by an included file``).
       The testbench files and 1.1's bench patch are in the lock, and 1.2, an ECO, has no patch of its own, so it runs 1.1's bench exactly.
       ``scripts/check_patches.sh`` in CI refuses a patch under ``lowpower/`` that changes ``tb/``, and a second bench patch in ``eco/patches/``.
     - ``lock``, ``power`` and ``goals`` of 1.2 in run R12 (the whole workload run of 149,711 ns in ``func`` at ``typ_1p20V_25C``), and ``signoff validate`` on a configuration that sets another corner, which stopped with the message above
     - fixed in the plan
   * - F4
     - A power patch in ``eco/patches/`` changes 1.1's content stamp, resynthesizes 1.1 and stops its ECO at the plan check, which expects 99 changed registers.
     - high
     - Release 1.2 has its own folder (``lowpower/``), flow variant, configuration and stamp, and nothing of it goes into ``eco/``.
     - Run R12, in which make rebuilt only the 1.2 stage, and runs R13 and R14, which rebuilt all three releases from an empty build folder and reproduced 1.1's final database byte for byte
     - fixed in the plan
   * - F5
     - CI took 990 s with two bench compiles beside an 8-thread placement, already more threads than the 15 cores, and a third compile of the same bench would add to it.
     - medium
     - CI checks only 1.2's lock and design description, since 1.2's RTL is 1.1's, and every signoff step in CI has an explicit thread count.
       The bench, coverage and mutants of 1.0 run as three signoff runs side by side, so that their bench builds overlap, and the threads of the steps that run at once add up to the 15 cores.
     - ``.ci/run`` in a fresh clone of commit 4002765 with an empty HOME: all 9 steps passed in 1,658 s, with the mutants step the longest.
       With the split, in a fresh clone of commit aef2b70: all 11 steps passed in 925 s, both times while a 5-thread sign-off shared the cores.
       Alone on the machine, in a fresh clone of commit ab7f16a, all 13 steps passed in 857 s
     - fixed in the plan


Release 1.3
===========

Release 1.3 ends accesses to the queue registers of absent queues with a bus error and changes ID to 0x0A510003, in metal and via layers only, on the routed database of release 1.2 with the spare cells of release 1.1.
Its plan was reviewed against the requirements, the 1.2 project and signoff's documentation of ``frozen``, without running a flow or a simulation, and the plan was fixed for each fault below.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 29 16 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - 1.3's bench is built from a patch under ``metalfix/patches/`` that nothing locked, and the patch check let it through, while the power of 1.3 is judged on the workload run that this bench drives.
       A lighter stimulus in that patch would pass ``lock``, the patch check and the locked band of 149,560 to 149,860 ns for the workload run.
     - high
     - The bench patch is written from the interface description before the RTL patch, and changes only the ID constant, the register test and the reference model's APB response, adding tasks where it needs them.
       The patch check fails on a 1.3 bench patch that changes or removes any other line.
       The run record compares 1.3's power by class with 1.2's on the workload run, and the patch joins the lock once it has landed.
     - The interface description and the bench patch came first (commit c58a835), the RTL patch after them (commit 8e85332).
       ``scripts/check_patches.sh`` (``make check-patches``, in CI) holds the bench patch to the ID constant, the register test and new tasks and functions, and ``make check-patches-selftest`` shows it failing on a 1.3 bench patch that raises the workload run's line gap from 5% to 40%.
       The power comparison by class with 1.2 in the record of run R15 (32.504 mW against 32.503 mW, the difference from the new wires' coupling and the new cells).
     - fixed in the plan, the patch not yet in the lock
   * - G2
     - The ECO stages of 1.0 and 1.1 route every macro-pin and port net again, and 1.2's detailed route changed 910 nets where it had unrouted 694.
       A stage copied from them changes Metal4, Metal5 and their vias on nets that the ECO never touched, so a ``layers`` entry of the low layers fails ``frozen``, and an entry read from the result means more masks.
     - medium
     - Global and detailed routing of the changed nets is confined to Metal2 and Metal3 in a scratch session in which every other net is held, and only the changed nets' routes go back into the database.
       A DEF comparison lists the nets and layers that changed, and ``layers`` is set from it to the layers that must stay unchanged (Via3 to TopMetal2), since ``frozen`` holds every layer that it names.
     - ``scripts/compare_routes.py`` in the stage: every component, pin and special net and every net but the 26 listed unchanged, and ``make metalfix-routes-selftest``, in which a changed net left off the list is caught.
       ``frozen`` in run R15: 13 of 13 items, with Via3 to TopMetal2 unchanged, and 0 cells added, removed, resized or moved.
       ``routing`` in R15 passed only after the held nets' patches were copied into the scratch session as well (record of run R15).
     - fixed in the plan
   * - G3
     - The flow step (8 threads), mutants (4) and three bench steps (1 each) already booked the 15 cores and five slots of CI, for 805 to 857 s.
       1.3's bench is another 12-minute compile on one core, which would start only when a slot frees.
     - medium
     - 1.3's bench takes the slot of 1.1's bench, whose RTL and bench are frozen, and ``make signoff-all`` still runs 1.1's bench.
       1.1's and 1.2's lock and design checks stay in CI.
     - CI's list of steps (``make ci``): 16 of 16 steps passed in 999 s at commit 091044d in a fresh clone, at low priority beside two sign-offs, so the time is an upper bound.
     - fixed in the plan
   * - G4
     - Two sign-offs could run together, and the rule that started a second one would start it while 1.3's synthesis and 8-thread ECO stage still ran, which is 18 threads on 15 cores and three large jobs in 47 GB.
       Run R13 lost a sign-off to memory with three side by side.
     - medium
     - Sign-offs, synthesis runs and ECO stages count together against a limit of two large jobs in ``make signoff`` and ``make signoff-all``, and 1.3 is built to GDS before a second sign-off starts.
     - The job order of ``make signoff`` (two slots, 1.2's sign-off after 1.3's).
       Run R16, ``make signoff`` from an empty build folder, built 1.0 to 1.3 one stage at a time and signed off only 1.3, since 1.0 to 1.2 equalled R14's checksums, so it never had a second large job. ``make signoff-all`` has not been run.
     - fixed in the plan, the second slot not yet seen in a run
   * - G5
     - 1.2's final netlist holds scan, the clock tree, 1.1's added gates and the 75 spare flip-flops, and the changed-cone script stops on registers that only one netlist has, so comparing it with 1.3's synthesized copy cannot give the two cones.
     - medium
     - The stage compares 1.1's and 1.3's synthesized netlists, requires exactly ``apb_pslverr`` and ``cfg_rdata[0]`` to change, stops otherwise, and finds the two registers in 1.2's final netlist by name.
     - The changed-cones report of 1.1 against 1.3 (10,927 points, 2 changed, 0 undecided) with the stage's plan check in run R15, and ``make metalfix-plan-selftest``, in which a report that also names ``cfg_rdata[1]`` stops the stage before it edits anything.
     - fixed in the plan

A lesser point was found as well.
A release that ``make signoff`` skips on a database checksum alone would miss a change to its other sign-off inputs, such as a new entry in the shared design entries.
The checksums of 1.0, 1.1 and 1.2 therefore cover the configuration, every file that it includes, the design description and the files that it names, the constraints, the synthesized netlist and the final database.
``make checksums-selftest`` is the comparison's self-test, in which a configuration with one byte changed and a missing database must both count as differences.
It passed on R15's build folder, and run R16 found 1.0, 1.1 and 1.2 equal to R14's checksums after rebuilding them from an empty build folder.


Release 1.4
===========

Release 1.4 mends four faults that were seen at the ports of release 1.3 (H1 to H4) and is a new layout of the mended RTL.
Directed simulations of the mends against the requirements, the specification and the interface description then showed one further fault (H5), which is older than the mends and is mended in release 1.5, and two sentences of the documents to correct (H6).

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 29 16 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - H1
     - An APB reset cuts a write to THRESHOLD[5] while another slave's write to 0x41C is on the bus.
       The core still sees the withdrawn request, captures the held access, which followed the bus after the reset, and writes THRESHOLD[7].
     - high
     - The bridge loads the held access only at the edge that raises the access request (the specification, Flush handshake).
     - ``test=apb_reset_access``: 180 cut reads and writes at nine ``core_clk`` phases, with ``core_clk`` running and stopped; 30 errors on 1.3's RTL, none on 1.4's.
     - fixed in the RTL
   * - H2
     - An empty request for a queue sits in the request register in the cycle in which the drain notice of that queue's last packet is checked.
       The release is refused and the notice dropped, so FREE_PAGES stays below 128 after drain.
     - high
     - Only a request that will start holds the release check, and the spare request register no longer holds it (the specification, Releasing the last page).
     - ``test=request_faults``, task ``empty_request_release``: the case on queues 0 to 7, other lengths and waits, and 16 LAN reset offsets.
     - fixed in the RTL
   * - H3
     - A request of length 5 for a packet whose header says 12 sends 4 transfers instead of 3, because both lengths give the same ``W``.
     - medium
     - The walk of a mismatched packet compares the two lengths in bytes (the specification, Header check).
     - ``test=request_faults``, task ``short_request_transfers``: 12 and 5, 57 and 53, 124 and 117, their mirrors and packets behind a page link.
     - fixed in the RTL
   * - H4
     - THRESHOLD[34] is 30 and the queue holds 10 and 20 words. A request of length 2000 for the head takes the request's words off the occupancy until the header check, and a 15-word packet is admitted, so OCCUPANCY reads 35.
     - high
     - The occupancy also counts the words of the reader's starts that are still in its start log, so it is never lower than the true value (the specification, Admission). The window in which a packet that fits can be dropped is stated in the interface description.
     - ``test=request_faults``, task ``mismatch_admission``: the header swept over 20 line cycles around the request, and OCCUPANCY polled throughout.
     - fixed in the RTL
   * - H5
     - Queue 9 holds a 124-byte packet and a 12-byte one that starts behind a page link. A request of length 20 starts the 12-byte packet, and a packet of queue 9 cut after one word raises a rollback notice.
       In the cycle in which the mismatch squashes the start, the start stands in the sixth entry of the start log, which the release check did not read, so the last page was released while the restart would still read it.
       Another packet then reused the page and was sent as the first packet's payload, and later queues delivered wrong packets.
     - high
     - In the squash cycle of a mismatch behind a page link, the sixth entry holds the check of its queue as the other five do; in every other cycle it has been checked and holds nothing, since a one-word packet's own notice arrives while its start is there (the specification, Releasing the last page, and Release 1.5).
     - ``test=request_faults``, task ``linked_release``: the case with the request 0 to 24 line cycles after the cut packet's header, followed by a packet of the same queue or of another; it fails on 1.4's RTL and passes on 1.5's.
     - fixed in the RTL (release 1.5)
   * - H6
     - The Admission section and the interface description said that an egress flush beginning at the edge after the accepting edge holds the start. A flush in progress in that cycle does, so one beginning at the accepting edge or the edge before it holds the start, and one beginning at the edge after does not.
       The interface description also said that OCCUPANCY reads the value that admission compares, which leaves out the one-word packet that admission forwards.
     - low
     - Both sentences were corrected.
     - The run ``rv_flush`` in the bench patch ``tests/cases/respin_linked_release.patch`` for 1.4's copy, which prints the start edge for flushes at each offset.
     - fixed in the documents

