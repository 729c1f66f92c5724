# ORIOLE-QM

ORIOLE-QM is the downstream per-flow queue manager of a GPON home-gateway chip. It takes packets from the PON framer as
32-bit words on the recovered line clock, stores them in a 16 KB buffer of 128-byte pages linked per queue, and sends them
to the LAN switch as a 32-bit valid/ready stream when the switch's scheduler requests them. It is built in IHP SG13G2 with a
115 MHz core clock and eight 2-port 512x32 SRAM macros as four 64-bit banks, and is hardened as one flat level, `oriole_qm`.

![oriole_qm placed, run P11](runs/oriole_qm_placed.png)

The picture is the placed design of run P11 (commit 6f0ed73): the four banks in two rows of macros, the logic band between
them, and the control logic in the centre. `runs/oriole_qm_routed.png` shows the routed and filled run R3.

## Status

The design is **not signed off**, and the RTL is **not frozen**. The RTL, the testbench, the models, the flow to GDS and the
project's scan and reset checks exist. The first routed pass (R3) misses the core_clk skew limit and hold at 40 macro inputs,
and no whole signoff run has been made.

| Target | Goal | Measured | Run, commit |
|---|---|---|---|
| core_clk setup, slow corner, before the clock tree | WNS no worse than -0.43 ns | +0.026 ns | P11, 6f0ed73 |
| core_clk setup, slow corner, routed (OpenROAD, not signoff) | met | +0.178 ns | R3, 6f0ed73 |
| core_clk hold, fast corner, routed (OpenROAD, not signoff) | met | **-0.080 ns on 40 macro inputs** | R3, 6f0ed73 |
| line_clk, lan_clk, apb_clk setup, slow corner, routed | met | +5.765, +0.439, +10.506 ns | R3, 6f0ed73 |
| Clock skew, slow corner, routed | at most 0.6 ns | **core_clk 0.631 ns**; line 0.326, LAN 0.039, APB 0.012 ns | R3, 6f0ed73 |
| Insertion delay, slow corner, routed | at most 2.7 ns | core_clk 1.710 to 2.341 ns | R3, 6f0ed73 |
| Placed standard cells | nearest 30,000 within 48 to 96 queues | 41,333 at 48 queues (47,084 at 64) | P11, P10 |
| Utilization (cells and macros over the core) | 53% once routed | **54.2% routed** (50.7% placed) | R3, P11 |
| Outline | about 5:1 | 4,479.4 x 895.9 um core | P11, 6f0ed73 |
| Routing | no overflow, no DRC marker, no antenna violation | 0, 0, 0 (router's own checks) | R3, 6f0ed73 |
| Scan chains | one domain each, at most 800 flops | 16 chains, 74 to 602 flops, shift simulation passes on all | R3, 6f0ed73 |
| Enqueue words per 1,000 core cycles | at least 990 | 996 | bench test=throughput, acdd251 |
| Dequeue words per 1,000 core cycles | at least 990 | 1000 | bench test=throughput, acdd251 |
| First word in the egress FIFO after a request | at most 7 cycles | 7 | bench test=workload, acdd251 |
| Clock restarts under traffic (line, LAN, core) | at least 20 each | 22, 22, 22 | bench test=stop_restart, acdd251 |
| Stop and restart run length | under 50,000 lan_clk cycles | 17,309 | bench test=stop_restart, acdd251 |
| Static IR drop | 2% per rail | 0.10% (signoff, fed over every TopMetal1 pin) | R3, signoff --only timing,layout |
| signoff timing and layout groups | pass | FAIL on slack, electrical, constrained, exceptions (runs/signoff_routed.rst) | R3, 560d4c0 |
| Mutants caught | 26 of 30, 14 of 20 in control | 22 of 30, 17 of 20 | signoff, acdd251 |
| DRC and LVS decks | clean | not run | |

The bench figures are from `signoff run --only lock,design,bench,coverage,mutants` on the RTL of commit 6f0ed73 with the testbench of commit acdd251. The latency
is derived from the first `lan_tx_valid` of requests that found the egress path idle, as the testbench describes. The routed
figures are OpenROAD's readings with extracted parasitics, not signoff's.

Open items:
- Routed core_clk skew (0.631 ns) and hold at 40 macro inputs (-0.080 ns): the plan's own clock trunk along the band, with the
  macros' clock pins up to 0.3 ns early, is not built yet (runs/routed_first_pass.rst).
- Routed utilization is 54.2%, over the 53% target; the outline is to be derived again at RTL freeze from the routed areas.
- No whole signoff run in both modes: the timing and layout groups fail on R3 (runs/signoff_routed.rst), and there is no DRC, LVS, gate-level simulation, equivalence or crossing result yet.
- Mutants: 22 of 30 caught over all modules against 26; eight survivors still need better tests (signoff/pending).
- The hand-off views (LEF, Liberty, SPEF) and the utilization and skew scripts of the project are not written yet.
- Requests accepted within five cycles behind a request whose length disagrees with the stored header lose the 7-cycle latency
  bound, because they are cancelled and replayed (the specification, Read path).
- The scheduler is not told of a core reset by any port, so it must be reset with the core (the interface description, Resets).
- The release rule that the Murphi models found (review row M1) is in the RTL but no bench test reaches the case.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `oriole_qm` |
| `tb/` | self-checking testbench `oriole_qm_tb`, its reference model and the four-state reset check |
| `model/` | Murphi models of page ownership, run by `make model` |
| `doc/` | specification, interface description and review table (reStructuredText) |
| `flow/` | constraints for the modes `func` and `shift`, OpenROAD-flow-scripts settings, Yosys script, hooks and pin order |
| `signoff/` | sign-off configuration and the specification's limits; `signoff/pending` lists every open item with its figure |
| `scripts/` | the project's own checks and the layout picture |
| `runs/` | table of runs, a record of each run that decided something, and the layout picture |
| `tests/cases/` | bad inputs that the project's checks must reject |

## Tools

You need the machine's `signoff` command, which is the project's sign-off: only its SIGNOFF PASS signs the design off. The flow
uses OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with its built-in `read_slang`, Verilator, KLayout's Python module
(`$PYTHON_EXE`) and the IHP SG13G2 kit in `$PDK_ROOT`. `make model` needs rumur (Debian package `rumur`).

Make `build/` a link to a folder outside the checkout if you want results to survive a fresh checkout; otherwise it is created.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants through signoff, the four-state reset check and its self-test, the flow through placement, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make lint` | Verilator lint of the RTL |
| `make bench` | the nine bench runs on the RTL through signoff |
| `make mutants` | bench, coverage and mutants through signoff |
| `make model` | the two Murphi models (outside CI, about four minutes) |
| `make flow-synth`, `flow-floorplan`, `flow-place` | one flow stage each; a stage reruns when its inputs change |
| `make flow-check` | `scripts/check_floorplan.sh` on the placed database |
| `make flow-early` | `signoff run --early` on the placed database |
| `make flow-picture` | the layout picture in `runs/` from the placed database |
| `make flow-cts`, `flow-route`, `flow-final` | scan stitching and clock trees, routing and fill, final reports and GDS |
| `make reset-xcheck` | the four-state reset check in Icarus; `make reset-xcheck-selftest` runs it on a bad input that must fail |
| `python3 scripts/scan_shift.py NETLIST CHAINS --work DIR` | the scan shift simulation through every chain of a netlist |

CI (`.ci/run`) installs what it uses and runs `make ci`; it took 30.5 minutes in a fresh clone at commit 793d314, most of it in the bench, coverage and mutant runs.
