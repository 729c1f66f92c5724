# ORIOLE-QM

ORIOLE-QM is the downstream per-flow queue manager of a GPON home-gateway chip. It takes packets from the PON framer as
32-bit words on the recovered line clock, stores them in a 16 KB buffer of 128-byte pages linked per queue, and sends them
to the LAN switch as a 32-bit valid/ready stream when the switch's scheduler requests them. It is built in IHP SG13G2 with a
115 MHz core clock and eight 2-port 512x32 SRAM macros as four 64-bit banks, and is hardened as one flat level, `oriole_qm`.

![oriole_qm routed, run R9](runs/oriole_qm_routed.png)

The picture is the routed and filled design of release 1.0 (run R9): the four banks in two rows of macros, the logic band
between them, and the control logic in the centre. Release 1.1 keeps that layout and adds 747 cells in free sites, which
`runs/oriole_qm_counters_eco.png` marks (run R10). Release 1.2 keeps 1.1's layout and resizes its clock buffers in place
(`runs/oriole_qm_lowpower_routed.png` and the clock network in `runs/oriole_qm_lowpower_clock_tree.png`, run R12).
`runs/oriole_qm_placed.png` shows the placed run R5.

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
PASS (31 passed, record 23 of 23). The commits after 7978b6a change only CI's steps, the new patch check among them,
and the documents. `signoff/pending` is empty.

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

## Release 1.0

Release 1.0 is the design of commit 0f42359 (run R9). It stays **signed off**, and `make signoff` still rebuilds its
database from the frozen RTL and flow when its inputs change, and signs it off with `signoff/oriole_qm.toml`. In run R10
1.0's stage inputs were unchanged, so make kept R9's database and signed it off again: SIGNOFF PASS, with every project
script passing and the same figures as R9 (`runs/signoff_whole_R9.rst` describes R9). Run R14 rebuilt it from an empty build
folder, equal byte for byte to R9's database, and signed it off again (SIGNOFF PASS, 30 passed). The RTL is frozen at commit
08d4f04 and the outline at 4,524.48 x 907.20 um of core inside a 4,544.64 x 929.88 um die. 1.0's bench stops clocks
low only; the random-level stops are in 1.1's bench.

To build and sign off all three releases from a clean checkout, run `make signoff`. It builds 1.0 through its ECO stage
if needed and signs 1.0 off, while it builds the 1.1 ECO and then the 1.2 ECO. It signs 1.2 off beside 1.0 once 1.2's
ECO is built, and 1.1 once 1.0's sign-off has ended, so that at most two sign-offs run at once: three side by side need
more memory than the machine's 47 GB, and in run R13 one of them was killed for memory. In run R14 the whole target
took 4 hours 9 minutes from an empty build folder. Each sign-off is followed by
the project's own checks on its database, and 1.2's also by the hand-off views. The steps and logs are in
`build/signoff/steps` (1.0), `build/signoff/counters_steps` (1.1) and `build/signoff/lowpower_steps` (1.2). Each
sign-off takes 5 threads (`SIGNOFF_THREADS`), so that two sign-offs, or one beside an 8-thread ECO, fit the 15 cores.
To build 1.0 alone, run `make flow-eco`, and `signoff run signoff/oriole_qm.toml` signs it off. To build 1.1 alone, run
`make eco-flow`, and `signoff run signoff/oriole_qm_counters.toml` signs it off.

Release 1.2 is an ECO on the routed database of 1.1, with 1.1's RTL, bench and design description (`eco/design.json`),
so it has no patch or synthesis step. `make lowpower-flow` copies 1.1's final database into the flow variant
`lowpower`, runs the stage `lowpower/clock_power.tcl` on it, which resizes and removes clock buffers, and writes the
final reports, netlist and GDS there. The stage reruns when the content of `lowpower/clock_power.tcl` or
`lowpower/lowpower.mk` changes. `signoff run signoff/oriole_qm_lowpower.toml` signs 1.2 off, and `make lowpower-design`
checks its lock and design description alone, as CI does. Because 1.2 has no patch step, `make check-patches`
(`scripts/check_patches.sh`, in CI) holds the rule of one: it fails on any patch under `lowpower/` that changes `tb/`,
and on any patch in `eco/patches/` other than 1.1's bench patch that changes `tb/`. `make check-patches-selftest` runs
it on `tests/cases/lowpower_bench_id.patch`, a 1.2 patch to the bench's ID, which must fail.

