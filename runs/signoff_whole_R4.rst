First whole signoff run (run R4)
================================

R4 is the first run on the frozen outline (4,524.48 x 907.20 um) and the frozen RTL (commit 08d4f04). It took the flow from
synthesis to GDS with the stock clock tree, the repair margins of commit 2343817 (setup and hold 0.1 ns, capacitance and
slew 20%) and the scan and crossing constraints of commit 42fe7fa, in a build folder of its own. ``signoff run
signoff/oriole_qm.toml`` ran whole on it, in both modes and at the slow, typical and fast corners, in 90 minutes on 8 cores,
most of it in the DRC decks (50 minutes). The project's own checks then ran on the same database and signoff's parasitics.

The verdict was SIGNOFF FAIL. DRC, LVS, gate-level simulation, equivalence, antenna, IR drop and the bench passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause and what followed
   * - lock, design, size, placement, equiv, rtl, grid, parasitics, corners, antenna, clocks, routing, macros, power, ir,
       gatesim, lvs, drc, bench, coverage, goals
     - pass
     -
   * - structure
     - fail
     - ``apb_pwdata[12]`` to ``[31]`` are unread, because no register has a writable bit above bit 11. Listed under
       ``[[allow]]`` (commit ec33f87).
   * - crossings
     - fail
     - Synthesis keeps one register for the top bit of the binary and Gray read counts of each FIFO, so the synchronizer reads
       ``read_binary[4]``. Listed under the FIFOs' crossings (commit 9e3d840).
   * - sdc
     - fail
     - The scan ports' 1 ns in ``func`` had no ``[[timing.port]]`` entry. Added (commit 84e8127).
   * - slack
     - fail
     - Hold at SRAM inputs: -0.181 ns slow (19 endpoints), -0.088 ns typical, -0.068 ns fast (32 endpoints). Setup was met in
       both modes (+0.006 ns at the slow corner), so the pending rows for setup and output setup were stale.
   * - electrical
     - open
     - 12 read-data capture registers (``bank_data``) drive up to 1,350 um of wire at 380 fF against 300 fF.
   * - constrained, exceptions, mutants
     - fail
     - Nothing failed under their pending rows any more, so the rows were removed.
   * - record
     - error
     - ``runs/signoff.csv`` had no row yet; the run to keep is made with ``--record``.

The tool's own lines::

   fail hold/func/slow_1p08V_125C: -0.18087 ns (at least 0), g_bank[3].u_bank.write_data_q[29]$_DFF_P_/Q to g_bank[3].u_bank.u_low.u_macro/A_DIN[29]; 19 of 17381 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.067964 ns (at least 0), g_bank[0].u_bank.write_address_q[4]$_DFF_P_/Q to g_bank[0].u_bank.u_high.u_macro/A_ADDR[4]; 32 of 17381 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 12 pins over; worst bank_data[77]$_DFF_P_/Q 380.2 fF (at most 300)
   figures: setup_slack_ns=0.005694 hold_slack_ns=-0.18089 power_mw=42.679 cell_area_um2=9.7873e+05 core_area_um2=4.1046e+06

.. list-table:: Project checks on R4 (``make signoff-scripts``)
   :header-rows: 1

   * - Check
     - Result
   * - Utilization (routed, without fill)
     - 53.21%, 47,538 cells, 978,729 um2; pass within 53% and a point
   * - Clock tree
     - fail: core_clk skew 0.706 ns at the slow corner (1.711 to 2.417 ns), 0.473 ns typical, 0.336 ns fast; other clocks at most
       0.301 ns; insertion at most 2.417 ns
   * - Scan shift
     - pass, all 16 chains
   * - Four-state reset
     - pass, 41 checks
   * - Floorplan and scan targets
     - pass once the chain trace passed through repair buffers (it had failed on every chain of the routed database)

Diagnosis
---------

The stock tree is worse on the frozen outline than in R3 (0.706 ns against 0.631 ns), and it clocks some SRAM pins late against
the registers that drive them, which is the whole hold miss. The plan's trunk (runs/clock_trunk.rst) answers both and is run R5.
The capacitance misses are long unbuffered nets that the flow estimates at about two thirds of the extracted value, so R5
repairs capacitance to half its limit. The ECO stage (``flow/eco.tcl``) was tried on R4's database: with the final stage's SPEF
it found the hold miss at -0.210 ns and 5 capacitance violations, added 100 hold buffers and 21 buffers, and routed to 0 DRC
markers and 0 antenna violations. Its first two tries failed: extracting in the session dropped the router's patches (456,367
markers), and the router could not read back its own wires to off-grid macro pins and ports (DRT-1010), which are now unrouted
and routed again.
