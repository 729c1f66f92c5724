Placement bring-up (runs P1 to P8)
==================================

The first runs took the full RTL (commit 90458e3, 64 queues) through synthesis, floorplan and placement while the flow's
hooks were written. Three findings changed the flow.

Tie cells
---------

Every IHP flip-flop has a reset pin, so each flop without a reset got its own tie cell. The resizer's log of P1 shows::

   [INFO RSZ-0042] Inserted 1536 tie sg13g2_tielo instances.
   [INFO RSZ-0042] Inserted 6222 tie sg13g2_tiehi instances.

P1 placed 53,577 cells. From P3 on, the floorplan hook shares one tie cell among at most eight pins, which removed about
7,000 cells (43,842 in P3).

Carry chains
------------

P3's worst paths ran through ripple chains of ``sg13g2_a21o`` cells in the committed-words and occupancy adders. P4 maps
adders with a Kogge-Stone carry tree in the project's synthesis script, and core_clk WNS went from -0.829 ns to -0.478 ns.
P5 turned routability-driven placement off to save time; WNS fell to -0.579 ns and repair took the time saved, so the
setting was reverted.

Bank registers
--------------

In P8 the SRAM read path failed by 0.29 ns. Flat synthesis had merged the four banks' identical address and write-data
registers into one set that drove all eight macros across the die, and the placer had buffered the macro pins before the
registers could move. The flow now keeps each macro's own registers by query and moves them beside its pins before repair,
and ``scripts/check_floorplan.sh`` tests that each macro's read data is captured within 50 um of its pins. P9 (next record)
has the read path at +1.18 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells
     - core_clk WNS (ns)
   * - P1
     - first full RTL
     - 53,577
     - -1.152
   * - P3
     - tie cells shared 8 to 1
     - 43,842
     - -0.829
   * - P4
     - Kogge-Stone carry map
     - 43,717
     - -0.478
   * - P5
     - routability off (reverted)
     - 43,475
     - -0.579
   * - P8
     - per-bank registers kept
     - 43,818
     - -1.160

Not checked in these runs: hold, routing and anything after placement. Runs P2, P6 and P7 decided nothing and are not listed.
