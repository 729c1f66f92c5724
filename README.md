# ORIOLE-QM

ORIOLE-QM is the downstream per-flow queue manager of a GPON home-gateway chip. It takes packets from the PON framer as
32-bit words on the recovered line clock, stores them in a 16 KB buffer of 128-byte pages linked per queue, and sends them
to the LAN switch as a 32-bit valid/ready stream when the switch's scheduler requests them. It is built in IHP SG13G2 with a
115 MHz core clock and eight 2-port 512x32 SRAM macros as four 64-bit banks, and is hardened as one flat level, `oriole_qm`.

![oriole_qm routed, run R7](runs/oriole_qm_routed.png)

The picture is the routed and filled design of run R7 (this README's commit): the four banks in two rows of macros, the
logic band between them, and the control logic in the centre. `runs/oriole_qm_placed.png` shows the placed run R5.

## Status

The design is **not signed off**: no run has had SIGNOFF PASS. The RTL is **frozen** at commit 08d4f04.

- The last whole signoff run (R6, commit 605b6fb, `signoff run --record`, in both modes at the slow, typical and fast
  corners) failed on one miss: setup at the slow corner in `func`, -0.252 ns on 29 clock-gate enables of the queue table.
  27 checks passed, DRC, LVS, gate-level simulation, equivalence, crossings, antenna and IR drop among them
  (runs/signoff_whole_R6.rst).
- The cause was found: signoff times the slow corner with 1.12 times the extracted capacitance and the fast corner with
  0.88 times, and the flow had repaired on nominal parasitics. Run R7 (this commit) repairs with the same scales and met
  setup at +0.278 ns and hold at +0.055 ns in `signoff run --only slack,electrical,clocks`, which is not a sign-off. **No
  whole signoff run has been made on R7**; it is the next work, with `make signoff`.
- `signoff/pending` is empty: R7's partial run left nothing failing there. It is not signed off until a whole run passes.

### RTL freeze

The RTL is frozen at commit 08d4f04. After freeze an RTL change needs a reason from a report, a review or a failing test.
The frozen outline comes from run R3, the first run that took the whole flow: its routed standard cells without fill and
decap were 47,117 cells of 970,165 um2, and its macros 1,205,201 um2. At 53% utilization they need 4,104,465 um2 of core,
which at about 5:1 is 240 rows, 4,524.48 x 907.20 um (the specification, Floorplan).

| Target | Goal | Measured | Run, commit |
|---|---|---|---|
| core_clk setup, slow corner, both modes | met | **-0.252 ns** (29 clock-gate enables, `func`) | R6, 605b6fb, whole signoff |
| core_clk setup, slow corner, both modes | met | +0.278 ns | R7, this commit, signoff slack only |
| Hold, every corner and mode | met | +0.047 ns (fast) | R6, 605b6fb, whole signoff |
| Hold, every corner and mode | met | +0.055 ns (fast) | R7, this commit, signoff slack only |
| Recovery and removal, every reset endpoint, both modes, both corners | met | recovery +3.475 ns, removal +0.281 ns (worst, `func`) | R6, 605b6fb, whole signoff |
| Slew, capacitance, fanout | within limits | 0 pins over | R6 whole signoff; R7 signoff electrical only |
| Clock skew per domain, every corner and mode, macros included | at most 0.6 ns | core_clk 0.542 ns (slow), line 0.275, LAN 0.042, APB 0.008 ns | R6, 605b6fb, `scripts/clock_tree.sh` |
| Clock skew per domain, every corner and mode, macros included | at most 0.6 ns | core_clk 0.423 ns (slow), line 0.443 ns (slow) | R7, this commit, `scripts/clock_tree.sh` |
| Insertion delay per domain | at most 2.7 ns | at most 2.313 ns (R6), 2.269 ns (R7), core_clk at the slow corner | R6 and R7, `scripts/clock_tree.sh` |
| Utilization of the routed design (cells without fill and decap, plus macros, over the core) | 53% | 53.04% (R6), 53.23% (R7) | R6 and R7, `scripts/utilization.sh` |
| Outline | about 5:1 | 4,524.48 x 907.20 um core (4.99:1) | frozen at 2343817 |
| Global route overflow, DRC, antenna | none | 0; signoff drc, antenna and lvs pass | R6, 605b6fb |
| Scan chains | one domain each, at most 800 flops, shift through every chain | 16 chains, 74 to 602 flops; shift simulation passes on all | R6 and R7, `scripts/scan_shift.py` |
| Four-state reset: no control output unknown | pass | 41 checks pass | R6, `scripts/reset_xcheck.sh` |
| Static IR drop | 2% per rail | 0.09% (1.11 mV) | R6, 605b6fb, whole signoff |
| Power, typical | reported | 42.1 mW | R6, 605b6fb, whole signoff |
| Enqueue words per 1,000 core cycles | at least 990 | 996 | R6, 605b6fb, whole signoff |
| Dequeue words per 1,000 core cycles | at least 990 | 1000 | R6, 605b6fb, whole signoff |
| First word in the egress FIFO after a request | at most 7 cycles | 7 | R6, 605b6fb, whole signoff |
| Clock restarts under traffic (line, LAN, core) | at least 20 each | 22, 22, 22 | R6, 605b6fb, whole signoff |
| Stop and restart run length | under 50,000 lan_clk cycles | 17,309 | R6, 605b6fb, whole signoff |
| Coverage of lines and branches | at least 90% | 98.6%, 97.8% | R6, 605b6fb, whole signoff |
| Mutants caught | 26 of 30, and in control | 90% over all modules, 90% in control | R6, 605b6fb, whole signoff |

`runs/signoff.csv` holds R6's figures as `signoff run --record` wrote them.

The block is hardened as one flat level, so flat timing across a hierarchy does not apply: there is no partition, timing
view or abstract inside it, and signoff's `levels` check is not applicable.

Open items:
- No whole signoff run on R7; R6's setup miss is fixed only as far as `signoff run --only slack,electrical,clocks` shows.
  The hand-off views (`make views`) and `make signoff-selftest` have not been run on R7.
- The four-state reset check was run on R6's commit and not again on R7; it reads the RTL, which R7 does not change.
- Requests accepted within five cycles behind a request whose length disagrees with the stored header lose the 7-cycle
  latency bound, because they are cancelled and replayed (the specification, Read path).
- The scheduler is not told of a core reset by any port, so it must be reset with the core (the interface description,
  Resets).
- Mutants that survive are unreachable or equivalent as far as they were read: an error flag in the read multiplexer that
  no input sets, the egress FIFO write count that is never reset, a line FIFO row clock inversion, and two of the dequeue
  reader's spare and current-cut terms. They stay listed until a test kills them; the design is not changed for them.
- The ECO reads the flow's extraction scaled per corner, not signoff's own SPEF, so its reading can differ from signoff's
  by a few picoseconds (4 ps on R7).
- With the trunk's tap nets given to the tree builder, the line_clk branches behind clock gates are not balanced against
  the free ones; line_clk skew is 0.275 ns at the slow corner in R6 and 0.443 ns in R7, within the limit but the closest domain to it.
- The scan port budget in shift mode (2 to 10 ns in, 10 ns out on the 40 ns shift clock) and the 1 ns on the scan ports in
  `func` are the project's own; the specification gives none.
- `make model` needs rumur and runs outside CI.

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
| `make flow-eco` | the ECO stage on the routed design (setup, hold, slew and capacitance), its final reports and GDS |
| `make flow-picture-routed` | the layout picture of the routed design in `runs/` |
| `make signoff` | the flow to GDS from a clean checkout, `signoff run` whole, then the project's own checks; the steps and their logs are in `build/signoff/steps` |
| `make signoff-scripts` | the project's own checks on the last routed run: utilization, clock tree, scan shift, four-state reset, floorplan and scan targets |
| `make signoff-selftest` | the utilization and clock tree scripts on bad inputs that must fail |
| `make views` | the hand-off views (LEF, Liberty per corner, SPEF, netlist, GDS) in `build/views` |
| `make reset-xcheck` | the four-state reset check in Icarus; `make reset-xcheck-selftest` runs it on a bad input that must fail |
| `python3 scripts/scan_shift.py NETLIST CHAINS --work DIR` | the scan shift simulation through every chain of a netlist |

CI (`.ci/run`) installs what it uses and runs `make ci`; it passed in 29.6 minutes in a fresh clone with an empty HOME at commit 6250a65, most of it in the bench, coverage and mutant runs. It has not been run on the commits since, which change the flow from the floorplan on (`make ci` places the design).
