Release 1.5 with diodes at the SRAM pins, run R25 and trial T13
===============================================================

Commit 5cfda96, with 52723c1, gives 1.5's layout an antenna diode (``sg13g2_antennanp``) beside each SRAM input and
beside each gate that an SRAM output drives, and adds the project's strict antenna check (``make antenna-strict``,
``scripts/antenna_strict.py``), which reads the GDS with the metal and gates inside the SRAMs.
The diodes are placed by the hook before global routing (``flow/hooks/macro_hold_diodes.tcl``, which runs 1.0's hold hook
first) and topped up by 1.5's clock stage for the cells that it adds (``flow/hooks/macro_diodes.tcl``); 1.0 to 1.3 do not
run them (``ORIOLE_MACRO_DIODES`` is set by ``respin/respin.mk`` only).
No input of synthesis, placement or the clock trees changed.

The strict antenna check and its self-test
------------------------------------------

The check copies the kit's antenna deck at run time with three expressions changed, so that a diffusion (a driver or a
diode) protects a gate only on the layers whose metal already joins it to the gate, and every gate is judged against the
ratio without a diode (200 for the cumulative metal rule).
It stops if any of the three expressions or the deck's ``script_dir`` line is not found exactly once, if KLayout exits
with an error, if the deck's log does not reach its rules, or if a line of the report cannot be parsed.
``make antenna-strict-selftest`` runs it on two layouts that ``tests/cases/antenna_case.py`` writes from the kit's cells:
an ``sg13g2_inv_1`` with a 0.3 x 300 um Metal1 wire on its input fails (ratio 373.0 on both of its gates, on every
metal layer), and the same with an ``sg13g2_antennanp`` on the wire passes.
On 1.5's GDS it took 17 minutes on 3 threads, beside R25's sign-off.

Run R25
-------

R25 ran in one checkout with an empty build folder: ``make respin-cts`` at commit 98b0540 (synthesis to the clock trees,
whose inputs 5cfda96 and 52723c1 leave unchanged), then ``make respin-flow`` at 52723c1 (routing, the ECO stage and the
clock stage), then ``make signoff RESPIN_SIGNOFF_FLAGS=--record`` at 510ff96, whose build step found every stage up to
date.
It is not a run from a fresh clone.

The first route stage at commit 5cfda96 was stopped a minute in: its diodes, aimed just outside the macro edge, were
legalized beyond the macro's 20 um halo, where the rows begin, and the hook read 2,500 of 2,752 pins without a diode
within 20 um.
Commit 52723c1 aims each input's diode 1 um inside the nearest row that faces the pin's macro edge, counts a diode within
30 um of that place, and adds missing ones in up to three rounds.

The flow's own readings::

    Macro hold: 209 delay cells added
    Macro diodes (before global route): 1992 added, 2752 pins to protect, 2724 with a diode within 30 um of its place (at most 30.0 um), 28 farther (the farthest 59.0 um)
    global route: no overflow (Metal2 41.4%, Metal3 42.2% used); setup WNS -0.122 ns after its repair; 158 antenna violations repaired to 0
    detailed route: 0 violations after 1,692 s
    ECO before: slow corner, setup WNS -0.490 ns, hold WNS 0.166 ns (R23: -0.261 ns)
    ECO repaired: slow corner, setup WNS -0.141 ns, hold WNS 0.166 ns (R23: +0.057 ns)     (estimate; RSZ-0062 unable to repair all)
    ECO: 104 resized cells free to move, 1557 nets to route again
    clock stage, before: slow corner, setup WNS 0.045 ns (R23: +0.279 ns)
    clock stage, resized: slow corner, setup WNS 0.034 ns
    Macro diodes (clock stage): 23 added, 2752 pins to protect, 2730 with a diode within 30 um of its place (at most 30.0 um), 22 farther (the farthest 48.1 um)
    ECO: 732 nets to route again

The final database holds 2,015 diodes of the hook (``macro_diode_*``) and 72 of the flow's antenna repair.
The 22 pins without a diode within 30 um lie at the east end of bank 1's ``u_high`` macro, next to the centre logic,
where the rows outside the halo are full.
As in R22 and R23, the worst setup paths run from ``request_queue[0]`` through the release check of the last page to
``u_free_stack.free_map`` and ``u_dequeue.current_left``; why the ECO stage repaired them less well than in R23 was not
traced.

Sign-off
--------

