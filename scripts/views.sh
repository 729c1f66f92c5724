#!/usr/bin/env bash
# Hand-off views
set -euo pipefail

usage="usage: scripts/views.sh [--cells LIBERTY_DIR] RESULTS_DIR PARASITICS_DIR OUT_DIR"
fail() {
    echo "views: FAIL, $*"
    exit 1
}

# Read the arguments
cells=${FLOW_HOME:+$FLOW_HOME/platforms/ihp-sg13g2/lib}
if [ "${1:-}" = "--cells" ]; then
    [ $# -ge 2 ] || fail "--cells needs a folder"
    cells=$2
    shift 2
fi
[ $# -eq 3 ] || fail "three folders are needed ($usage)"
[ -n "$cells" ] || fail "no Liberty folder for the standard cells (set FLOW_HOME or give --cells)"
[ -n "$3" ] && [ "$(realpath -m "$3")" != / ] || fail "refusing to write the views to '$3'"
cells=$(realpath -m "$cells")
results=$(realpath -m "$1")
parasitics=$(realpath -m "$2")
out=$(realpath -m "$3")

# Find the tools and the kit
command -v openroad >/dev/null || fail "openroad is not on PATH"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
macro_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
macro=RM_IHPSG13_2P_512x32_c2_bm_bist

# Check every input before writing anything
cd "$(dirname "$0")/.."
corners="slow:slow_1p08V_125C:slow_1p08V_125C typical:typ_1p20V_25C:typ_1p20V_25C fast:fast_1p32V_m40C:fast_1p32V_m55C"
inputs="$results/6_final.gds $results/6_final.odb $results/6_final.v
    flow/oriole_qm_func.sdc flow/oriole_qm_shift.sdc flow/oriole_qm_crossings.sdc flow/oriole_qm.pins"
for entry in $corners; do
    IFS=: read -r corner cell_view macro_view <<<"$entry"
    inputs="$inputs $parasitics/$cell_view.spef $cells/sg13g2_stdcell_$cell_view.lib $macro_dir/${macro}_$macro_view.lib"
done
inputs="$inputs $parasitics/../report.json"
for file in $inputs; do
    [ -s "$file" ] || fail "no $file"
done
echo "views: inputs from $results and $parasitics"

# Refuse parasitics of another layout
# Sign-off records the checksum of the database that it extracted, and a
# rebuilt flow leaves the old SPEF in place until sign-off runs again.
extracted=$(python3 -c '
import json, sys
inputs = json.load(open(sys.argv[1])).get("inputs", {})
print(" ".join(value for key, value in inputs.items() if key.endswith(".odb")))
' "$parasitics/../report.json") || fail "cannot read $parasitics/../report.json"
[ -n "$extracted" ] || fail "$parasitics/../report.json names no database"
database=$(sha256sum "$results/6_final.odb" | cut -d' ' -f1)
[ "$extracted" = "$database" ] || fail "$parasitics holds the parasitics of another database (run make signoff again)"
echo "views: the parasitics are those of $results/6_final.odb"

# Start a fresh folder beside the old one
stage=$out.partial
rm -rf "$stage"
mkdir -p "$stage/logs"

# Run one OpenROAD session and insist on its last line
# OpenROAD can stop on a Tcl error and still exit 0, so the session's own
# closing line is required as well as the exit status.
session() {
    local name=$1 product=$2
    local log=$stage/logs/$name.log
    shift 2
    echo "views: writing $(basename "$product")"
    if ! env "$@" openroad -no_init -no_splash -threads 1 -exit "$script" >"$log" 2>&1; then
        tail -5 "$log"
        fail "openroad stopped on $name (log $log)"
    fi
    if grep -E "^(Error|\[ERROR)" "$log"; then
        fail "openroad reported an error on $name"
    fi
    grep -q "^views: done $name$" "$log" || { tail -5 "$log"; fail "the $name session did not finish"; }
    [ -s "$product" ] || fail "$name wrote no $product"
}

# Copy the layout, netlist, pin order and constraints
echo "views: copying the GDS, netlist, pin order and constraints"
cp "$results/6_final.gds" "$stage/oriole_qm.gds"
cp "$results/6_final.v" "$stage/oriole_qm.v"
cp flow/oriole_qm.pins "$stage/oriole_qm.pins"
cp flow/oriole_qm_func.sdc flow/oriole_qm_shift.sdc flow/oriole_qm_crossings.sdc "$stage/"

# Write the abstract
odb=$results/6_final.odb
script=scripts/views_lef.tcl
session lef "$stage/oriole_qm.lef" VIEWS_ODB="$odb" VIEWS_LEF="$stage/oriole_qm.lef"
grep -q "^MACRO oriole_qm$" "$stage/oriole_qm.lef" || fail "oriole_qm.lef holds no MACRO oriole_qm"

# Write each corner's SPEF and timing model, one session a corner
# With several corners loaded, write_timing_model gives every view the slow
# corner's clock-to-output, which would hide hold misses at the chip.
script=scripts/views_liberty.tcl
for entry in $corners; do
    IFS=: read -r corner cell_view macro_view <<<"$entry"
    cp "$parasitics/$cell_view.spef" "$stage/oriole_qm_$cell_view.spef"
    lib=$stage/oriole_qm_$cell_view.lib
    session "$cell_view" "$lib" VIEWS_CORNER="$cell_view" VIEWS_ODB="$odb" \
        VIEWS_LIBERTY="$cells/sg13g2_stdcell_$cell_view.lib $macro_dir/${macro}_$macro_view.lib" \
        VIEWS_SPEF="$parasitics/$cell_view.spef" VIEWS_SDC=flow/oriole_qm_func.sdc VIEWS_LIB="$lib"
    grep -q '^ *cell ("oriole_qm")' "$lib" || fail "$(basename "$lib") holds no cell oriole_qm"
    delay=$(awk '/pin\("lan_tx_valid"\)/ { found = 1 } found && /values\(/ { gsub(/.*values\("|,.*/, ""); print; exit }' "$lib")
    echo "views: $corner model, lan_clk to lan_tx_valid ${delay:-missing} ns at the smallest load"
done

# Describe the views
cat >"$stage/README.md" <<'TEXT'
# oriole_qm hand-off views

These views describe the routed, filled block `oriole_qm` as one hard macro.
They come from one run of the flow and one sign-off extraction of that run,
so every file below belongs to the same layout.

| File | Contents |
|---|---|
| `oriole_qm.gds` | layout, standard cells and SRAM macros merged |
| `oriole_qm.lef` | abstract: outline, signal pins, supply pins on TopMetal1, and every routing layer that the block uses blocked |
| `oriole_qm.v` | routed netlist without the physical-only cells (fill) |
| `oriole_qm_slow_1p08V_125C.lib` | timing model at the slow corner |
| `oriole_qm_typ_1p20V_25C.lib` | timing model at the typical corner |
| `oriole_qm_fast_1p32V_m40C.lib` | timing model at the fast corner |
| `oriole_qm_CORNER.spef` | extracted parasitics of the same corners |
| `oriole_qm_func.sdc`, `oriole_qm_shift.sdc` | constraints of the functional and the scan shift mode |
| `oriole_qm_crossings.sdc` | crossing bounds, which both mode files source from their own folder |
| `oriole_qm.pins` | pin order along each edge |
| `SHA256SUMS` | checksums of the files above |
| `logs/` | OpenROAD logs of the sessions that wrote the abstract and the models |

## Timing models

Each model was written in an OpenROAD session that held only its own corner
(standard cells, the SRAM view of that corner and the SPEF), with propagated
clocks and the functional constraints. The standard cells are read from the
flow platform's copy of the kit's Liberty, as the flow and sign-off read them,
and the SRAM views are the kit's `slow_1p08V_125C`, `typ_1p20V_25C` and
`fast_1p32V_m55C`.

The models contain the block alone. They have no input driver, because the
functional constraints were read without `set_driving_cell`, and no port
delays, loads or derates. Apply your own drivers, loads and on-chip variation
at the chip. The clock ports carry the insertion delay as
`min_clock_tree_path` and `max_clock_tree_path` arcs. `scan_en` and
`test_mode` have no arcs, because functional mode holds them low. A reset
port has only a setup arc, from the recovery check at its synchronizer,
because the constraints cut its hold check.

## Constraints

The mode files are the block's own, unchanged. They source
`/opt/signoff/sdc.tcl` from the sign-off installation, whose `at_mean_arrival`
sets each port budget against the mean clock arrival at the block's registers.
You need that file, or a procedure of the same name that returns
`-clock CLOCK`, to read them elsewhere. Set `::clock_tree_built` to 1 before
sourcing a mode file on the routed netlist.
TEXT

# Sum the files
(cd "$stage" && sha256sum oriole_qm* >SHA256SUMS)

# Replace the old views
rm -rf "$out"
mv "$stage" "$out"
echo "views: wrote $out"
(cd "$out" && find . -maxdepth 1 -type f -printf "%10s  %P\n" | sort -k2)
