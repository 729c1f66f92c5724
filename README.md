# ORIOLE-QM

ORIOLE-QM is the downstream per-flow queue manager of a GPON home-gateway chip. It takes packets from the PON framer as
32-bit words on the recovered line clock, stores them in a 16 KB buffer of 128-byte pages linked per queue, and sends them
to the LAN switch as a 32-bit valid/ready stream when the switch's scheduler requests them. It is built in IHP SG13G2 with a
115 MHz core clock and eight 2-port 512x32 SRAM macros as four 64-bit banks, and is hardened as one flat level, `oriole_qm`.

![oriole_qm routed, release 1.5, run R26](runs/oriole_qm_respin_routed.png)

The picture is the routed and filled design of release 1.5 (run R26): the four banks in two rows of macros, the logic
band between them, and the control logic in the centre. Releases 1.0 to 1.3 were one layout, made for 1.0 (run R9,
`runs/oriole_qm_routed.png`) and changed by ECOs: 1.1 added 747 cells in free sites (`runs/oriole_qm_counters_eco.png`,
run R10), 1.2 resized its clock buffers in place (`runs/oriole_qm_lowpower_routed.png` and the clock network in
`runs/oriole_qm_lowpower_clock_tree.png`, run R12), and 1.3 rewired ten spare cells in metal
(`runs/oriole_qm_metalfix_eco.png` and `runs/oriole_qm_metalfix_eco_zoom.png`, run R15). Releases 1.4 and 1.5 are new
layouts of their own on the same outline, pins and floorplan; 1.4's picture (run R20) is in the tree at commit b350f14.
`runs/oriole_qm_placed.png` shows the placed run R5 of 1.0.

## Release 1.5

Release 1.5 mends one fault of 1.4's RTL, row H5 of the ORIOLE-QM design review. Everything else that software and the
ports see is 1.4's, and ID stays 0x0A510003, so software cannot tell 1.5 from 1.4 or 1.3 by ID.

| Case in 1.4 | 1.5 |
|---|---|
| A request whose length disagrees with the header, for a packet that starts behind a page link, made while a packet of the same queue is rolled back, could free the queue's last page in the cycle in which the mismatch cancels the start, so a later packet could be sent with another packet's words and FREE_PAGES could stay below 128 | in that cycle the start, which stands in the sixth entry of the reader's start log, holds the release of its queue's last page as the first five entries do, and the page stays until the restart has read it |

The RTL and bench changes are `respin/patches/3_rtl_linked_release.patch` and `4_bench_linked_release.patch`, applied
after 1.4's. The RTL patch also corrects the comment above the APB bridge's port registers, and the qualified crossing
of the held APB response now names `u_apb_bridge.response_*`, which covers `response_error` as the crossing
constraints do. The bench's run `request_faults` ends with the case, swept over 50 positions; on 1.4's RTL it fails and
on 1.5's it passes (`runs/respin_R23.rst`).

1.5 is a new layout made by the same make rules as 1.4, from synthesis, so all masks are new. Its ECO stage also
buffers the few nets whose transition exceeds 1.4 ns at the slow corner (`ORIOLE_ECO_MAX_SLEW` in `respin/respin.mk`),
because the first run of 1.5, R22, left a weak gate driving a long wire on its worst setup path and missed setup by
0.069 ns. 1.5 has no spare cells.

1.5's layout puts an antenna diode (`sg13g2_antennanp`) beside each SRAM input and beside each gate that an SRAM output
drives: the hook before global routing places them (`flow/hooks/macro_diodes.tcl`), and the clock stage adds those that
its own cells leave missing (2,015 in R25 and R26). The SRAM's abstract gives OpenROAD's antenna check and signoff's
`antenna` check no metal or gate inside the macro, so a net into an SRAM can break the kit's antenna rule in the GDS
while both pass. A diode beside the pin protects it only where the router joins the two on the pin's own layer, so the
last stage (`flow/antenna_eco.tcl`, flow variant `respin_antenna`) estimates each SRAM input's ratio from the routed
wires as the kit's deck counts it (`flow/hooks/macro_antenna.tcl`), puts a diode under the wire of each input over an
aim of 180 and routes the nets on macro pins again. In R26 it added two diodes; the worst estimate is then 130.0. The
project's strict antenna check (`make antenna-strict`, `scripts/antenna_strict.py`) reads the GDS with the macros' own
layout and counts a driver or diode only from the metal that joins it to the gate; it passes on R26's GDS
(`runs/respin_R26.rst`).