Hand-off to chip integration:
- `make views` (and `make signoff`) writes GDS, LEF, the routed netlist, Liberty and SPEF at the slow, typical and fast
  corners, the pin order and standalone `func` and `shift` constraints of release 1.2 (of 1.1 up to run R11), and reads
  every view back (`scripts/views_README.md` describes them).
- The pin order is `flow/oriole_qm.pins`, generated from the top module by `flow/make_pin_order.tcl`, and is the same
  in every release.
- `doc/integration.rst` is the integrator's guide: outline, pins, supplies and IR share, clocks, resets, port budgets,
  scan chains and the limits of the timing models.
- `runs/stop_restart.rst` is the clock stop and restart result of 1.0's bench on the RTL and on the routed netlist.

## Targets and results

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

`runs/signoff.csv` holds R9's figures for 1.0 and R10's for 1.1, as `signoff run --record` wrote them.

The block is hardened as one flat level, so flat timing across a hierarchy does not apply: there is no partition, timing
view or abstract inside it, and signoff's `levels` check is not applicable.

## Open items and known weaknesses

- Five mutants survive the bench in both releases (90% caught over all modules and in control), the same five in the
  same RTL. Four are equivalent at the ports and the fifth only moves the cycle of a reader step that reads nothing,
  which the specification leaves free; the reading of each is in `tb/mutants.rst` (1.0) and `eco/mutants.rst` (1.1).
  No test kills them, and the design is not changed for them.
- The saturation run drives DROP_MALFORMED, EMPTY_REQUESTS, DROP_THRESHOLD and DROP_LINE_FULL to 0xFFFF. DROP_PAGES,
  CUT_PACKETS and LENGTH_ERRORS are not driven there, because each would need at least 65,536 more core cycles in a
  bench that must stay near 40 seconds. The six core counts use one expression in the RTL, which was read for these
  three but not simulated to 0xFFFF, and `equiv` proves the netlist equal to that RTL. It does not prove that the RTL
  holds at 0xFFFF.
- Requests accepted within five cycles behind a request whose length disagrees with the stored header lose the 7-cycle
  latency bound, because they are cancelled and replayed (the specification, Read path).
- The scheduler is not told of a core reset by any port, so it must be reset with the core (the interface description,
  Resets; the integration notes).
- 1.0's ECO times the flow's extraction scaled per corner, not signoff's own SPEF, and routes 1,187 nets again after it
  reads; its setup reading was 9 ps (R9) and 40 ps (R8) above signoff's, its hold reading within 1 ps. The 1.1 ECO
  repairs only the cells that it added, on 1.0's extraction, and routes 1,702 nets again, among them every net on a
  macro pin or a port.
- 1.0's stop and restart run stops clocks low only (`runs/stop_restart.rst`); 1.1's leaves about half of its stops
  high. Neither stops apb_clk or applies a reset during the run.
- The timing models of the hand-off are read with ideal clocks, so their input slack reads better than flat timing
  against the mean clock arrival; the fast SRAM view is the kit's -55 C one against -40 C cells. Typical power and the
  SRAM figures are estimates.
- The scan port budgets (2 to 10 ns in and 10 ns out on the 40 ns shift clock, 1 ns in `func`) are the project's own;
  the specification gives none.
- `qm_read_mux` has a header error flag (`error_pending`) that changes no port, as the reading of mutant 15 shows. It
  stays in 1.0, whose RTL is frozen, and in 1.1, because removing it by ECO would break the kept placement and clock
  tree (the specification, Header check).