``signoff run -j 12 --record`` took 7,662 s (2 h 8 min), with the strict antenna check (3 threads) and trial T13 (3 threads)
beside it for part of the time; its DRC took 7,656 s::

    SIGNOFF PASS oriole_qm_respin: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make signoff`` then ran the project's own checks, the views and the strict antenna check::

    step             result      time  detail
    build            PASS       0m00s  no output
    signoff          PASS     127m42s  SIGNOFF PASS oriole_qm_respin: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    views            PASS       6m14s  views: PASS, every view written and read back
    utilization      PASS       0m03s  utilization: PASS
    clock_tree       PASS       7m37s  clock_tree: PASS, 24 clock readings within 0.6 ns of skew and 2.7 ns of insertion delay
    scan_shift       PASS       1m04s  SCAN SHIFT PASS
    reset_xcheck     PASS       0m01s  reset_xcheck: PASS, 41 checks
    check_floorplan  FAIL       0m32s  exit 1, FAIL  read data captured by a register within 50 um of each macro: 262 not, {macro_diode_...
    antenna_strict   FAIL      22m07s  exit 1, antenna_strict: FAIL, 2 gates over the deck's limits (/work/main/build/flow/results/ihp-s...

    signoff: FAIL, 2 of 9 steps failed

The floorplan check counted the diodes beside the registers that capture the SRAMs' read data as loads of the read
data that are not registers.
The commit of this record makes it pass over antenna cells (``CORE_ANTENNACELL``), which carry no data; run by hand at
that commit on R25's database, it read "read data captured by a register within 50 um of each macro" as passed and
"all targets met".
The views were written at commit 510ff96 "with uncommitted changes": documents and ``runs/signoff.csv``, which
``--record`` had written earlier in the same run, none of them an input of the build.

.. list-table:: Release 1.5, R25 (diodes at the SRAM pins) against R23
   :header-rows: 1

   * - Figure
     - R23 (5bfb05a)
     - R25 (510ff96)
   * - Setup, worst (func, slow)
     - +0.290 ns
     - +0.030 ns
   * - Hold, worst (fast)
     - +0.038 ns
     - +0.034 ns
   * - ``core_clk`` skew, slow, typical, fast (project script)
     - 0.493, 0.342, 0.227 ns
     - 0.442, 0.305, 0.202 ns
   * - Latest clock sink, slow (project script)
     - 2.384 ns
     - 2.376 ns
   * - Skew of ``line_clk``, ``lan_clk``, ``apb_clk``, slow
     - 0.209, 0.157, 0.014 ns
     - 0.210, 0.168, 0.013 ns
   * - Power, workload run, typical
     - 33.371 mW
     - 33.436 mW
   * - Clock network power
     - 10.929 mW
     - 10.973 mW
   * - Placed cells and area (signoff)
     - 50,081, 989,325 um2
     - 52,095, 1,001,006 um2
   * - Utilization (project script)
     - 53.46%
     - 53.75%
   * - Static IR drop, worst rail
     - 0.061%
     - 0.062%
   * - Synthesized cells
     - 46,087
     - 46,087
   * - Coverage, lines and branches
     - 99.6%, 98.8%
     - 99.6%, 98.8%
   * - Mutants caught, all and control
     - 90%, 90%
     - 90%, 90%
   * - Bench runs on the RTL (``rtl_simulation_s``)
     - 37.3 s
     - 53.3 s

The bench's twelve runs took 53.3 s with the machine loaded by the other checks of the same run, the strict antenna
check and T13; signoff noted that over 40 s makes gate simulation and mutants slow.
``record`` wrote R25's rows in ``runs/signoff.csv`` in place of R23's; the equivalence check left 1 of 27,780 compare
points on random cycles (``u_dequeue.current_queue[6]``), as in every release.

The strict antenna check on R25's GDS
-------------------------------------

::

    antenna_strict: 12 items over the deck's limits, on 2 gates: Ant.b_Metal2 2, Ant.b_Metal3 2, Ant.b_Metal4 2, Ant.b_Metal5 2, Ant.b_TopMetal1 2, Ant.b_TopMetal2 2
      each gate's highest ratio:
      Ant.b_Metal2       ratio    222.2  gate at (4170.17, 181.73) um
      Ant.b_Metal2       ratio    222.2  gate at (4170.17, 183.54) um
    antenna_strict: FAIL, 2 gates over the deck's limits

The two gates lie inside bank 3's ``u_high`` macro, 50 um from its pin edge, between the pins ``B_ADDR[4]``,
``B_ADDR[5]`` and ``A_ADDR[5]``.
Of the three nets, the routes of ``B_ADDR[5]`` (``net23809``) leave the pin on Metal2 for 155 um up to a via to Metal3
at y = 386.4 um, and reach both the diode (at 22 um from the pin) and the driving buffer through Metal3, so at Metal2 no
diffusion joins that piece; the other two reach their diode through Metal1 and Metal2 (``A_ADDR[5]``) or leave Metal2
within 22 um (``B_ADDR[4]``).
So a diode beside the pin does not protect a net whose router joins it through a higher metal, and 1.5's GDS keeps one
net over the rule: ratio 222.2 on Metal2 against the limit of 200.

Trial T13, a diode under the trunk of ``B_ADDR[5]``
---------------------------------------------------

T13 tried the repair as an ECO on a copy of R25's final database, in a flow variant of its own (``respin_trial``, 3
threads, beside R25's sign-off), with a script that was not committed.
It removed the fill, found the first free site in the rows above the pin whose diode pin lies under the net's Metal2
trunk (x = 4167.84 um), put a second ``sg13g2_antennanp`` there (at 4167.36, 260.82 um) on ``net23809``, unrouted every
net on a macro pin or a port (1,183 nets, since the router cannot read back its wires to those off-grid pins),
routed them again (0 violations after four passes), filled, and wrote the GDS by the flow's ``do-gds``.
The new route drops from the trunk to the new diode by a via at y = 261.66 um, so at Metal2 the diode joins the piece
from the pin, and the strict antenna check passed on T13's GDS::

    antenna_strict: PASS, no gate of oriole_qm over the deck's limits (build/flow/results/ihp-sg13g2/oriole_qm/respin_trial/6_final.gds)

T13 is not a release: it was not timed, not signed off and is not in the make rules.
It shows that a diode that the net's Metal2 passes over protects it where a diode beside the pin may not, and that the
1,183 nets routed again kept no fault on the strict check.

What was not run or not checked
-------------------------------

- R25 is not a run from a fresh clone, and its stages up to the clock trees ran at commit 98b0540 (their inputs are
  those of 52723c1).
- No ``signoff run --release`` ran on R25's database.
- The strict antenna check ran on 1.5's GDS only (R25 and T13); the layouts of 1.0 to 1.4 were not checked with it.
- Why the ECO stage left setup 0.26 ns lower than in R23 was not traced.
