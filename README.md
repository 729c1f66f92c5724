# ORIOLE-QM

ORIOLE-QM is the downstream per-flow queue manager of a GPON home-gateway chip. It takes packets from the PON framer as
32-bit words on the recovered line clock, stores them in a 16 KB buffer of 128-byte pages linked per queue, and sends them
to the LAN switch as a 32-bit valid/ready stream when the switch's scheduler requests them. It is built in IHP SG13G2 with a
115 MHz core clock and eight 2-port 512x32 SRAM macros as four 64-bit banks, and is hardened as one flat level, `oriole_qm`.

![oriole_qm placed, run P11](runs/oriole_qm_placed.png)

The picture is the placed design of run P11 (commit 6f0ed73): the four banks in two rows of macros, the logic band between
them, and the control logic in the centre. No clock tree, routing or GDS has been made yet.

## Status

The design is **not signed off**. The RTL, the testbench and the flow through placement exist; the clock tree, routing, GDS and
a whole sign-off run do not yet. The RTL is not frozen.

| Target | Goal | Measured | Run, commit |
|---|---|---|---|
| core_clk setup, slow corner, before the clock tree | WNS no worse than -0.43 ns | +0.026 ns | P11, 6f0ed73 |
| line_clk, lan_clk, apb_clk setup, slow corner | met | +6.080, +0.424, +10.523 ns | P11, 6f0ed73 |
| Hold, fast corner, before the clock tree | met after hold repair | core_clk -0.283 ns at the macro inputs (repair is the clock-tree stage's) | P11, 6f0ed73 |
| Placed standard cells | nearest 30,000 within 48 to 96 queues | 41,333 at 48 queues (47,084 at 64) | P11, P10 |
| Utilization (placed cells and macros over the core) | 53% once routed | 50.7% placed | P11, 6f0ed73 |
| Outline | about 5:1 | 4,479.4 x 895.9 um core | P11, 6f0ed73 |
| Enqueue words per 1,000 core cycles | at least 990 | 996 | bench test=throughput, 6f0ed73 |
| Dequeue words per 1,000 core cycles | at least 990 | 1000 | bench test=throughput, 6f0ed73 |
| First word in the egress FIFO after a request | at most 7 cycles | 7 | bench test=workload, 6f0ed73 |
| Clock restarts under traffic (line, LAN, core) | at least 20 each | 22, 22, 22 | bench test=stop_restart, 6f0ed73 |
| Stop and restart run length | under 50,000 lan_clk cycles | 16,212 | bench test=stop_restart, 6f0ed73 |
| Clock skew and insertion delay per domain | 0.6 ns, 2.7 ns | not measured (no clock tree) | |
| Static IR drop | 2% per rail | not measured | |
| DRC, LVS, antennas | clean | not run | |

The bench figures are from `signoff run --only lock,design,bench,coverage,mutants` at commit 6f0ed73. The latency figure is
derived from the first `lan_tx_valid` of requests that found the egress path idle, as the testbench describes.

Open items:
- The bench's review run fails at 48 queues because it still uses queue 48, which is out of range now. The coverage and mutant
  checks could not run on it yet, and the RTL as signoff's mutant tool reads it returns stale register reads in the bench.
- Scan chains are not stitched, so the scan shift simulation does not exist yet.
- Clock tree, routing, fill, GDS, the hand-off views and the whole sign-off run in both modes.
- The four-state reset simulation, the utilization script on the routed design, and the skew and insertion-delay script.
- Requests accepted within five cycles behind a request whose length disagrees with the stored header lose the 7-cycle latency
  bound, because they are cancelled and replayed (the specification, Read path).
- The scheduler is not told of a core reset by any port, so it must be reset with the core (the interface description, Resets).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `oriole_qm` |
| `tb/` | self-checking testbench `oriole_qm_tb` and its reference model; `tb/pending` lists failing runs |
| `model/` | Murphi models of page ownership, run by `make model` |
| `doc/` | specification, interface description and review table (reStructuredText) |
| `flow/` | constraints for the modes `func` and `shift`, OpenROAD-flow-scripts settings, Yosys script, hooks and pin order |
| `signoff/` | sign-off configuration and the specification's limits; `signoff/pending` lists open sign-off items |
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
| `make ci` | the test command: lock, design and bench through signoff, the flow through placement, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make lint` | Verilator lint of the RTL |
| `make bench` | the nine bench runs on the RTL through signoff |
| `make mutants` | bench, coverage and mutants through signoff |
| `make model` | the two Murphi models (outside CI, about four minutes) |
| `make flow-synth`, `flow-floorplan`, `flow-place` | one flow stage each; a stage reruns when its inputs change |
| `make flow-check` | `scripts/check_floorplan.sh` on the placed database |
| `make flow-early` | `signoff run --early` on the placed database |
| `make flow-picture` | the layout picture in `runs/` from the placed database |

CI (`.ci/run`) installs what it uses and runs `make ci`; it takes about 25 minutes on 8 cores.
