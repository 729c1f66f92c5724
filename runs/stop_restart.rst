Clock stop and restart under traffic
====================================

The stop and restart result is the testbench run ``test=stop_restart`` (``test_stop_restart`` in the top-level testbench).
It passed on the RTL and on the final routed netlist in run R9, a whole ``make signoff`` in a fresh clone of commit 0f42359.
The RTL and the testbench are unchanged since commit 605b6fb (run R6), and the runs since then changed only the layout.

The run
-------

After power-up the bench sends packets to random queues on the line port, 60% of them of 1 to 64 bytes, 30% of 65 to 512 bytes and 10% of up to 2,044 bytes, with ``line_rx_valid`` low in 5% of the line cycles within a packet.
As the scheduler it requests every announced packet, and it holds ``lan_tx_ready`` high in 90% of the LAN cycles.
Three processes then stop and restart ``core_clk``, ``line_clk`` and ``lan_clk`` 22 times each, independently of each other.
Each waits a random 2.5 to 7 us, lets its clock finish the cycle in progress and stop low, waits a random 0.1 to 2 us, and restarts it with a rising edge.
The times are drawn to 1 ps, so every restart falls at a random phase of the other clocks.
``apb_clk`` runs throughout.

While ``core_clk`` is stopped the line FIFO fills, and the line side drops or cuts packets as the interface description states.
The bench marks every packet sent during the run as one that may be lost, and the reference model takes a lost packet out of its queue once a later packet of that queue is announced.
Every packet that leaves on the egress port is compared word by word with the model, and a packet that does not match, or a requested packet that never leaves, is an error.

After the last restart all clocks run, the LAN side takes every transfer, and the bench drains the block.
It then reads FREE_PAGES until it shows 128 (at most 10 reads), checks that every queue's OCCUPANCY reads 0, checks that every packet sent is either stored or counted in one drop class, and compares the packet counters with the model.
The run's length is the number of ``lan_clk`` rising edges from the start to the end of these checks.

Results
-------

.. list-table:: ``test=stop_restart``, run R9, commit 0f42359
   :header-rows: 1
   :widths: 40 16 22 22

   * - Figure
     - Goal
     - RTL
     - Final netlist
   * - ``line_clk`` restarts
     - at least 20
     - 22
     - 22
   * - ``lan_clk`` restarts
     - at least 20
     - 22
     - 22
   * - ``core_clk`` restarts
     - at least 20
     - 22
     - 22
   * - Run length in ``lan_clk`` cycles
     - under 50,000
     - 17,309
     - 15,289 to 17,465
   * - Packets sent
     -
     - 126
     - 125 to 145
   * - Dropped whole at a full line FIFO (DROP_LINE_FULL)
     -
     - 12
     - 12 to 25
   * - Cut after admission and rolled back (CUT_PACKETS)
     -
     - 15
     - 12 to 16
   * - Stored, delivered and matching the model
     - every stored packet
     - 99 of 99
     - all, 98 to 104
   * - Errors
     - none
     - 0
     - 0
   * - FREE_PAGES after drain
     - 128
     - 128
     - 128

The RTL ran once, with Verilator and seed 1, in signoff's ``bench`` check.
The final netlist is R9's routed netlist after the ECO, simulated by signoff's ``gatesim`` check with Verilator and the kit's cells without delay, four times: from all state at one, and from three random starts (seeds 1, 2 and 3).
A seed also reseeds the bench's traffic, so seeds 2 and 3 sent other packets and the netlist column gives the range over the four runs.

.. list-table:: Final netlist, run by run
   :header-rows: 1
   :widths: 16 12 18 16 10 18 10

   * - Start
     - Sent
     - Stored and delivered
     - Line-full drops
     - Cut
     - ``lan_clk`` cycles
     - Result
   * - all ones
     - 126
     - 99
     - 12
     - 15
     - 17,309
     - pass
   * - seed 1
     - 126
     - 99
     - 12
     - 15
     - 17,309
     - pass
   * - seed 2
     - 125
     - 98
     - 15
     - 12
     - 15,289
     - pass
   * - seed 3
     - 145
     - 104
     - 25
     - 16
     - 17,465
     - pass

The synthesized netlist passed the same four runs in the same signoff run.
Every run on the RTL, the synthesized netlist and the final netlist printed the same lines and figures as in run R6, commit 605b6fb.
Signoff's lines for the two checks in run R9, which ended with SIGNOFF PASS::

   PASS  bench        15 of 15 items passed, 2498 s
   PASS  gatesim      18 of 18 items passed, 2730 s

The bench's own lines on the RTL in run R9::

         0.0 ns [stop_restart] core_clk period 8.695 ns
       911.0 ns [stop_restart] NUM_QUEUES 48
       911.0 ns [stop_restart] stopping line_clk, lan_clk and core_clk 22 times each
    143907.1 ns [stop_restart] 93 packets delivered, 14736 lan_clk cycles
    153091.0 ns [stop_restart] stop_restart: drained, FREE_PAGES 128
    163491.0 ns [stop_restart] stop_restart: 126 sent, 99 enqueued, 0 threshold drops, 0 page drops, 12 line-full drops, 15 cut
    164491.0 ns [stop_restart] stop_restart: counters checked (99 enqueued, 99 dequeued)
   FIGURE line_clock_restarts 22
   FIGURE lan_clock_restarts 22
   FIGURE core_clock_restarts 22
   FIGURE stop_restart_cycles 17309
    164491.0 ns [stop_restart] 99 packets delivered, 0 errors
   BENCH PASS

Rerunning it
------------

``make bench`` builds the bench and runs its nine runs on the RTL through signoff (``signoff run signoff/oriole_qm.toml --only lock,design,bench``), ``+test=stop_restart`` among them.
The log of this run is ``build/signoff/bench/bench/run.test=stop_restart.log``, and the ``.cmd`` file beside it repeats the run alone with the bench already built.
The bench check was run again in the same way at commit d4428bf, whose RTL and testbench are those of 605b6fb, and this run printed the same lines and figures.
In a whole signoff run (``make signoff``) the RTL run's log is ``build/signoff/full/bench/run.test=stop_restart.log``, and the netlist runs' logs are in ``build/signoff/full/gatesim/final/`` (for example ``run.test=stop_restart.seed2.log``), each with a ``.cmd`` file beside it.
Signoff keeps the figures ``bench_line_clock_restarts``, ``bench_lan_clock_restarts``, ``bench_core_clock_restarts`` and ``bench_stop_restart_cycles`` of the RTL run and holds them to the specification's goals.

What the run does not cover
---------------------------

* The netlist runs have no cell delays, so they show the netlist's function and not its timing across a restart.
* The bench always lets a clock finish its cycle and stop low, and never shortens a phase. A clock that stops high is not exercised.
* No reset is applied during the run. Resets with stopped clocks are tested in ``test=resets``.
* ``apb_clk`` is not stopped here.
