First signoff reading of the routed design (run R3)
===================================================

``signoff run signoff/oriole_qm.toml --only timing,layout`` was run on R3's ``6_final.odb`` and ``6_final.gds`` (RTL of commit
6f0ed73, flow hooks of commit 560d4c0), with the crossings and inserted scan entries of commit 85f7e22 not yet in the
configuration. It took 13 minutes on 8 cores. The function, logic, decks and project groups were not run, so there is no DRC,
LVS, equivalence, gate-level or crossing result yet. The verdict was SIGNOFF FAIL on slack, electrical, constrained and
exceptions; every miss is in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - placement, antenna, grid, parasitics, corners, routing, macros, clocks, sdc, power, ir
     - pass
   * - slack
     - fail (below)
   * - electrical
     - fail: 11 pins over the slew limit, 27 over 300 fF
   * - constrained
     - fail: scan ports without a port delay in ``func``
   * - exceptions
     - fail: the two ``func`` false paths on the scan ports match no path

The tool's own lines for slack::

   fail setup/func/slow_1p08V_125C: -0.12504 ns (at least 0), cfg_addr[2]$_DFFE_PP_/Q to occ_rdata[11]$_DFF_PN0_/D; 8 of 17397 endpoints miss
   fail hold/func/slow_1p08V_125C: -0.17872 ns (at least 0), g_bank[2].u_bank.write_data_q[13]$_DFF_P_/Q to g_bank[2].u_bank.u_low.u_macro/A_DIN[13]; 25 of 17343 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.098723 ns (at least 0), g_bank[0].u_bank.write_address_q[0]$_DFF_P_/Q to g_bank[0].u_bank.u_high.u_macro/A_ADDR[0]; 56 of 17343 endpoints miss
   fail setup/shift/slow_1p08V_125C: -11.112 ns (at least 0), scan_en to u_egress_fifo.u_core_request_sync.stage1$_DFF_PN0_/SCE; 18 of 26076 endpoints miss
   fail output_setup/shift/slow_1p08V_125C: -3.9562 ns (at least 0), u_line_fifo.entries[1022]$_DFF_P_/Q to scan_out[13]; 3 of 106 endpoints miss

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Value
   * - clock_skew_ns, clock_latency_ns
     - 0.635, 2.063
   * - port_skew_ns
     - 0.338
   * - clock_slew_ps (typical)
     - 70.7
   * - power_mw (clock 20.6, macros 0.8)
     - 42.8
   * - ir_drop_pct
     - 0.10 (fed over the TopMetal1 pins, ideal supplies)
   * - cell_area_um2, core_area_um2
     - 970,170 and 4,012,900

Diagnosis
---------

The hold misses at the slow and typical corners are at SRAM inputs, like those at the fast corner: OpenROAD's own reading in
R3 saw only the fast corner, because the flow repairs hold there. Hold repair must see all three corners, or the macro inputs
must get their delay cells with margin at the slow corner too. The ``func`` setup miss is the APB occupancy read-back
(``cfg_addr`` through the occupancy sum into ``occ_rdata``), an RTL path that placement had at +0.03 ns. In shift mode,
``scan_en`` reaches 18 flops of the egress FIFO's synchronizers 11 ns late; its tree of 1,748 buffers from the resizer needs a
look. The scan ports need a port delay in ``func`` in place of the false paths. The capacitance misses are on the bank
write-data registers driving across the band. The IR drop is only a first reading, because signoff fed the grid over every
pin shape at once.
