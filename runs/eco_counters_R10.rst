Release 1.1 ECO, trials T1 to T4 and run R10
============================================

Release 1.1 is the counters change and the spare cells, made by ``eco/counters.tcl`` on the routed database of release 1.0 (run R9, commit 0f42359).
Run R10 is ``make signoff SIGNOFF_THREADS=7 COUNTERS_SIGNOFF_FLAGS=--record`` in a fresh clone of commit 9284883.
Its build folder held R9's routed 1.0 database, whose stage inputs are unchanged, so make did not rebuild 1.0: it signed 1.0 off again and built the ECO from it.
The two sign-offs ran side by side on 7 threads each, with the ECO's flow steps on 8 threads beside 1.0's sign-off.

One slip is recorded here because it touched R9's files.
A first start of R10 copied the stage stamps without their dates, so make took them as new and resynthesized 1.0 for a minute before it was stopped.
The build folder of R10 shares R9's files by hard link, so R9's ``1_2_yosys.v`` was rewritten in place by the same script on the same inputs.
It holds 43,920 cells, as R9's did, and 1.0's equivalence check in R10 compares it with the routed netlist again.
The stamps were then copied with their dates, and no later stage of 1.0 was rerun.

The change
----------

``scripts/changed_cones.sh`` compares 1.0's synthesized netlist with the patched copy's, point by point, and found 99 of 10,927 points changed, none undecided.
They are the 16 bits of each of the six core drop and error counts, bit 15 of the line drop count and bits 0 and 1 of the read data register.
The ECO stops unless its own list equals that report (``make eco-plan-selftest`` shows it stopping on a report that also names a wrapping counter).
The plan at first rebuilt all 16 bits of the line count.
The report showed that only bit 15 differs, because from 0x8000 a drop takes 1.0's Gray count to 0x0000, so trial T4 and R10 patch bit 15 alone.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - T1
     - first ECO: 163 cells of changed logic (all 16 bits of the line count), 75 spare groups
     - a partial sign-off could not read the netlist, because each added net had its cell's name, which Yosys refuses; ``electrical`` failed on a fanout of 9 at ``cfg_addr[2]``; ``parasitics`` missed 110 added nets for the same name clash; ``placement``, ``antenna``, ``slack``, ``routing`` and ``lvs`` passed
   * - T2
     - nets named with ``_out``
     - stopped during routing once the fanout miss was read, since it would still fail ``electrical``
   * - T3
     - a buffer takes the added load and the old load with the most setup slack from a net at the fanout limit
     - a partial sign-off passed every check it ran, ``drc`` and ``lvs`` among them, except ``frozen`` (75 added clock pins, the spare flops', now under ``except``) and ``goals`` (no bench figures in that run)
   * - T4
     - the line count patched at bit 15 only
     - 752 cells added; not signed off, and R10 repeats it exactly

Run R10
-------

The ECO stage took 17 minutes on 8 threads, and its report and GDS 6 more.
Its own slack readings, on 1.0's extraction with the added cells unextracted, did not move: setup +0.278 ns at the slow corner and hold +0.057 ns at the fast corner before and after, and repair found nothing to do.
The one 1.0 net that the added logic took over the fanout limit, ``cfg_addr[2]`` with nine loads, got a buffer that also took the old load with the most setup slack, so that the net keeps eight loads::

    ECO: 99 registers change, as synthesis of the patched RTL shows
    ECO: cfg_addr\[2\] had 9 loads, and eco_fanout_cfg_addr_2_ takes 1 added and 1 old ones
    ECO: 147 cells of changed logic
    ECO: 75 spare groups of 600 cells, every logic cell within 149.4 um of one
    ECO: 1702 nets to route again
    ECO: 752 cells added with the antenna diodes

Both sign-offs passed, 1.0 in 69 minutes and 1.1 in 80.
signoff's lines for the checks that judge the ECO::

    PASS  frozen       6 of 6 items passed, 172 s
            note: clock_tree: frozen.except allows 75 changes
    PASS  equiv        6 of 6 items passed, 971 s
    PASS  rtl          7 of 7 items passed, 4800 s
            note: not a full proof: 1 of 27708 compare points rest on 20000 random cycles (u_dequeue.current_queue[6])
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS oriole_qm_counters: 30 passed; not applicable: rebuilt, levels, faults, record

``frozen`` found no change in the pins, the pin order, the outline, the placement or the clock tree apart from the 75 listed clock pins, and counts 747 cells added and none removed, moved or resized.
``equiv`` proved all 8,325 registers, 90 outputs and 2,496 macro inputs of the routed netlist equal to the resynthesized patched copy.
Among the goals, ``cells_added`` read 747 (at most 752) and ``bench_saturated_counters`` 4 (at least 3).
The ``rtl`` point that rests on random runs is the same as in 1.0's R9.
The project's own checks passed on 1.1's database: utilization 53.51%, clock tree (with the 75 tied spare clock pins passed over in every reading), scan shift through all 16 chains, four-state reset on the patched RTL (41 checks) and the floorplan and scan targets.
The views step of 1.1 failed in R10 on a fault of ``scripts/views.sh``: it joined the checksums of every database that signoff's report names, and an ECO's report also names its frozen start.
The script now takes the entry of the variant's own database, and the views were written again from a clean checkout of the fixed commit (below).

Release run
-----------

After R10's record was committed (commit fa0d047), ``signoff run -j 13 signoff/oriole_qm_counters.toml --release`` ran alone in a fresh clone of that commit on R10's build, in 46 minutes::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS oriole_qm_counters: 31 passed; not applicable: rebuilt, levels, faults

Its figures equal R10's: setup +0.278 ns, hold +0.055 ns, 17,887 cycles of the stop and restart run and four saturated counters.

Views
-----

R10's views step failed on two faults of the views scripts, not of the layout.
``scripts/views.sh`` refused signoff's extraction because it joined the checksums of both databases that an ECO's report names (fixed in commit fa0d047).
The readback of both modes' constraints then failed on ``check_setup``'s 75 unclocked register pins, which are the spare flops' clock pins on tie nets.
``scripts/views_readback_sdc.tcl`` now passes over pins on a tie cell's net and still fails on any other (commit 677d4bf).
``make views`` in a clean checkout of 677d4bf then wrote the 1.1 views from R10's database and extraction, and all 26 readback checks passed.
``make views-selftest`` caught both planted faults: a stale pin in the ``func`` constraints, and a spare flop's clock moved onto a live register's output.

Run R11
-------

Run R11 is ``make signoff SIGNOFF_THREADS=6`` in a fresh clone of commit a4a5047, which holds both views fixes, on R10's build folder.
Neither release was rebuilt, since every stage's inputs were unchanged.
Both sign-offs ended in SIGNOFF PASS (1.0: 30 passed; 1.1: 31 passed, with its record check against R10's figures), with setup +0.278 ns, hold +0.055 ns, 747 cells added and 1,626 nets rerouted for 1.1.
Every project script passed on both databases, and the 1.1 views were written and read back with all 26 checks passing.
1.1's sign-off took 92 minutes beside 1.0's 77, and the whole make ended with exit status 0.

Cells added
-----------

.. image:: oriole_qm_counters_eco.png

Changed logic is red and spare groups are blue (``make eco-picture``, drawn from R10's database).
The 147 cells of changed logic sit beside the registers that they feed, west of the centre between x = 802 and 1,404 um and y = 514 and 639 um.
The spare groups stand near the centres of the 75 tiles that hold logic.

.. list-table:: Cells added in R10, by type
   :header-rows: 1

   * - Cell
     - Changed logic
     - Spare groups
   * - ``sg13g2_or2_1``
     - 98 (96 counter bits, bit 15 of the line count, ID bit 1)
     -
   * - ``sg13g2_nand4_1``
     - 25 (four per counter, one for the ID read)
     -
   * - ``sg13g2_nor4_1``
     - 18 (two per counter, three for the line count, three for the address)
     -
   * - ``sg13g2_and2_1``, ``sg13g2_and4_1``, ``sg13g2_nor3_1``, ``sg13g2_inv_1``
     - 2, 1, 1, 1 (line count limit and ID bit 0)
     -
   * - ``sg13g2_buf_1``
     - 1 (fanout of ``cfg_addr[2]``)
     -
   * - ``sg13g2_inv_2``, ``sg13g2_buf_2``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_mux2_1``, ``sg13g2_sdfrbpq_1``
     -
     - 75 each
   * - ``sg13g2_tielo``
     -
     - 150
   * - Total
     - 147
     - 600

The plan derives 747 cells: per core counter four NAND4 and two NOR4 decode 0xFFFF and 16 OR2 gates take it into the next state (22, 132 for six), the line count needs seven and the ID read seven, one buffer mends the fanout, and 75 groups of eight make 600.
Antenna repair added five diodes beside them, which signoff's ``cells_added`` does not count.
The goal's bound of 752 was set from trial T4's count with its diodes, before signoff showed that it leaves them out, so it stands five above the plan.
signoff counts 1,626 nets rerouted, and the ECO unrouted 1,702, among them every net on a macro pin or a port, so the figure is recorded and has no bound.

Timing before and after
-----------------------

Worst slack of every clock, signoff's reading, R9 (1.0) against R10 (1.1), in ns:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, 1.0
     - Setup, 1.1
     - Hold, 1.0
     - Hold, 1.1
   * - ``func`` slow
     - +0.278
     - +0.278
     - +0.258
     - +0.252
   * - ``func`` typical
     - +1.848
     - +1.848
     - +0.131
     - +0.128
   * - ``func`` fast
     - +2.674
     - +2.674
     - +0.057
     - +0.055
   * - ``shift`` slow
     - +5.373
     - +5.373
     - +0.258
     - +0.252
   * - ``shift`` fast
     - +7.078
     - +7.078
     - +0.057
     - +0.055

Bench
-----

The saturation run simulates 2.17 ms and took 13.9 s on the RTL and 14.5 to 22.6 s on the synthesized and routed netlists, from each of signoff's four starts.
All ten runs took 32.5 s together on the RTL and 46.8 s on the routed netlist from one start, on a loaded machine.
The stop and restart run left about half of its clock stops high and passed on the RTL and on both netlists.
The same saturation run fails with ten errors on 1.0's wrapping RTL.

Not checked
-----------

- DROP_PAGES, CUT_PACKETS and LENGTH_ERRORS are not driven to 0xFFFF by the bench; their hold is covered by the equivalence proof only.
- The ECO's in-session slack readings leave the added nets without parasitics; signoff's extraction of R10 is the reading that counts.