- The spare flip-flops are not in any scan chain and hold their output at 0; the scan shift simulation covers the 16
  chains of 1.0, which the ECO does not change.
- CI's times were measured on this machine, not on the CI machine.
- Release 1.2 sizes only the clock buffers. Gating the clocks of the registers that load under an enable (about 4.8 mW,
  estimated in `runs/power_analysis_1_1.rst`) needs new synthesis and a new implementation and was not made, and logic
  on paths with slack was not downsized.
- Release 1.2's worst setup path is the scheduler's request length from its input port to `sch_req_ready` (+0.256 ns at
  the slow corner, +0.303 ns in 1.1), whose input delay counts from a gated branch that the resized buffers made later.
- `make model` needs rumur and runs outside CI.

### RTL freeze

The RTL is frozen at commit 08d4f04. After freeze an RTL change needs a reason from a report, a review or a failing test.
The frozen outline comes from run R3, the first run that took the whole flow: its routed standard cells without fill and
decap were 47,117 cells of 970,165 um2, and its macros 1,205,201 um2. At 53% utilization they need 4,104,465 um2 of core,
which at about 5:1 is 240 rows, 4,524.48 x 907.20 um (the specification, Floorplan). The measured size by unit is in the
specification, Size.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `oriole_qm` |
| `tb/` | self-checking testbench `oriole_qm_tb`, its reference model, the four-state reset check and the notes on surviving mutants |
| `model/` | Murphi models of page ownership, run by `make model` |
| `doc/` | specification, interface description, integration notes and review table (reStructuredText) |
| `flow/` | constraints for the modes `func` and `shift`, OpenROAD-flow-scripts settings, Yosys script, hooks and pin order |
| `eco/` | release 1.1: the RTL and bench patches, the copy's design description, the ECO stage and its make rules, and the notes on its surviving mutants |
| `lowpower/` | release 1.2: the clock power ECO stage and its make rules |
| `signoff/` | sign-off configurations of 1.0, 1.1 and 1.2, the entries that they share, and the specification's limits of 1.0 and 1.2; `signoff/pending` lists every open item with its figure |
| `scripts/` | the project's own checks, the hand-off views and their readback, and the layout picture |
| `runs/` | table of runs, a record of each run that decided something, the layout pictures and the clock network picture of 1.2 |
| `tests/cases/` | bad inputs that the project's checks must reject |

## Tools

You need the machine's `signoff` command, which is the project's sign-off: only its SIGNOFF PASS signs the design off. The flow
uses OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with its built-in `read_slang`, Verilator, KLayout's Python module
(`$PYTHON_EXE`) and the IHP SG13G2 kit in `$PDK_ROOT`. `make model` needs rumur (Debian package `rumur`).

