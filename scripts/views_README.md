# oriole_qm hand-off views

These views describe the routed, filled block `oriole_qm` as one hard macro.
They come from one run of the flow and one sign-off extraction of that run,
so every file below belongs to the same layout. `source.txt` names the
commit of the checkout that wrote them, and the routed database (with its
checksum) and the parasitics folder that they were written from.

| File | Contents |
|---|---|
| `oriole_qm.gds` | layout, standard cells and SRAM macros merged |
| `oriole_qm.lef` | abstract: outline, signal pins, supply pins on TopMetal1, and every routing layer that the block uses blocked |
| `oriole_qm.v` | routed netlist without the cells that have no signal pin (fill and decap), antenna diodes included |
| `oriole_qm_slow_1p08V_125C.lib` | timing model at the slow corner |
| `oriole_qm_typ_1p20V_25C.lib` | timing model at the typical corner |
| `oriole_qm_fast_1p32V_m40C.lib` | timing model at the fast corner |
| `oriole_qm_CORNER.spef` | extracted parasitics of the same corners |
| `oriole_qm_func.sdc`, `oriole_qm_shift.sdc` | constraints of the functional and the scan shift mode, with every value resolved |
| `oriole_qm.pins` | pin order along each edge |
| `source.txt` | commit, database and parasitics that these views come from |
| `SHA256SUMS` | checksums of the `oriole_qm` files |
| `readback.txt` | result of reading every view back in the integration tools |
| `logs/` | logs of the sessions that wrote the views and read them back |

## Abstract, layout and netlist

The signal pins are on Metal2 on the north and south edges and on Metal3 on
the west edge, in the order of `oriole_qm.pins`. `VDD` and `VSS` are the
TopMetal1 straps across the core. TopMetal2 is left to the chip, and you
connect the block's supplies from it. On Metal1 to TopMetal1 the obstruction
covers the extent of the block's own shapes on that layer.

The abstract has no antenna values, so a check of the chip's antennas cannot
see across the block's edge. Place an antenna diode (`sg13g2_antennanp`)
beside each net that drives one of the block's inputs and beside each gate
that one of its outputs drives, before global routing of the chip.

The netlist is written from the routed database and keeps the antenna
diodes (`sg13g2_antennanp`), because the SPEF names them as loads on the nets
that they protect. It leaves out only fill and decap cells.

## Timing models

Each model was written in an OpenROAD session that held only its own corner
(standard cells, the SRAM view of that corner and the SPEF), with propagated
clocks and the functional constraints. The standard cells are read from the
flow platform's copy of the kit's Liberty, as the flow and sign-off read them.
The SRAM views are the kit's `slow_1p08V_125C`, `typ_1p20V_25C` and
`fast_1p32V_m55C`. The kit has no SRAM view at -40 C, so the fast model
combines -40 C cells with the SRAM's -55 C view.

The models contain the block alone. They have no input driver, because the
functional constraints were read without `set_driving_cell`, and no port
delays or loads. Their arcs carry no on-chip variation either, because
`write_timing_model` leaves the constraints' derates out of its values.
Apply your own drivers, loads and on-chip variation at the chip.

The clock ports carry the insertion delay as `min_clock_tree_path` and
`max_clock_tree_path` arcs. With an ideal clock, OpenSTA subtracts that delay
at the clock pin (`macro clock tree delay` in its reports), the shortest for a
setup check at the block's registers and the longest for hold. The block's
registers are then timed as if your clock edge reached the earliest of them
(for setup) or the latest (for hold). The port budgets count from the mean
arrival instead, so the model's setup slack on an input can exceed the
block's own by the spread from its earliest register to the mean. With a
propagated clock, balance your tree to the block's insertion delay.

`scan_en` and `test_mode` have no arcs, because functional mode holds them
low. A reset port has only a setup arc, from the recovery check at its
synchronizer, because the constraints cut its hold check. `VDD` and `VSS`
appear as plain input pins without arcs.

## Constraints

`oriole_qm_func.sdc` and `oriole_qm_shift.sdc` were written by OpenSTA's
`write_sdc` from the block's own mode files, one session a mode, on the routed
database with the built clock tree and the slow corner's SPEF. They hold the
clocks, uncertainties, case analysis, drivers, loads, derates, port delays and
exceptions as the timer held them, and they source no other file. Read them
on `oriole_qm.v` for flat timing of the block. They name ports and leaf pins
only.

The port budgets count from the mean clock arrival at the block's registers.
Each port delay therefore names, with `-reference_pin`, the clock pin of the
register nearest that mean at the slow corner. Sign-off picks the register
nearest the mean at each corner, so at the typical and fast corners a budget
read from these files can differ from sign-off's by the spread between the
two registers' arrivals. The drivers (`sg13g2_buf_2`) and the 20 fF loads are
the specification's port conditions. Replace them with your own at the chip.

## Readback

`readback.txt` is written by `scripts/views_readback.sh`, which `make views`
runs before it publishes the views. It uses the kit's own LEF and Liberty,
not the flow platform's copies, and fails on any check below.

- The files match `SHA256SUMS`.
- OpenROAD reads the abstract: its outline, each signal pin once on its edge
  and layer in the order of the pin order, `VDD` and `VSS` on TopMetal1, and
  nothing on TopMetal2.
- KLayout reads the GDS: one top cell whose boundary equals the abstract's
  outline, each of the abstract's pin shapes with its label on the same layer,
  every shape on Metal1 to TopMetal1 under the abstract's obstructions or pins,
  and nothing on TopMetal2 or TopVia2.
- OpenROAD links the netlist on the kit's LEF and slow Liberty, with every
  cell master found in both and the ports equal to the pin order.
- OpenSTA reads each corner's SPEF on the netlist with no warning, and no
  net is only partly annotated. The drivers without a net in the SPEF are
  unread inputs and unloaded outputs.
- OpenSTA reads each model in a wrapper netlist with the netlist's ports, with
  no warning, and times the worst path of each interface against the
  specification's budget at setup and hold, with ideal clocks.
- OpenSTA reads each mode's constraints on the netlist with no warning, and
  `check_setup` reports no unclocked or unconstrained endpoint, loop or
  clock conflict.

You can rerun it on a copy of the views with `make views-readback
VIEWS_DIR=FOLDER`.
