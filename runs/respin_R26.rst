Release 1.5 with the antenna stage, runs R26 and R27
====================================================

Commit 4b366eb ends 1.5's flow with an antenna stage (flow variant ``respin_antenna``, ``flow/antenna_eco.tcl``) on the
clock stage's routed database.
In R25 the strict antenna check failed on one SRAM input, ``B_ADDR[5]`` of bank 3's ``u_high`` macro (``net23809``),
at a ratio of 222.2 on Metal2: the router had joined that net's diode and driver through Metal3 and left 155 um of
Metal2 on the pin (``runs/respin_R25.rst``).
No input of synthesis, placement, the clock trees, routing, the ECO stage or the clock stage changed.

The stage
---------

``flow/hooks/macro_antenna.tcl`` estimates each SRAM input's antenna ratio from the routed wires as the kit's deck
counts it when read strictly: the pieces of the net that join the pin on its own layer and on each layer above, up to
the first piece that joins a diode or an output, and for each such piece the SRAM inputs' partial metal and gate areas
from the SRAM's LEF and the piece's wire area.
Vias, and the gates of standard cells in a piece, are left out.
For each input over an aim of 180 the stage puts an ``sg13g2_antennanp`` in a free site under the piece's lowest wire
nearest the pin, with the diode's pin under the wire's centre line (or, where no row lies under the piece, in the
nearest row to it), routes the 1,183 nets on macro pins and ports again and estimates again, in up to three rounds.
Every other cell is locked, and ``check_antennas`` with ``repair_antennas`` then covers the standard cells' gates as in
the earlier stages.

On the clock stage's database of R25 (the stage's input, which fails the strict check) the estimate read, in the
stage's first round::

    Macro antenna, round 1: 2496 SRAM inputs, 2 over the aim of 180; worst 221.6 at g_bank\[3\].u_bank.u_high.u_macro/B_ADDR[5] (net23809), level 2
    Macro antenna, round 1: g_bank\[3\].u_bank.u_high.u_macro/B_ADDR[5] (net23809) 221.6 at level 2
    Macro antenna, round 1: g_bank\[2\].u_bank.u_low.u_macro/B_WEN (macro_tie_net_50) 181.8 at level 3

The deck read 222.2 for ``net23809`` and reported nothing over 200 for ``macro_tie_net_50``, so the estimate came within
0.6 of the deck where the deck fails and flags one net that the deck passes.
On trial T13's database (a diode under ``net23809``'s trunk, ``runs/respin_R25.rst``) the same estimate read 0 for
``net23809``: its piece on Metal2 reaches the new diode.

Run R26
-------

R26 ran in the checkout of R25, on R25's build folder.
Commit 4b366eb changed ``respin/respin.mk``, which is a stamp input of 1.5's route, ECO and clock stages; the change adds
the last stage and leaves those stages' recipes and inputs as they were, so their results were marked current by hand
(``touch`` in stage order, after ``make respin-stamps``) and not built again.
A fresh build from the commit runs those stages again; that was not run here.
A first start of the stage, with a draft of the estimate's placement that had no place for ``macro_tie_net_50``, was
stopped in its detailed route; ``make respin-flow``, with the files that 4b366eb then committed, ran the stage alone (8 threads: 15 minutes, 9 of
them in detailed routing, and 5 minutes of the final report and GDS)::

    Macro antenna: diode macro_antenna_diode_0 for g_bank\[3\].u_bank.u_high.u_macro/B_ADDR[5] (net23809) at 4167.36 260.82, 30.2 um from the pin
    Macro antenna: diode macro_antenna_diode_1 for g_bank\[2\].u_bank.u_low.u_macro/B_WEN (macro_tie_net_50) at 3404.16 672.84, 50.6 um from the pin
    Antenna ECO, round 1: 2 diodes added, 1183 nets to route again
    detailed route: 1758, 634, 610, 5, 0 violations
    Macro antenna, round 2: 2496 SRAM inputs, 0 over the aim of 180; worst 130.0 at g_bank\[2\].u_bank.u_low.u_macro/A_BIST_BM[18] (macro_tie_net_71), level 3
    [INFO ANT-0002] Found 0 net violations.
    Antenna ECO: 2 cells added

The stage writes each round's estimates for all 2,496 SRAM inputs to ``macro_antenna_1.txt`` and so on, and the last to
``macro_antenna.txt``, in the variant's reports folder.
OpenROAD's final report read the same worst setup slack (0.31 ns by its own extraction) for the clock stage and the
antenna stage.

