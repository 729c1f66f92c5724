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
inputs="$results/6_final.gds $results/6_final.odb
    flow/oriole_qm_func.sdc flow/oriole_qm_shift.sdc flow/oriole_qm_crossings.sdc flow/oriole_qm.pins"
for entry in $corners; do
    IFS=: read -r corner cell_view macro_view <<<"$entry"
    inputs="$inputs $parasitics/$cell_view.spef $cells/sg13g2_stdcell_$cell_view.lib $macro_dir/${macro}_$macro_view.lib"
done
inputs="$inputs $parasitics/../report.json scripts/views_README.md scripts/views_readback.sh"
for file in $inputs; do
    [ -s "$file" ] || fail "no $file"
done
echo "views: inputs from $results and $parasitics"

# Refuse parasitics of another layout
# Sign-off records the checksum of the database that it extracted, and a
# rebuilt flow leaves the old SPEF in place until sign-off runs again. An ECO's
# report also names its start database, so only this variant's is taken.
extracted=$(python3 -c '
import json, sys
inputs = json.load(open(sys.argv[1])).get("inputs", {})
suffix = "/" + sys.argv[2] + "/6_final.odb"
print(" ".join(value for key, value in inputs.items() if key.endswith(suffix)))
' "$parasitics/../report.json" "$(basename "$results")") || fail "cannot read $parasitics/../report.json"
[ -n "$extracted" ] || fail "$parasitics/../report.json names no database"
database=$(sha256sum "$results/6_final.odb" | cut -d' ' -f1)
[ "$extracted" = "$database" ] || fail "$parasitics holds the parasitics of another database (run make signoff again)"
echo "views: the parasitics are those of $results/6_final.odb"

# Start a fresh folder beside the old one
# The old views go now, so that a failed run never leaves views of another
# layout under this name.
stage=$out.partial
rm -rf "$stage" "$out"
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

# Copy the layout and pin order
echo "views: copying the GDS and pin order"
cp "$results/6_final.gds" "$stage/oriole_qm.gds"
cp flow/oriole_qm.pins "$stage/oriole_qm.pins"

# Note where the views come from
commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
git diff --quiet HEAD 2>/dev/null || commit="$commit with uncommitted changes"
{
    echo "written at commit $commit"
    echo "database $results/6_final.odb sha256 $database"
    echo "parasitics $parasitics"
} >"$stage/source.txt"

# Write the abstract
odb=$results/6_final.odb
script=scripts/views_lef.tcl
session lef "$stage/oriole_qm.lef" VIEWS_ODB="$odb" VIEWS_LEF="$stage/oriole_qm.lef"
grep -q "^MACRO oriole_qm$" "$stage/oriole_qm.lef" || fail "oriole_qm.lef holds no MACRO oriole_qm"

# Write the netlist with every cell that the SPEF names
# The flow's own netlist leaves out the antenna diodes, which the SPEF names
# as loads, so it is written afresh from the database.
script=scripts/views_netlist.tcl
session netlist "$stage/oriole_qm.v" VIEWS_ODB="$odb" VIEWS_NETLIST="$stage/oriole_qm.v"
echo "views: netlist with $(grep -c "^ *sg13g2_antennanp " "$stage/oriole_qm.v" || true) antenna diodes"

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

# Write each mode's constraints with every value resolved
# The mode files count port budgets from a register that sign-off's helper
# picks on the built tree. One session a mode reads them at the slow corner
# and writes what the timer holds, which needs no helper.
script=scripts/views_sdc.tcl
for mode in func shift; do
    handoff=$stage/oriole_qm_$mode.sdc
    session "sdc_$mode" "$handoff" VIEWS_MODE="$mode" VIEWS_ODB="$odb" \
        VIEWS_LIBERTY="$cells/sg13g2_stdcell_slow_1p08V_125C.lib $macro_dir/${macro}_slow_1p08V_125C.lib" \
        VIEWS_SPEF="$parasitics/slow_1p08V_125C.spef" VIEWS_SDC="flow/oriole_qm_$mode.sdc" VIEWS_HANDOFF="$handoff"
    if grep -nE "^[[:space:]]*(source|read_sdc)[[:space:]]|/opt/" "$handoff"; then
        fail "oriole_qm_$mode.sdc still reads another file"
    fi
    references=$(grep -o -- "-reference_pin \[get_pins {[^}]*}\]" "$handoff" | sort -u | wc -l)
    echo "views: $mode constraints, $(grep -c "^set_input_delay" "$handoff") input and $(grep -c "^set_output_delay" "$handoff") output delays on $references reference pins"
done

# Describe the views
cp scripts/views_README.md "$stage/README.md"

# Sum the files
(cd "$stage" && sha256sum oriole_qm* >SHA256SUMS)

# Read the views back as an integrator would
# A failed readback leaves the views in the partial folder with its report.
if ! scripts/views_readback.sh "$stage"; then
    fail "the views did not read back (report $stage/readback.txt)"
fi

# Publish the views
mv "$stage" "$out"
echo "views: wrote $out"
(cd "$out" && find . -maxdepth 1 -type f -printf "%10s  %P\n" | sort -k2)
echo "views: PASS, every view written and read back"