Make `build/` a link to a folder outside the checkout if you want results to survive a fresh checkout; otherwise it is created.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants of 1.0 through signoff, beside the patched copy of 1.1 with its lock, design and bench, lock and design of 1.2, the patch check and the four-state reset check with their self-tests and the flow through placement, then the floorplan and scan check and `signoff run --early` on the placed database; at most five steps run at once, and each step's log is in `build/ci` |
| `make lint` | Verilator lint of the RTL |
| `make bench` | 1.0's nine bench runs on the RTL through signoff |
| `make mutants` | bench, coverage and mutants through signoff |
| `make coverage`, `make mutants-alone` | coverage alone and mutants alone through signoff, as CI runs them beside `make bench` |
| `make model` | the two Murphi models (outside CI, about four minutes) |
| `make flow-synth`, `flow-floorplan`, `flow-place` | one flow stage each; a stage reruns when its inputs change |
| `make flow-check` | `scripts/check_floorplan.sh` on the placed database |
| `make flow-early` | `signoff run --early` on the placed database |
| `make flow-picture` | the layout picture in `runs/` from the placed database |
| `make flow-cts`, `flow-route`, `flow-final` | scan stitching and clock trees, routing and fill, final reports and GDS |
| `make flow-eco` | the ECO stage on the routed design (setup, hold, slew and capacitance), its final reports and GDS |
| `make flow-picture-routed` | the layout picture of the routed design in `runs/` |
| `make signoff` | 1.0's flow to GDS from a clean checkout, then `signoff run` whole on 1.0 beside the 1.1 and 1.2 ECOs, then `signoff run` whole on 1.2 with the hand-off views and their readback, and on 1.1 after 1.0, and the project's own checks on each database (`SIGNOFF_FLAGS`, `COUNTERS_SIGNOFF_FLAGS` and `LOWPOWER_SIGNOFF_FLAGS`, for example `--record`, pass flags to each run); the steps and their logs are in `build/signoff/steps`, `build/signoff/counters_steps` and `build/signoff/lowpower_steps` |
| `make signoff-scripts` | the project's own checks on the last routed run: utilization, clock tree, scan shift, four-state reset, floorplan and scan targets |
| `make signoff-selftest` | the utilization and clock tree scripts on bad inputs that must fail, and the clock tree script on a tied spare flop that it must pass over |
| `make views` | the hand-off views of 1.2 (GDS, LEF, netlist, Liberty and SPEF per corner, standalone SDC per mode, pin order) in `build/views`, read back by `scripts/views_readback.sh` |
| `make eco-src`, `eco-synth`, `eco-cones`, `eco-flow` | 1.1: the patched copy, its synthesis, the list of changed cones, and the ECO on 1.0's final database with its reports and GDS |
| `make eco-bench`, `eco-mutants` | 1.1's ten bench runs, and bench, coverage and mutants, on the patched RTL through signoff |
| `make eco-picture` | the picture of the ECO's added cells in `runs/` |
| `make lowpower-flow` | 1.2: the clock power stage on 1.1's final database, its final reports and GDS |
| `make lowpower-design` | lock and design description of 1.2 through signoff |
| `make eco-cones-selftest`, `eco-plan-selftest` | the changed-cones script on a netlist that lacks a register, and the ECO's plan check on a report that names a wrapping counter, both of which must fail |
| `make views-readback`, `make views-selftest` | the readback of the last views alone, and on a copy with a stale pin in its constraints that must fail |
| `python3 scripts/slack_table.py build/signoff/full` | worst setup, hold, recovery and removal slack of each clock, by mode and corner, from a signoff run's timing tables |
| `ORIOLE_ODB=DB openroad -exit scripts/unit_area.tcl` | standard cells, flip-flops and area by unit of a database |
| `make check-patches` | no patch of 1.2 changes the bench, and 1.1's bench comes from its one bench patch; `make check-patches-selftest` runs it on a bad patch that must fail |
| `make reset-xcheck` | the four-state reset check in Icarus; `make reset-xcheck-selftest` runs it on a bad input that must fail |
| `python3 scripts/scan_shift.py NETLIST CHAINS --work DIR` | the scan shift simulation through every chain of a netlist |

CI (`.ci/run`) installs any missing packages and runs `make ci`. At commit ab7f16a it passed all 13 steps in 14.3
minutes (857 s) in a fresh clone with an empty HOME, alone on this machine, and at commit aef2b70 in 925 s while a
5-thread sign-off shared the cores. It runs at most five
steps at once: the flow through placement with its 8 threads, the mutants with 4, and the bench, coverage and 1.1's
bench with 1 each, so that together they book the 15 cores. Once the flow is placed, the short steps (1.2's lock and
design description, the patch check and the four-state reset check with their self-tests, the floorplan and scan check
and `signoff run --early`) run in its place. The bench, coverage and mutants of 1.0 are three signoff runs side by side, because each
bench build spends about 12 minutes compiling one large file on one core, and a single run below 9 threads builds its
benches one after another (its mutants step took 1,658 s at 5 threads at commit 4002765). The mutants step is now the
longest (857 s), ahead of 1.1's bench (805 s). CI runs no bench of 1.2, whose RTL is 1.1's.