Status: release 1.5 has **SIGNOFF PASS, and the project's strict antenna check passes on its GDS** (run R26). R26, `make
signoff RESPIN_SIGNOFF_FLAGS=--record` at commit 4b366eb in R25's checkout and build folder, ended in SIGNOFF PASS (29
passed; `frozen`, `rebuilt`, `levels`, `faults` and `record` not applicable, `--record` writing R26's rows in
`runs/signoff.csv`) with setup +0.030 ns and hold +0.029 ns, and `make signoff` ended in `signoff: PASS, all 9 steps
passed`, the strict antenna check among them. Its stages up to the clock stage are R25's (`make respin-cts` at 98b0540,
`make respin-flow` at 52723c1, from an empty build folder): 4b366eb changed `respin/respin.mk`, a stamp input of those
stages, only to add the last stage, so their results were marked current by hand and not built again. R26 is not a run
from a fresh clone. Run R27, `signoff run --release` on R26's database, was stopped unfinished after 1 h 52 min with 18
checks passed and none failed, so no release run has ended on R26's database (`runs/respin_R26.rst`).

## Release 1.4

Release 1.4 mends four faults of 1.3's RTL. Everything else that software and the ports see is 1.3's, and ID stays
0x0A510003, so software cannot tell 1.4 from 1.3 by ID.

| Case in 1.3 | 1.4 |
|---|---|
| An APB reset during an access could hand the core another slave's transfer on the bus, so a threshold could change that nobody wrote, a read could end as a write, and a write to CONTROL could take a snapshot | the bridge loads the held access only at the edge that raises its request, so the core carries out only an access made to the block |
| An empty request for a queue whose last packet was being read could keep that packet's last page, so FREE_PAGES stayed below 128 after drain | only a request that will start holds the release of the last page, and FREE_PAGES returns to 128 |
| A request shorter than its header with the same stored word count sent one transfer too many | the two lengths are compared in bytes, and the packet is sent as `1 + ceil(m / 4)` transfers |
| A request of the wrong length changed its queue's occupancy until the correction, so a packet could be admitted over its threshold | a start's words stay in the occupancy until its header has been checked, so no packet is admitted over its threshold; a packet that fits can now be dropped by threshold when its header is looked up up to the seventh `core_clk` edge after a request of its queue is accepted (the 18th or 20th after a request of the wrong length), as the interface description gives |

The RTL and bench changes are patches in `respin/patches/`, applied after 1.1's and 1.3's patches to a copy in
`build/respin/src`, which `respin/design.json` describes. The bench adds two runs, `apb_reset_access` and
`request_faults`, which fail on 1.3's RTL with 30 and 99 errors and pass on 1.4's (the record of run R19).

1.4 is a new layout, made by `respin/respin.mk` from synthesis with 1.0's flow settings, constraints and hooks on the
frozen outline, then 1.0's ECO stage on the routed design and 1.2's clock buffer sizing stage, in which a leaf that
drives clock gates becomes an `sg13g2_buf_8` rather than 1.2's `sg13g2_buf_4`, so all masks are new.
1.1's spare cells were placed by 1.1's ECO script, which 1.4 does not run, so 1.4 has no spare cells.
`signoff/oriole_qm_respin.toml` signs it off with 1.2's limits.

Status: release 1.4 is **signed off**, at commit b350f14 (from a6ce603 on, the same make rules build 1.5). Run R20,
`make signoff RESPIN_SIGNOFF_FLAGS=--record` in a fresh clone of commit de977dd with an empty build folder, built 1.4 to
GDS in 1 h 31 min, ended in SIGNOFF PASS (29 passed; `frozen`, `rebuilt`, `levels`, `faults` and `record` not
applicable, `--record` writing 1.4's rows in `runs/signoff.csv`), passed all of the project's own checks on its database
(utilization 53.30%, `core_clk` skew 0.500 ns at the slow corner, 16 scan chains shifted, 41 reset checks, floorplan and
scan targets), and wrote the views and read them back, 26 of 26 checks passing: `signoff: PASS, all 8 steps passed` in
2 h 52 min (`runs/respin_R20.rst`). Run R21, `signoff run --release` on R20's database at commit f645f1d, which adds
R20's rows, passed too (30 passed, record 23 of 23). Run R19 at commit 46d8f77 had missed the skew limit with 0.615 ns,
with 1.2's `sg13g2_buf_4` on the leaves to clock gates. The commits after de977dd change no input of the build or of
signoff but 1.4's record rows in `runs/signoff.csv`, which R20 wrote: they add the run records, the layout picture and
documents.

## Release 1.3

Release 1.3 changes two things that software sees, in metal and via layers only:

- An APB access, read or write, to THRESHOLD or OCCUPANCY of a queue at or above `NUM_QUEUES` (48, so the addresses
  0x4C0 to 0x5FF and 0x8C0 to 0x9FF) completes with `apb_pslverr` high. It still has no effect, and a read returns 0.
  Software set up for more queues than the block has now sees a bus error instead of losing its thresholds without
  notice. Every other access behaves as in 1.2.
- ID reads 0x0A510003, so that software can tell 1.3 from 1.1 and 1.2 (0x0A510002).

Everything else is 1.2's: function, registers, outline, pins and pin order, every cell and its place, the fill cells and
the clock tree. 1.3 replaces 1.2 at the top without change, and only the masks of Metal1, Via1, Metal2, Via2 and Metal3
are made again.

It is an ECO on 1.2's routed database. The RTL and bench changes are patches in `metalfix/patches/`, applied to a copy
after 1.1's patches and described by `metalfix/design.json`. The bench patch was written from the interface
description before the RTL patch. The changed-cones script finds exactly `apb_pslverr` and `cfg_rdata[0]` changed
between 1.1's and 1.3's synthesized netlists. `metalfix/metalfix.tcl` wires ten of 1.1's spare cells into the error
decode and the OR into `apb_pslverr`'s next state, and reconnects `cfg_rdata[0]` to 1.0's next state, which is still in
the netlist. Only the 25 changed nets are routed, on Metal2 and Metal3, while every other net keeps its wires, and a DEF
comparison with 1.2 shows that no other net, cell or pin changed. The specification (section Release 1.3) describes
the change and the run record "Release 1.3 metal-only ECO, run R15" the run, with pictures of the wired spares and the
new wires (`runs/oriole_qm_metalfix_eco.png`, `runs/oriole_qm_metalfix_eco_zoom.png`).
`signoff/oriole_qm_metalfix.toml` signs it off with 1.2's limits and a `[frozen]` table that keeps the base layers,
clock tree, pins, pin order and outline of 1.2. Its `layers` entry names the layers that must stay unchanged, Via3 to
TopMetal2, so the layers that 1.3 changes are the ones that it leaves out.

| Target (run R15, commit 4b728fb) | Limit | 1.2 (R12, R14) | 1.3 (R15) |
|---|---|---|---|
| ID | changes | 0x0A510002 | 0x0A510003 |
| Bus error on THRESHOLD and OCCUPANCY of absent queues | bench passes | none | register test passes, 3 of 3 planted faults caught |
| Cells added, removed, resized, moved against the start | none in 1.3 | 0, 47, 660, 3 | 0, 0, 0, 0 |
| Nets rerouted | recorded | 910 | 26 |
| Layers changed | the fewest | not recorded | Metal1, Via1, Metal2, Via2, Metal3 |
| Spare cells used and left | recorded | none used | 10 used; 365 logic spares and 75 flip-flops left |
| Power, workload run, typical | at most 34.0 mW | 32.503 mW | 32.504 mW |
| Clock network power | at most 12.0 mW | 10.236 mW | 10.237 mW |
| Workload run length | 149,560 to 149,860 ns | 149,711 ns | 149,711 ns |
| Setup, worst (func, slow) | at least 0 | +0.256 ns | +0.256 ns |
| Hold, worst (func, fast) | at least 0 | +0.053 ns | +0.053 ns |
| Setup at `apb_pslverr` and `cfg_rdata[0]` (func, slow) | at least 0 | +17.070, +0.706 ns | +16.397, +0.693 ns |
| IR drop, worst rail | at most 2% | 0.066% | 0.066% |
| Lines and branches covered, mutants caught | 90%, 90%, 85% | 98.6%, 97.8%, 90% | 98.6%, 97.8%, 90% |

Status: release 1.3 is **not signed off**. The design is signed off only by a `make signoff` from a clean checkout
that ends in SIGNOFF PASS, and the one such run of 1.3, R16, failed signoff's `record` check, because its clone was at
4b728fb, before 1.3's record rows were committed (85e4b37). Its 1.3 sign-off passed every other check (30), the
project's own scripts passed on its database (utilization 53.00%, core_clk skew 0.525 ns and insertion delay at most
2.452 ns at the slow corner, 16 scan chains, 41 reset checks, floorplan and scan targets), and the views were written and
read back, 26 of 26. Run R15, `make metalfix-flow` and then `signoff run -j 9 signoff/oriole_qm_metalfix.toml --record`
on commit 4b728fb, ended in SIGNOFF PASS (31 passed), and run R17, `signoff run --release` at 85e4b37, in SIGNOFF PASS
(32 passed, record 23 of 23, faults 3 of 3), but neither is a run from a clean checkout. Release 1.4 replaces 1.3, and
1.3's clean `make signoff` was not run again. Two sign-offs before R15 failed, one on `frozen`, because `layers` had
named the changed layers, and one on `routing`, on a Metal2 spacing violation that the ECO's router could not see, and
both were fixed (the record of run R15).

### Targets and results of release 1.3

Every figure is release 1.3's from run R15 (`make metalfix-flow`, then `signoff run -j 9
signoff/oriole_qm_metalfix.toml --record` on commit 4b728fb) unless the row says otherwise. Timing is signoff's, with
its extraction at the slow (capacitance x1.12) and fast (x0.88) corners and 5% OCV. The figures of earlier releases
stand in their own sections, 1.2's from R12 and R14 and 1.1's from R10. Rows that read "not run on 1.3" are covered by
the project's own scripts, which R15 did not run.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Setup, every clock, both modes, slow corner | met | +0.256 ns (core_clk, `func`; 1.2: +0.256) | R15 |
| Hold, every clock, both modes, every corner | met | +0.053 ns (core_clk, fast; 1.2: +0.053) | R15 |
| Recovery and removal, every reset endpoint, both modes, slow and fast | met | recovery +3.934 ns, removal +0.303 ns (worst of both modes) | R15 |
| Slew, capacitance, fanout | within limits | no pin over; worst register clock-pin slew 110 ps at the typical corner | R15 |
| Clock skew per domain, every corner and mode, macros included | at most 0.6 ns | not run on 1.3; the clock tree is 1.2's, unchanged (signoff frozen), where core_clk's skew is 0.525 ns at the slow corner | R12, `scripts/clock_tree.sh` |
| Insertion delay per domain | at most 2.7 ns | not run on 1.3; 2.452 ns in 1.2 (core_clk, slow corner), and signoff's mean arrivals in R15 equal 1.2's within 0.2 ps | R12, R15 |
| Utilization of the routed design (cells without fill, plus macros, over the core) | 53% | 53.00%, 48,355 cells of 970,352 um2 (signoff's placement figures, as in 1.2) | R15 |
| Die area (frozen outline) | at most 4,226,000 um2 | 4,225,970 um2, 4,544.64 x 929.88 um die, 4,524.48 x 907.20 um core (4.99:1) | R15, signoff goals |
| 1.2 kept: base layers, clock tree, pins, pin order, outline | no change | no change in any | R15, signoff frozen |
| Layers kept | Via3 to TopMetal2 | no change on any; Metal1, Via1, Metal2, Via2 and Metal3 change | R15, signoff frozen, `scripts/compare_routes.py` |
| Cells added, removed, resized or moved by the ECO | none | 0, 0, 0, 0; ten spare cells rewired | R15, signoff frozen |
| Nets rerouted by the ECO | recorded | 26 (25 changed nets and one removed) | R15, signoff frozen |
| Spare cells left | recorded | 72 inverters, 75 buffers, 72 NAND2, 73 NOR2, 73 muxes, 75 flip-flops | R15, `metalfix/metalfix.tcl` |
| Equivalence with the patched RTL and its synthesis | proved | every register, output and macro input of the routed netlist proved equal to 1.3's synthesized copy; against the RTL, 1 of 27,708 points rests on random runs (`u_dequeue.current_queue[6]`, as in every release) | R15, signoff equiv and rtl |
| Global route overflow, detailed route, DRC, LVS, antenna | none | no overflow and 0 router violations on the changed nets, signoff drc 0, lvs, antenna and routing pass | R15 |
| Scan chains | one domain each, at most 800 flops, shift through every chain | not run on 1.3; the ECO changes no flip-flop and no scan connection | |
| Four-state reset: no control output unknown | pass | not run on 1.3 | |
| Floorplan and scan targets | met | not run on 1.3 | |
| Static IR drop | 2% per rail | 0.066% (0.792 mV) on VSS | R15 |
| Power, workload run, typical | at most 34.0 mW | 32.504 mW (1.2: 32.503 mW), an estimate (typical corner, SRAM model) | R15, signoff goals |
| Clock network power | at most 12.0 mW | 10.237 mW (1.2: 10.236 mW) | R15, signoff goals |
| Workload run length | 149,560 to 149,860 ns | 149,711 ns | R15, signoff goals |
| Enqueue and dequeue words per 1,000 core cycles | at least 990 | 996 and 1,000 | R15 |
| First word in the egress FIFO after a request | at most 7 cycles | 7 | R15 |
| Clock restarts under traffic (line, LAN, core) | at least 20 each | 22, 22, 22 in 17,887 lan_clk cycles (under 50,000) | R15 |
| Bus error on THRESHOLD and OCCUPANCY of absent queues, ID 0x0A510003 | bench passes | the register test passes on the RTL and both netlists, and catches each of three planted faults of the new logic | R15, signoff bench, gatesim and faults |
| Coverage of lines and branches | at least 90% | 98.6%, 97.8% | R15 |
| Mutants caught, over all modules and in control | 85% and 70% | 90% over all modules (27 of 30), 90% in control, the same five survivors as 1.1 and 1.2 | R15 |
| Hand-off views read back | every check | 26 of 26, written from 1.3's database in R16 (commit 4b728fb) | R16, `make views` |
| CI | about 20 minutes | 999 s (16.7 minutes) at commit 091044d in a fresh clone, at low priority beside two sign-offs; 857 s at ab7f16a alone, with 1.1's bench in its slot | `.ci/run` |

Worst slack of each clock in both modes for 1.3, from R15's signoff timing tables (`python3 scripts/slack_table.py
build/signoff/metalfix`, which generates this table; ns):

| Clock | Check | func slow | func fast | shift slow | shift fast |
|---|---|---|---|---|---|
| core_clk | setup | 0.256 | 2.664 | 5.381 | 7.080 |
| core_clk | hold | 0.237 | 0.053 | 0.237 | 0.053 |
| core_clk | recovery | 3.934 | 6.683 | 24.234 | 27.052 |
| core_clk | removal | 0.865 | 0.303 | 2.216 | 2.026 |
| line_clk | setup | 5.144 | 6.065 | 7.065 | 7.639 |
| line_clk | hold | 0.243 | 0.067 | 0.243 | 0.067 |
| line_clk | recovery | 7.294 | 7.727 | 25.066 | 27.360 |
| line_clk | removal | 0.961 | 0.325 | 2.624 | 2.221 |
| lan_clk | setup | 0.603 | 2.787 | 5.590 | 7.120 |
| lan_clk | hold | 0.393 | 0.144 | 0.393 | 0.144 |
| lan_clk | recovery | 4.297 | 6.450 | 25.044 | 27.331 |
| lan_clk | removal | 1.625 | 0.547 | 3.024 | 2.366 |
| apb_clk | setup | 6.606 | 7.476 | 6.606 | 7.476 |
| apb_clk | hold | 0.397 | 0.130 | 0.468 | 0.162 |
| apb_clk | recovery | 7.571 | 7.834 | 27.014 | 28.100 |
| apb_clk | removal | 0.983 | 0.351 | 2.277 | 2.075 |
| max delay (reset inputs) | setup | 6.948 | 7.568 | none | none |

## Release 1.2

Release 1.2 cuts the block's power from 42.1 mW to 32.5 mW on the bench's workload run (typical corner), almost all of
it in the clock network, which falls from 19.7 mW to 10.2 mW. It has 1.1's function, registers, ID (0x0A510002),
outline, pins and pin order, and replaces 1.1 without change at the top. Software cannot tell 1.2 from 1.1 by ID.

It is an ECO on 1.1's routed database, with 1.1's RTL, bench and design description. `lowpower/clock_power.tcl` resizes
the clock buffers that switch in every cycle: the 565 leaves to flip-flops and clock gates go from `sg13g2_buf_16` to
`sg13g2_buf_4`, the 87 buffers that drive leaves and the four macro leaves to `sg13g2_buf_8`, and the last buffer of each
macro delay chain becomes a delay cell, so that the macros keep their lead on the flip-flops. The 47 dummy buffers that
drive nothing are removed. Branches behind clock gates keep their sizes, and no other cell moves
(`runs/power_analysis_1_1.rst` is the analysis and plan, `runs/lowpower_R12.rst` the run record).
`signoff/oriole_qm_lowpower.toml` signs it off with 1.0's limits and the power limits of 1.2.

| Target (run R12, commit 278866c) | Limit | 1.1 (R11) | 1.2 (R12) |
|---|---|---|---|
| Power, workload run, typical | at most 34.0 mW | 42.13 mW | 32.50 mW |
| Clock network power | at most 12.0 mW | 19.75 mW | 10.24 mW |
| Workload run length | 149,560 to 149,860 ns | 149,711 ns | 149,711 ns |
| Setup, worst (func, slow) | at least 0 | +0.278 ns | +0.256 ns |
| Hold, worst (func, fast) | at least 0 | +0.055 ns | +0.053 ns |
| `core_clk` skew, slow (project script) | at most 0.6 ns | 0.466 ns | 0.525 ns |
| Latest clock sink, slow (project script) | at most 2.7 ns | 2.322 ns | 2.452 ns |
| Worst register clock-pin slew, typical | at most 150 ps | 74 ps | 96 ps |
| IR drop, worst rail | at most 2% | 0.082% | 0.066% |
| Utilization of the frozen outline (signoff) | reported | 53.51% | 53.00% |
| Lines and branches covered, mutants caught | 90%, 90%, 85% | 98.6%, 97.8%, 90% | 98.6%, 97.8%, 90% |

Status: release 1.2 is **signed off**. Run R14, `make signoff` from an empty build folder in a fresh clone of commit
7978b6a, rebuilt 1.0, 1.1 and 1.2 to GDS and ended in SIGNOFF PASS for all three configurations
(`signoff/oriole_qm.toml` 30 passed, `signoff/oriole_qm_counters.toml` 31 and `signoff/oriole_qm_lowpower.toml` 31, each
with its record check), with every project script passing on each database and 1.2's hand-off views reading back 26 of
26, in 4 hours 9 minutes (`runs/lowpower_R12.rst`). The figures above are R12's, and R14's equal them, since its
databases are equal byte for byte to R12's. Run R12 (`make lowpower-flow`, then `make signoff-lowpower
LOWPOWER_SIGNOFF_FLAGS=--record` in a fresh clone of commit 278866c on R11's databases of 1.0 and 1.1) wrote the record
in `runs/signoff.csv`, and `signoff run signoff/oriole_qm_lowpower.toml --release` on commit 2b85bf1 ended in SIGNOFF
PASS (31 passed, record 23 of 23). The commits from 7978b6a to 36dccaf change only CI's steps, the new patch check
among them, and the documents, and release 1.3's commits leave the stage inputs of 1.2 as they were. `signoff/pending`
is empty.

Release 1.2 is an ECO on the routed database of 1.1, with 1.1's RTL, bench and design description (`eco/design.json`),
so it has no patch or synthesis step. `make lowpower-flow` copies 1.1's final database into the flow variant
`lowpower`, runs the stage `lowpower/clock_power.tcl` on it, which resizes and removes clock buffers, and writes the
final reports, netlist and GDS there. The stage reruns when the content of `lowpower/clock_power.tcl` or
`lowpower/lowpower.mk` changes. `signoff run signoff/oriole_qm_lowpower.toml` signs 1.2 off, and `make lowpower-design`
checks its lock and design description alone, as CI does. Because 1.2 has no patch step, `make check-patches`
(`scripts/check_patches.sh`, in CI) holds the rule of one: it fails on any patch under `lowpower/` that changes `tb/`,
and on any patch in `eco/patches/` other than 1.1's bench patch that changes `tb/`. `make check-patches-selftest` runs
it on `tests/cases/lowpower_bench_id.patch`, a 1.2 patch to the bench's ID, which must fail.

## Release 1.1

Release 1.1 changes the block's function a little and adds spare cells, as an ECO on the routed database of release 1.0:

- The seven drop and error counters (DROP_MALFORMED, DROP_THRESHOLD, DROP_PAGES, DROP_LINE_FULL, CUT_PACKETS,
  EMPTY_REQUESTS and LENGTH_ERRORS) hold at 0xFFFF instead of wrapping. PACKETS_ENQUEUED, PACKETS_DEQUEUED and the
  three performance counters still wrap. DROP_LINE_FULL holds at 0x8000, the Gray code of 0xFFFF, in the line domain.
- ID reads 0x0A510002 (1.0: 0x0A510001). Bits 15:0 are the revision.
- 75 spare groups (an inverter, a buffer, a NAND2, a NOR2, a mux and a scan flip-flop, with two ties each) stand in
  free sites, so that every logic cell has one within 149.4 um (the specification, Release 1.1).

The frozen RTL, bench and flow scripts of 1.0 are not edited. The RTL and bench changes are patches in `eco/patches/`,
which make applies to a copy in `build/eco/src` described by `eco/design.json`. The copy is synthesized with 1.0's
script, `scripts/changed_cones.sh` lists the 99 registers whose logic changed, and `eco/counters.tcl` adds 147 cells
of changed logic and 600 spare cells to 1.0's final database without moving a 1.0 cell, routes incrementally and fills
(`runs/eco_counters_R10.rst`, with a picture of the added cells). `signoff/oriole_qm_counters.toml` signs it off with
the same limits, a `[frozen]` table that keeps 1.0's pins, pin order, outline, placement and clock tree, and its own
goals.

Status: release 1.1 is **signed off**. Run R10, `make signoff` from a clean checkout of commit 9284883, ended in
SIGNOFF PASS for both `signoff/oriole_qm.toml` and `signoff/oriole_qm_counters.toml` (1.1 with `--record`), and every
project script passed on both databases except the views step of 1.1, which failed on two faults of the views scripts.
Both were fixed (commits fa0d047 and 677d4bf), and the 1.1 views written from a clean checkout of 677d4bf read back with
all 26 checks passing. `signoff run signoff/oriole_qm_counters.toml --release`, a separate run after the record, ended in
SIGNOFF PASS (31 passed) on commit fa0d047. `signoff/pending` is empty. The record is `runs/eco_counters_R10.rst`.
Run R11, `make signoff` again from a clean checkout of commit a4a5047 (after both fixes) on the same build folder, ended
in SIGNOFF PASS for both configurations (1.1: 31 passed, its record check included) with the same figures, and every
project script passed on both databases, the 1.1 views and their readback among them. Run R14 rebuilt 1.1 from an empty build
folder, equal byte for byte to R10's database, and signed it off again (SIGNOFF PASS, 31 passed).

### Targets and results of release 1.1

Every figure is release 1.1's from run R10 (`make signoff` in a fresh clone of commit 9284883; 1.1 signed off with
`--record`) unless the row says otherwise. Timing is signoff's, with its extraction at the slow (capacitance x1.12) and
fast (x0.88) corners and 5% OCV. Release 1.0's figures in R10 equal those of R9 (`runs/signoff_whole_R9.rst`).

| Target | Goal | Measured | Run |
|---|---|---|---|
| Setup, every clock, both modes, slow corner | met | +0.278 ns (core_clk, `func`; 1.0: +0.278) | R10 |
| Hold, every clock, both modes, every corner | met | +0.055 ns (core_clk, fast; 1.0: +0.057) | R10 |
| Recovery and removal, every reset endpoint, both modes, slow and fast | met | recovery +3.918 ns, removal +0.296 ns (worst of both modes) | R10 |
| Slew, capacitance, fanout | within limits | no pin over | R10 |
| Clock skew per domain, every corner and mode, macros included | at most 0.6 ns | core_clk 0.466 ns, line_clk 0.136 ns, lan_clk 0.044 ns, apb_clk 0.020 ns (slow corner, both modes; fast corner 0.231, 0.086, 0.026, 0.015 ns); the 75 spare flops' tied clock pins are passed over | R10, `scripts/clock_tree.sh` |
| Insertion delay per domain | at most 2.7 ns | at most 2.322 ns (core_clk, slow corner) | R10, `scripts/clock_tree.sh` |
| Utilization of the routed design (cells without fill, plus macros, over the core) | 53% | 53.51%, 48,401 cells of 991,357 um2 (signoff's placement figures; 1.0: 53.25%) | R10, `scripts/utilization.sh` |
| Die area (frozen outline) | at most 4,226,000 um2 | 4,225,970 um2, 4,544.64 x 929.88 um die, 4,524.48 x 907.20 um core (4.99:1) | R10, signoff goals |
| 1.0 kept: pins, pin order, outline, placement, clock tree | no change | no change in any; 75 added clock pins, the spare flops', listed under `except` | R10, signoff frozen |
| Cells added by the ECO | at most 752 (plan of 747 and the trial's 5 antenna diodes) | 747: 147 of changed logic, 600 in spare groups; no cell removed, moved or resized | R10, signoff frozen and goals |
| Nets rerouted by the ECO | recorded | 1,626 (signoff's count; the ECO unrouted 1,702) | R10, signoff frozen |
| Spare cells | about 1%, every logic cell within about 150 um of a group | 450 spare cells (0.95%) in 75 groups, every logic cell within 149.4 um | R10, `eco/counters.tcl` |
| Equivalence with the patched RTL and its synthesis | proved | every register, output and macro input of the routed netlist proved equal to the resynthesized patched copy; against the RTL, 1 of 27,708 points rests on random runs (`u_dequeue.current_queue[6]`, as in 1.0) | R10, signoff equiv and rtl |
| Global route overflow, detailed route, DRC, LVS, antenna | none | no overflow, 0 router violations, signoff drc 0, lvs, antenna and routing pass | R10 |
| Scan chains | one domain each, at most 800 flops, shift through every chain | 16 chains, 74 to 602 flops, unchanged by the ECO; the shift simulation passes through all 16 chains | R10, `scripts/scan_shift.py` |
| Four-state reset: no control output unknown | pass | 41 checks pass on the patched RTL | R10, `scripts/reset_xcheck.sh` |
| Floorplan and scan targets | met | all targets met | R10, `scripts/check_floorplan.sh` |
| Static IR drop | 2% per rail | 0.082% (0.979 mV) on VSS | R10 |
| Power, typical | reported | 42.1 mW, 19.7 mW of it in the clock tree (an estimate: typical corner, SRAM model) | R10 |
| Enqueue and dequeue words per 1,000 core cycles | at least 990 | 996 and 1,000 | R10 |
| First word in the egress FIFO after a request | at most 7 cycles | 7 | R10 |
| Clock restarts under traffic (line, LAN, core) | at least 20 each | 22, 22, 22 in 17,887 lan_clk cycles (under 50,000), about half of the stops left high | R10 |
| Counters that hold at 0xFFFF in the saturation run | at least 3 | 4 (DROP_MALFORMED, EMPTY_REQUESTS, DROP_THRESHOLD, DROP_LINE_FULL), while PACKETS_ENQUEUED and PACKETS_DEQUEUED wrap | R10 |
| Bench time on the RTL, ten runs | about 40 s | 32.5 s (the saturation run 13.9 s for 2.17 ms simulated); on the routed netlist 46.8 s from one start, the saturation run 14.5 to 22.6 s | R10 |
| Coverage of lines and branches | at least 90% | 98.6%, 97.8% | R10 |
| Mutants caught, over all modules and in control | 85% and 70% | 90% over all modules (27 of 30), 90% in control; the survivors are explained in `eco/mutants.rst` | R10 |
| Hand-off views read back | every check | 26 of 26 checks pass on 1.1's views, written in a clean checkout of commit 677d4bf after two fixes to the views scripts, and again in R11's `make signoff` (see Release 1.1) | R10, R11, `scripts/views_readback.sh` |
| CI | about 20 minutes | 14.3 minutes (857 s) in a fresh clone with an empty HOME (commit ab7f16a), alone on the same machine; 925 s at commit aef2b70 beside a 5-thread sign-off | `.ci/run` |

Worst slack of each clock in both modes for 1.1, from R10's signoff timing tables (`python3 scripts/slack_table.py
build/signoff/counters`, which generates this table; ns):

| Clock | Check | func slow | func fast | shift slow | shift fast |
|---|---|---|---|---|---|
| core_clk | setup | 0.278 | 2.674 | 5.373 | 7.078 |
| core_clk | hold | 0.252 | 0.055 | 0.252 | 0.055 |
| core_clk | recovery | 3.918 | 6.676 | 24.256 | 27.063 |
| core_clk | removal | 0.851 | 0.296 | 2.167 | 2.008 |
| line_clk | setup | 5.255 | 6.105 | 7.085 | 7.647 |
| line_clk | hold | 0.332 | 0.098 | 0.332 | 0.098 |
| line_clk | recovery | 7.288 | 7.726 | 25.232 | 27.414 |
| line_clk | removal | 0.935 | 0.314 | 2.539 | 2.189 |
| lan_clk | setup | 0.589 | 2.786 | 5.594 | 7.122 |
| lan_clk | hold | 0.466 | 0.154 | 0.466 | 0.154 |
| lan_clk | recovery | 4.432 | 6.484 | 25.038 | 27.322 |
| lan_clk | removal | 1.574 | 0.518 | 3.128 | 2.395 |
| apb_clk | setup | 6.622 | 7.481 | 6.622 | 7.481 |
| apb_clk | hold | 0.403 | 0.129 | 0.453 | 0.152 |
| apb_clk | recovery | 7.566 | 7.832 | 27.006 | 28.095 |
| apb_clk | removal | 0.979 | 0.349 | 2.291 | 2.080 |
| max delay (reset inputs) | setup | 6.945 | 7.566 | none | none |

## Release 1.0

Release 1.0 is the design of commit 0f42359 (run R9) and stays **signed off**: run R14, `make signoff` from an empty
build folder in a fresh clone of commit 7978b6a, rebuilt it equal byte for byte to R9's database and signed it off again
(SIGNOFF PASS, 30 passed), with every project script passing (`runs/signoff_whole_R9.rst` describes R9). Its RTL in
`rtl/` and its bench in `tb/` are frozen, and 1.1 to 1.5 are built from copies with patches. `make signoff-base` still
builds and signs it off alone. The outline is 4,524.48 x 907.20 um of core inside a 4,544.64 x 929.88 um die. 1.0's
bench stops clocks low only; the random-level stops are in 1.1's bench.

## Hand-off to chip integration

- `make views` (and `make signoff`) writes GDS, LEF, the routed netlist, Liberty and SPEF at the slow, typical and fast
  corners, the pin order and standalone `func` and `shift` constraints of release 1.5, and reads every view back
  (`scripts/views_README.md` describes them).
- The pin order is `flow/oriole_qm.pins`, generated from the top module by `flow/make_pin_order.tcl`, and is the same
  in every release.
- The ORIOLE-QM integration notes are the integrator's guide: outline, pins, supplies and IR share, clocks, resets,
  port budgets, scan chains and the limits of the timing models, and what changes for the integrator from 1.3 to 1.4
  and from 1.4 to 1.5.
- `runs/stop_restart.rst` is the clock stop and restart result of 1.0's bench on the RTL and on the routed netlist.

## Targets and results

Every figure is release 1.5's from run R26 (`make signoff RESPIN_SIGNOFF_FLAGS=--record` at commit 4b366eb, on R25's
build folder with the antenna stage added; see Release 1.5) unless the row says otherwise; R25's figures, before the
antenna stage, and R23's, of 1.5's layout without diodes at the SRAM pins, are given in brackets. Timing is signoff's,
with its extraction at the slow (capacitance x1.12) and fast (x0.88) corners and 5% OCV. The figures of earlier releases
stand in their own sections or runs: R25's in `runs/respin_R25.rst`, R23's in `runs/respin_R23.rst`, 1.4's from R20
(`runs/respin_R20.rst`), 1.3's from R15, 1.2's from R12 and R14 and 1.1's from R10.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Setup, every clock, both modes, slow corner | met | +0.030 ns (core_clk, `func`; R25: +0.030, R23: +0.290) | R26 |
| Hold, every clock, both modes, every corner | met | +0.029 ns (core_clk, fast; R25: +0.034, R23: +0.038) | R26 |
| Recovery and removal, every reset endpoint, both modes, slow and fast | met | recovery +4.047 ns, removal +0.253 ns (worst of both modes) | R26 |
| Slew, capacitance, fanout | within limits | no pin over (signoff `electrical`) | R26 |
| Clock skew per domain, every corner and mode, macros included | at most 0.6 ns | core_clk 0.443 ns at the slow corner (typical 0.305, fast 0.202; R25: 0.442, R23: 0.493 slow); line_clk 0.207, lan_clk 0.167, apb_clk 0.013 ns at the slow corner | R26, `scripts/clock_tree.sh` |
| Insertion delay per domain | at most 2.7 ns | at most 2.376 ns (core_clk, slow corner; R25: 2.376, R23: 2.384) | R26, `scripts/clock_tree.sh` |
| Utilization of the routed design (cells without fill, plus macros, over the core) | 53% | 53.75%, 52,097 cells of 1,001,017 um2 (R25: 53.75%, 52,095 cells; R23: 53.46%) | R26, `scripts/utilization.sh` |
| Die area (frozen outline) | at most 4,226,000 um2 | 4,225,970 um2, 4,544.64 x 929.88 um die, 4,524.48 x 907.20 um core (4.99:1) | R26, signoff goals |
| Global route overflow, detailed route, DRC, LVS, antenna | none | no overflow, 0 router violations, signoff drc 0, lvs, antenna and routing pass | R26 |
| Antenna ratio in the GDS with the metal and gates inside the SRAMs (strict antenna check) | at most 200 on every gate | met: no gate over the deck's limits (R25: 222.2 on Metal2 at both gates of `B_ADDR[5]` of bank 3's `u_high` macro) | R26, `make antenna-strict` |
| Equivalence with the patched RTL and its synthesis | proved | every register, output and macro input of the routed netlist proved equal to 1.5's synthesized copy; against the RTL, 1 of 27,780 points rests on random runs (`u_dequeue.current_queue[6]`, as in every release) | R26, signoff equiv and rtl |
| Scan chains | one domain each, at most 800 flops, shift through every chain | 16 chains; the shift simulation passes through all 16 | R26, `scripts/scan_shift.py` |
| Four-state reset: no control output unknown | pass | 41 checks pass on 1.5's RTL | R26, `scripts/reset_xcheck.sh` |
| Floorplan and scan targets | met | all targets met | R26, `scripts/check_floorplan.sh` |
| Static IR drop | 2% per rail | 0.062% (0.743 mV) | R26 |
| Power, workload run, typical | at most 34.0 mW | 33.438 mW (R25: 33.436 mW, R23: 33.371 mW), an estimate (typical corner, SRAM model) | R26, signoff goals |
| Clock network power | at most 12.0 mW | 10.974 mW (R25: 10.973 mW, R23: 10.929 mW) | R26, signoff goals |
| Workload run length | 149,560 to 149,860 ns | 149,711 ns | R26, signoff goals |
| Enqueue and dequeue words per 1,000 core cycles | at least 990 | 996 and 1,000 | R26 |
| First word in the egress FIFO after a request | at most 7 cycles | 7 | R26 |
| Clock restarts under traffic (line, LAN, core) | at least 20 each | 22, 22, 22 in 17,887 lan_clk cycles (under 50,000) | R26 |
| The four mends of 1.4 and the mend of 1.5 | bench passes | `apb_reset_access` and `request_faults` pass on the RTL and both netlists; on 1.3's RTL they fail with 30 and 99 errors (R19's record), and `request_faults` fails on 1.4's RTL at its new case | R26, signoff bench and gatesim; `runs/respin_R23.rst` |
| Coverage of lines and branches | at least 90% | 99.6%, 98.8% | R26 |
| Mutants caught, over all modules and in control | 85% and 70% | 90% over all modules, 90% in control | R26 |
| Hand-off views read back | every check | 26 of 26, written from R26's database | R26, `make signoff` (views step) |
| CI | about 20 minutes | **missed**: 9 of 9 steps pass, in 2,255 s (37.6 minutes) at commit 33182ba in a fresh clone with an empty HOME and an empty build folder, with no other run on the machine (1.4: 1,519 s at de977dd, 2,254 s at acc49b7); the bench, coverage and mutants steps each spend about 20 to 30 minutes building the bench. With its tenth step, the strict antenna check's self-test (about 10 s alone), the project's CI passed at commit b3db3e5 in 3,124 s (52 minutes); `.ci/run` was not run here on the commits of R25 and R26 | `.ci/run` at 33182ba, CI at b3db3e5 |

Worst slack of each clock in both modes for 1.5, from R26's signoff timing tables (`python3 scripts/slack_table.py
build/signoff/respin`, which generates this table; ns):

| Clock | Check | func slow | func fast | shift slow | shift fast |
|---|---|---|---|---|---|
| core_clk | setup | 0.030 | 2.727 | 4.988 | 6.917 |
| core_clk | hold | 0.131 | 0.029 | 0.131 | 0.029 |
| core_clk | recovery | 4.047 | 6.773 | 24.394 | 27.102 |
| core_clk | removal | 1.166 | 0.384 | 2.567 | 2.177 |
| line_clk | setup | 5.392 | 6.159 | 7.002 | 7.615 |
| line_clk | hold | 0.320 | 0.098 | 0.320 | 0.098 |
| line_clk | recovery | 6.988 | 7.629 | 25.886 | 27.693 |
| line_clk | removal | 0.724 | 0.253 | 2.660 | 2.201 |
| lan_clk | setup | 0.651 | 2.802 | 5.400 | 7.046 |
| lan_clk | hold | 0.335 | 0.123 | 0.335 | 0.123 |
| lan_clk | recovery | 4.631 | 6.531 | 25.214 | 27.392 |
| lan_clk | removal | 1.109 | 0.410 | 2.933 | 2.315 |
| apb_clk | setup | 6.804 | 7.539 | 6.804 | 7.539 |
| apb_clk | hold | 0.387 | 0.127 | 0.454 | 0.156 |
| apb_clk | recovery | 7.546 | 7.826 | 27.069 | 28.126 |
| apb_clk | removal | 0.775 | 0.274 | 2.296 | 2.080 |
| max delay (reset inputs) | setup | 7.025 | 7.615 | none | none |

`runs/signoff.csv` holds the figures that `signoff run --record` wrote for each configuration: R9's for 1.0, R10's for
1.1, R12's for 1.2, R15's for 1.3 and R26's for the new layout (1.5; R25's rows of 1.5 before the antenna stage are at
commit b3db3e5, R23's of 1.5 without diodes at 98b0540, R20's of 1.4 at b350f14).

The block is hardened as one flat level, so flat timing across a hierarchy does not apply: there is no partition, timing
view or abstract inside it, and signoff's `levels` check is not applicable.

## Open items and known weaknesses

- signoff's `antenna` check, like OpenROAD's `check_antennas`, reads the SRAM as its abstract, with no metal or gate
  inside it, so it passes nets that break the kit's antenna rule in the GDS. The project's strict antenna check stands
  in, outside signoff. `signoff/pending` has no row for it, because the check passes: a trial run with a `tool:` row on
  `antenna` passed the check and noted that a row under which nothing fails must be removed.
- The strict antenna check was run on 1.5's GDS only (R25, T13 and R26); the layouts of 1.0 to 1.4 were not checked
  with it.
- The antenna stage's estimate leaves out vias and standard-cell gates, and was compared with the deck on two databases
  only (R25's clock stage and T13): it came within 0.6 of the deck's 222.2 and flagged one net, at 181.8, that the deck
  passes. The stage leaves an input over its aim of 180 where it finds no free site near the wire, and says so in its
  log; in R26 none was left.
- R26 is not a run from a fresh clone or an empty build folder: its stages up to the clock stage are R25's, marked
  current by hand (`touch`) after 4b366eb changed `respin/respin.mk`, one of their stamp inputs, only to add the last
  stage.
- 22 of the 2,752 SRAM pins and gates that need a diode have none within 30 um of its place (the farthest 48.1 um), all
  at the east end of bank 1's `u_high` macro, where the rows outside the halo are full; the strict check passes them.
- 1.5's setup slack is +0.030 ns at the slow corner in R25 and R26, against +0.290 ns in R23: the ECO stage left
  -0.141 ns by its estimate, against +0.057 ns in R23, on the same release path of the last page. Why it repaired less
  was not traced. No `signoff run --release` has ended on R26's database: R27 was stopped unfinished, with 18 checks
  passed and none failed.
- 1.5, like 1.4, has no spare cells, so a later change in metal alone needs spare cells placed first.
- 1.5's timing models were not compared with 1.4's line by line.
- 1.5's ECO stage buffers nets over 1.4 ns of transition because R22's placement left a weak gate on the release path of
  the last page; why 1.5's placement did so where 1.4's did not was not traced.
- The admission window of 1.4 and 1.5 is longer than 1.3's in normal traffic: a packet that fits can be dropped by
  threshold when its header is looked up up to the seventh `core_clk` edge after a request of its queue is accepted,
  where 1.3 allowed one cycle (the interface description, Collisions). The bench's workload, throughput and stop and
  restart runs give the same figures as on 1.3.
- ID is 1.3's (0x0A510003), so software cannot tell 1.5 or 1.4 from 1.3 by ID.
- The bench patches of 1.4 and 1.5 are not in the lock.
- The new runs check the window of admission only as a bound at the ports, and the case of a packet that starts behind a
  page link is read from the RTL and a directed simulation, not from the bench.
- The held-access load enable of the APB bridge is logic on flip-flops that the APB reset clears, so an assertion of
  `apb_rst_n` within a gate delay of an `apb_clk` edge could glitch it. Such an assertion is not timed anywhere.
- The shared crossing entries (`signoff/oriole_qm_design.toml`) and the crossing constraints now describe the
  held-access load of 1.4 and 1.5, although the configurations of 1.0 to 1.3 include them as well. Run those releases at
  commit a446238.
- The bench's case for the mend of 1.5 puts a rollback notice in the squash cycle of a mismatch behind a page link. A
  reader's drain notice of the same queue in that cycle meets the same hold, but no bench case was seen to put one
  there: a directed simulation with the notice of the packet before the mismatched one, at 25 request delays, passed on
  1.4's RTL as on 1.5's, and it is not in the bench.
- Five mutants survive the bench in 1.0 to 1.3 (90% caught over all modules and in control), the same five in each. Four
  are equivalent at the ports and the fifth only moves the cycle of a reader step that reads nothing, which the
  specification leaves free; the reading of each is in `tb/mutants.rst` (1.0) and `eco/mutants.rst` (1.1). 1.4 keeps the
  same five (R19, R20), and so does 1.5 (R23, R25, R26). No test kills them, and the design is not changed for them.
- The saturation run drives DROP_MALFORMED, EMPTY_REQUESTS, DROP_THRESHOLD and DROP_LINE_FULL to 0xFFFF. DROP_PAGES,
  CUT_PACKETS and LENGTH_ERRORS are not driven there, because each would need at least 65,536 more core cycles in a
  bench that must stay near 40 seconds. The six core counts use one expression in the RTL, which was read for these
  three but not simulated to 0xFFFF, and `equiv` proves the netlist equal to that RTL. It does not prove that the RTL
  holds at 0xFFFF.
- The bench's twelve runs take close to the 40 s that signoff asks for (58.1 s in R26 and 53.3 s in R25, with the
  machine loaded by other checks): 37.3 s together on the RTL in R23 (1.5, whose new case adds about 1 s to
  `request_faults`), 37.1 s in R20 and 39.4 s in R19, while an earlier `make respin-bench` read 42 s and signoff noted
  that over 40 s makes gate simulation and mutants slower.
- Requests accepted within five cycles behind a request whose length disagrees with the stored header lose the 7-cycle
  latency bound, because they are cancelled and replayed (the specification, Read path).
- The scheduler is not told of a core reset by any port, so it must be reset with the core (the interface description,
  Resets; the integration notes).
- The ECO stage of the flow times the flow's extraction scaled per corner, not signoff's own SPEF.
- 1.0's stop and restart run stops clocks low only (`runs/stop_restart.rst`); 1.1's, which the bench of 1.4 and 1.5
  keeps, leaves about half of its stops high. Neither stops apb_clk or applies a reset during the run.
- The timing models of the hand-off are read with ideal clocks, so their input slack reads better than flat timing
  against the mean clock arrival; the fast SRAM view is the kit's -55 C one against -40 C cells. Typical power and the
  SRAM figures are estimates.
- The scan port budgets (2 to 10 ns in and 10 ns out on the 40 ns shift clock, 1 ns in `func`) are the project's own;
  the specification gives none.
- `qm_read_mux` has a header error flag (`error_pending`) that changes no port, as the reading of mutant 15 shows. It
  stays in every release, since 1.4 and 1.5 mend only their own faults (the specification, Header check).
- CI takes 25 to 38 minutes with the bench of 1.4 or 1.5 (1.5: 2,255 s at 33182ba; 1.4: 1,519 s at de977dd, 2,254 s at
  acc49b7; none beside another build), against an aim of about 20, because each of its three bench builds takes 20 to 30
  minutes on one core. CI's times were measured on this machine, not on the CI machine.
- 1.4 and 1.5 size only the clock buffers, as 1.2 does, with their leaves to clock gates one size larger
  (`sg13g2_buf_8`), which cost 0.38 mW of clock power in 1.4 (R19 against R20) and leave `core_clk`'s skew about 0.1 ns
  under its limit (0.493 ns in R23, 0.443 ns in R26). Gating the clocks of the registers that load under an enable
  (about 4.8 mW, estimated in `runs/power_analysis_1_1.rst`) was not made, and logic on paths with slack was not
  downsized.
- `make model` needs rumur and runs outside CI. The Murphi models issue requests only for queues that hold a packet and
  leave out length mismatches, so they cover none of the mends of 1.4 and 1.5.

### RTL freeze

The RTL is frozen at commit 08d4f04. After freeze an RTL change needs a reason from a report, a review or a failing test.
The frozen outline comes from run R3, the first run that took the whole flow: its routed standard cells without fill and
decap were 47,117 cells of 970,165 um2, and its macros 1,205,201 um2. At 53% utilization they need 4,104,465 um2 of core,
which at about 5:1 is 240 rows, 4,524.48 x 907.20 um (the specification, Floorplan). The measured size by unit is in the
specification, Size.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | release 1.0's SystemVerilog, one module per file; top `oriole_qm` |
| `tb/` | release 1.0's self-checking testbench `oriole_qm_tb`, its reference model, the four-state reset check and the notes on surviving mutants |
| `model/` | Murphi models of page ownership, run by `make model` |
| `doc/` | specification, interface description, integration notes and review table (reStructuredText) |
| `flow/` | constraints for the modes `func` and `shift`, OpenROAD-flow-scripts settings, Yosys script, hooks and pin order |
| `eco/` | release 1.1: the RTL and bench patches, the copy's design description, the ECO stage and its make rules, and the notes on its surviving mutants |
| `lowpower/` | release 1.2: the clock power ECO stage, which the flow of 1.4 and 1.5 runs as well, and its make rules |
| `metalfix/` | release 1.3: the RTL and bench patches, the copy's design description, the metal-only ECO stage with its routing scripts, and its make rules |
| `respin/` | releases 1.4 and 1.5: the RTL and bench patches of each, the copy's design description and the make rules of the layout, which build 1.5 (1.4 at commit b350f14) |
| `signoff/` | sign-off configurations of 1.0 to 1.3 and of the new layout (1.5), the entries that they share, the specification's limits of 1.0 and 1.2, and the checksums of the sign-off inputs of 1.0 to 1.2 (generated); `signoff/pending` lists every open item with its figure |
| `scripts/` | the project's own checks, the hand-off views and their readback, and the layout picture |
| `runs/` | table of runs, a record of each run that decided something, the layout pictures, the clock network picture of 1.2 and the pictures of 1.3's wired spares |
| `tests/cases/` | bad inputs that the project's checks must reject (and the generator of the strict antenna check's two layouts), the planted faults of 1.3's new logic that the bench must catch, and a bench patch for 1.4's copy with the runs `rv_linked` (the fault of row H5 of the design review, mended in 1.5) and `rv_flush` (row H6) |

## Tools

You need the machine's `signoff` command, which is the project's sign-off: only its SIGNOFF PASS signs the design off.
The flow uses OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with its built-in `read_slang`, Verilator,
KLayout's Python module (`$PYTHON_EXE`) and the IHP SG13G2 kit in `$PDK_ROOT`. The strict antenna check runs the
`klayout` command on the kit's antenna deck. `make model` needs rumur (Debian package `rumur`).

Make `build/` a link to a folder outside the checkout if you want results to survive a fresh checkout; otherwise it is created.

## Building and signing off

`make signoff` is the run from a clean checkout. It builds release 1.5 to GDS (`make respin-flow`: synthesis, floorplan,
placement, clock trees, routing, the ECO stage, the clock buffer stage and the antenna stage, about three hours on 8
threads), signs it off with `signoff run` whole on 12 threads, runs the project's own checks on its database
(utilization, clock tree, scan shift, the four-state reset check and the floorplan and scan targets), writes the
hand-off views and reads them back, and runs the strict antenna check on its GDS. It ends with a table of these steps
and fails if the sign-off did not end in SIGNOFF PASS or any step failed. Every step runs even when an earlier one
fails, unless it needs that one's result. You pass flags to the sign-off in `RESPIN_SIGNOFF_FLAGS`, for example `make
signoff RESPIN_SIGNOFF_FLAGS=--record`, and `make signoff-respin` signs off 1.5 alone, building it first if needed. A
stage reruns when the content of one of its inputs changes, not its date. Note that `make -n signoff` runs the flow for
real, because each level clears MAKEFLAGS.

Releases 1.0 to 1.3 are built on one another: 1.1 on 1.0's final database, 1.2 on 1.1's and 1.3 on 1.2's. Their stages,
patches and configurations stay in the tree, outside `make signoff` and CI, and their last `make signoff` runs were at
commit a446238 (1.0 to 1.3, run R16) and 7978b6a (1.0 to 1.2, run R14). To build one of them and sign it off alone,
use its targets from this table. Release 1.4 is built and signed off by the same targets as 1.5 at commit b350f14
(its `make signoff` run R20 was at de977dd); from a6ce603 on they build 1.5.

| Release | Configuration | Build to GDS | Build and sign off | Steps and logs |
|---|---|---|---|---|
| 1.0 | `signoff/oriole_qm.toml` | `make flow-eco` | `make signoff-base` | `build/signoff/steps` |
| 1.1 | `signoff/oriole_qm_counters.toml` | `make eco-flow` | `make signoff-counters` | `build/signoff/counters_steps` |
| 1.2 | `signoff/oriole_qm_lowpower.toml` | `make lowpower-flow` | `make signoff-lowpower` | `build/signoff/lowpower_steps` |
| 1.3 | `signoff/oriole_qm_metalfix.toml` | `make metalfix-flow` | `make signoff-metalfix` | `build/signoff/metalfix_steps` |
| 1.5 (1.4 at b350f14) | `signoff/oriole_qm_respin.toml` | `make respin-flow` | `make signoff-respin` | `build/signoff/respin_steps` |

The `signoff-*` targets of 1.0 to 1.3 run `signoff run` with `SIGNOFF_THREADS` (5) threads and then the project's own
checks; you pass flags in `SIGNOFF_FLAGS`, `COUNTERS_SIGNOFF_FLAGS`, `LOWPOWER_SIGNOFF_FLAGS` or `METALFIX_SIGNOFF_FLAGS`.

### Checksum rule of releases 1.0 to 1.2

Up to commit a446238, `make signoff` built 1.0 to 1.3 and signed off 1.0, 1.1 and 1.2 again only where their sign-off
inputs differed from their last SIGNOFF PASS. `signoff/release_checksums.txt` holds the SHA-256 checksums of the sign-off inputs of 1.0, 1.1 and 1.2 at their last
SIGNOFF PASS, run R14. It is generated by `scripts/release_checksums.py` from the configurations and R14's build folder
(`make release-checksums CHECKSUMS_RUN=R14 CHECKSUMS_BUILD=...`), and its header gives the command. The inputs of a
configuration are these:

- the configuration and every file that it includes, directly or through another included file (the locked limits
  and the shared design entries among them)
- its design description, and the RTL, bench and reference model that the description names
- the constraints of its modes
- its synthesized netlist, its final database and, for an ECO, the database that `[frozen]` starts from

The GDS is left out because it holds the date on which it was written, so it differs on every rebuild. It is written
from the final database, which is compared. A release is equal only when its list of inputs and every checksum match.
A changed, new, dropped or missing file counts as a difference, and so does a comparison that cannot run, for example
without the list or with a configuration that cannot be read. `make checksums-selftest` is the comparison's self-test,
in which a copy of 1.0's configuration with one byte changed and a build folder without 1.0's database must both count
as differences (`CHECKSUMS_BUILD` must hold 1.0's database).

After a run in which each of 1.0, 1.1 and 1.2 was either equal or signed off again with SIGNOFF PASS, regenerate the
list from that run's build folder with `make release-checksums CHECKSUMS_RUN=<run>` and commit it with the run's record.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants of 1.5 through signoff, 1.5's flow through placement, then the floorplan and scan check and `signoff run --early` on the placed database, and the four-state reset check on 1.5's RTL with its self-test; at most five steps run at once, and each step's log is in `build/ci` |
| `make signoff` | release 1.5 to GDS from a clean checkout, `signoff run` whole on it, the project's own checks on its database, and its views written and read back |
| `make respin-src`, `respin-synth`, `respin-floorplan`, `respin-place`, `respin-cts`, `respin-route`, `respin-eco`, `respin-clock`, `respin-flow` | 1.5: the patched copy, then one flow stage each up to the ECO stage, the clock buffer stage and the antenna stage, each of the last three with its final reports and GDS |
| `make respin-bench`, `respin-coverage`, `respin-mutants`, `respin-design` | 1.5's twelve bench runs, coverage, mutants, and lock and design description, through signoff |
| `make respin-check`, `respin-early` | the floorplan and scan check and `signoff run --early` on 1.5's placed database |
| `make signoff-respin` | 1.5 built if needed and signed off with its own checks and views |
| `make respin-picture` | the layout picture of 1.5's routed design in `runs/` |
| `make antenna-strict` | the strict antenna check of 1.5's GDS (`scripts/antenna_strict.py`): the kit's antenna deck, copied at run time so that a driver or diode protects a gate only from the metal that joins it, on the GDS with the metal and gates inside the SRAMs; about half an hour or more on 4 threads |
| `make antenna-strict-selftest` | the strict antenna check on two generated layouts (`tests/cases/antenna_case.py`): an inverter with a 300 um Metal1 wire on its input must fail, and the same with a diode on the wire must pass |
| `make lint` | Verilator lint of 1.0's RTL |
| `make bench` | 1.0's nine bench runs on its RTL through signoff |
| `make mutants` | bench, coverage and mutants of 1.0 through signoff |
| `make coverage`, `make mutants-alone` | coverage alone and mutants alone of 1.0 through signoff |
| `make model` | the two Murphi models (outside CI, about four minutes) |
| `make flow-synth`, `flow-floorplan`, `flow-place` | one flow stage each of 1.0; a stage reruns when its inputs change |
| `make flow-check` | `scripts/check_floorplan.sh` on the placed database |
| `make flow-early` | `signoff run --early` on the placed database |
| `make flow-picture` | the layout picture in `runs/` from the placed database |
| `make flow-cts`, `flow-route`, `flow-final` | scan stitching and clock trees, routing and fill, final reports and GDS |
| `make flow-eco` | the ECO stage on the routed design (setup, hold, slew and capacitance), its final reports and GDS |
| `make flow-picture-routed` | the layout picture of the routed design in `runs/` |
| `make signoff-base`, `signoff-counters`, `signoff-lowpower`, `signoff-metalfix` | one release built if needed and signed off with its own checks (1.3 also with its views) |
| `make release-checksums` | `signoff/release_checksums.txt` from the build folder of a run (`CHECKSUMS_RUN`, `CHECKSUMS_BUILD`) |
| `make checksums-selftest` | the checksum comparison on a changed byte and on a missing database, both of which must differ |
| `make signoff-scripts` | the project's own checks on the last routed run: utilization, clock tree, scan shift, four-state reset, floorplan and scan targets |
| `make signoff-selftest` | the utilization and clock tree scripts on bad inputs that must fail, and the clock tree script on a tied spare flop that it must pass over |
| `make views` | the hand-off views of 1.5 (GDS, LEF, netlist, Liberty and SPEF per corner, standalone SDC per mode, pin order) in `build/views`, read back by `scripts/views_readback.sh` |
| `make eco-src`, `eco-synth`, `eco-cones`, `eco-flow` | 1.1: the patched copy, its synthesis, the list of changed cones, and the ECO on 1.0's final database with its reports and GDS |
| `make eco-design` | lock and design description of 1.1 through signoff |
| `make eco-bench`, `eco-mutants` | 1.1's ten bench runs, and bench, coverage and mutants, on the patched RTL through signoff |
| `make eco-picture` | the picture of the ECO's added cells in `runs/` |
| `make lowpower-flow` | 1.2: the clock power stage on 1.1's final database, its final reports and GDS |
| `make lowpower-design` | lock and design description of 1.2 through signoff |
| `make lowpower-picture` | the layout and clock network pictures of 1.2 in `runs/` |
| `make metalfix-src`, `metalfix-synth`, `metalfix-cones`, `metalfix-flow` | 1.3: the patched copy, its synthesis, the list of changed cones, and the ECO on 1.2's final database with its reports and GDS |
| `make metalfix-design`, `metalfix-bench`, `metalfix-mutants` | lock and design description, the bench, and bench, coverage and mutants of 1.3 through signoff |
| `make metalfix-plan-selftest`, `metalfix-routes-selftest` | the ECO's plan check on a cones report that names a third register, and the route comparison with a changed net left off its list, both of which must fail |
| `make metalfix-picture` | the pictures of the spares that 1.3 wires and of its new wires in `runs/`, on the whole die and in a zoom |
| `make eco-cones-selftest`, `eco-plan-selftest` | the changed-cones script on a netlist that lacks a register, and the ECO's plan check on a report that names a wrapping counter, both of which must fail |
| `make views-readback`, `make views-selftest` | the readback of the last views alone, and on a copy with a stale pin in its constraints that must fail |
| `python3 scripts/slack_table.py build/signoff/full` | worst setup, hold, recovery and removal slack of each clock, by mode and corner, from a signoff run's timing tables |
| `python3 scripts/power_breakdown.py OUT --before OUT --labels A B` | power of a signoff run by domain, class and clock net, or of two runs side by side |
| `ORIOLE_ODB=DB openroad -exit scripts/unit_area.tcl` | standard cells, flip-flops and area by unit of a database |
| `make check-patches` | no patch of 1.2 changes the bench, 1.1's bench comes from its one bench patch, and 1.3's bench patch changes only the ID constant, the register test and new tasks and functions; `make check-patches-selftest` runs it on a 1.2 patch to the bench and a 1.3 bench patch that changes the workload run, both of which must fail |
| `make reset-xcheck` | the four-state reset check in Icarus; `make reset-xcheck-selftest` runs it on a bad input that must fail |
| `python3 scripts/scan_shift.py NETLIST CHAINS --work DIR` | the scan shift simulation through every chain of a netlist |

CI (`.ci/run`) installs any missing packages and runs `make ci`. It runs at most five steps at once: 1.5's flow through
placement with its 8 threads, the mutants with 4, and the bench and coverage with 1 each, so that together they book the
15 cores. Once the flow is placed, the floorplan and scan check and `signoff run --early` run in its place. The bench,
coverage and mutants are three signoff runs side by side, each of which builds the bench by compiling one large file on
one core. CI checks 1.5 only; the checks of 1.0 to 1.3 ran in CI up to commit a446238, and those of 1.4 up to b350f14.

CI has ten steps since commit 510ff96, which adds the strict antenna check's self-test; `.ci/run` was not run here on
that or a later commit. CI passed all 9 steps of that time in 2,255 s (37.6 minutes) at commit 33182ba in a fresh clone
with an empty HOME and an empty build folder, with no other run on the machine: the mutants step took 2,255 s, coverage
2,044 s, the bench 1,957 s and the flow through placement 617 s. With 1.4's bench it took 1,519 s at commit de977dd,
with only the layout picture's short run beside it (mutants 1,519 s, coverage 1,327 s, bench 1,292 s, placement 412 s),
2,254 s at acc49b7 alone (mutants 2,254 s, coverage 1,967 s, bench 1,934 s, placement 530 s), and 2,190 s at 46d8f77
beside R19's build. It misses the aim of about 20 minutes, because each of the three bench builds compiles one large
file on one core for 20 to 30 minutes, against about 16 minutes for 1.3's; the same steps of 1.4 took a third less time
at de977dd than at acc49b7, a spread that was not traced.