``make signoff RESPIN_SIGNOFF_FLAGS=--record`` at 4b366eb then found every stage up to date and signed off the
antenna stage's database (``signoff run -j 12 --record``; its DRC took 8,707 s, with the strict antenna check on 3
threads beside it for the first 21 minutes)::

    SIGNOFF PASS oriole_qm_respin: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make signoff``'s own checks, views and strict antenna check::

    step             result      time  detail
    build            PASS       0m00s  no output
    signoff          PASS     145m16s  SIGNOFF PASS oriole_qm_respin: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    views            PASS       4m59s  views: PASS, every view written and read back
    utilization      PASS       0m03s  utilization: PASS
    clock_tree       PASS       6m56s  clock_tree: PASS, 24 clock readings within 0.6 ns of skew and 2.7 ns of insertion delay
    scan_shift       PASS       0m50s  SCAN SHIFT PASS
    reset_xcheck     PASS       0m01s  reset_xcheck: PASS, 41 checks
    check_floorplan  PASS       0m27s  check_floorplan: all targets met
    antenna_strict   PASS      18m15s  antenna_strict: PASS, no gate of oriole_qm over the deck's limits (/work/main/build/flow/results/...

    signoff: PASS, all 9 steps passed

``record`` wrote R26's rows in ``runs/signoff.csv`` in place of R25's (commit bdeb677).

.. list-table:: Release 1.5, R26 (the antenna stage) against R25
   :header-rows: 1

   * - Figure
     - R25 (510ff96)
     - R26 (4b366eb)
   * - Setup, worst (func, slow)
     - +0.030 ns
     - +0.030 ns
   * - Hold, worst (fast)
     - +0.034 ns
     - +0.029 ns
   * - ``core_clk`` skew, slow, typical, fast (project script)
     - 0.442, 0.305, 0.202 ns
     - 0.443, 0.305, 0.202 ns
   * - Latest clock sink, slow (project script)
     - 2.376 ns
     - 2.376 ns
   * - Skew of ``line_clk``, ``lan_clk``, ``apb_clk``, slow
     - 0.210, 0.168, 0.013 ns
     - 0.207, 0.167, 0.013 ns
   * - Power, workload run, typical
     - 33.436 mW
     - 33.438 mW
   * - Clock network power
     - 10.973 mW
     - 10.974 mW
   * - Placed cells and area (signoff)
     - 52,095, 1,001,006 um2
     - 52,097, 1,001,017 um2
   * - Utilization (project script)
     - 53.75%
     - 53.75%
   * - Static IR drop, worst rail
     - 0.062%
     - 0.062%
   * - Coverage, lines and branches
     - 99.6%, 98.8%
     - 99.6%, 98.8%
   * - Mutants caught, all and control
     - 90%, 90%
     - 90%, 90%
   * - Bench runs on the RTL (``rtl_simulation_s``)
     - 53.3 s
     - 58.1 s
   * - Strict antenna check
     - fails on 2 gates (222.2 on Metal2)
     - passes

Hold fell by 5 ps at the fast corner, on routes that the stage made again; it stays above the limit of 0.
The bench's twelve runs took 58.1 s with the machine loaded by the other checks of the same run and the strict antenna
check; signoff noted that over 40 s makes gate simulation and mutants slow.

Run R27
-------

R27 is ``signoff run -j 8 signoff/oriole_qm_respin.toml --release --out build/signoff/respin_release`` on R26's
database at commit bdeb677, which holds R26's rows; it began when R26's sign-off had ended, beside ``make signoff``'s
own checks.
It was stopped unfinished after 1 h 52 min, so that the session's work could land with nothing running: by then 18
checks had passed (lock, design, size, structure, placement, antenna, crossings, equiv, grid, parasitics, electrical,
corners, slack, lvs, constrained, clocks, sdc, exceptions) and none had failed, while the bench, gate simulation,
mutants, power, DRC and the release bars had not ended.
R27 gives no verdict, and no ``signoff run --release`` has ended on R26's database.

What was not run or not checked
-------------------------------

- R26 is not a run from a fresh clone or an empty build folder: its stages up to the clock stage are R25's, marked
  current by hand after 4b366eb changed ``respin/respin.mk``.
- The stage's estimate was compared with the deck on the two databases above only (R25's clock stage and T13).
- The header comment of ``flow/hooks/macro_antenna.tcl`` was corrected after R26 (the share of the limit that the SRAM's
  own wire takes); no code changed, but the file is a stamp input of the antenna stage, so the next build runs that stage
  again.
- The strict antenna check ran on 1.5's GDS only (R25, T13 and R26); the layouts of 1.0 to 1.4 were not checked with it.
- Why 1.5's ECO stage left setup 0.26 ns lower than in R23 was not traced.
