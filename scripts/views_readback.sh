#!/usr/bin/env bash
# Readback of the hand-off views
set -euo pipefail

usage="usage: scripts/views_readback.sh VIEWS_DIR"
fail() {
    echo "readback: FAIL, $*"
    exit 1
}

# Read the arguments
[ $# -eq 1 ] || fail "one views folder is needed ($usage)"
views=$(realpath -m "$1")
[ -d "$views" ] || fail "no views folder $views"

# Find the tools and the kit
# The readback uses the kit's own LEF and Liberty, as an integrator would,
# never the flow platform's copies.
for tool in openroad sta; do
    command -v $tool >/dev/null || fail "$tool is not on PATH"
done
[ -n "${PYTHON_EXE:-}" ] || fail "PYTHON_EXE is not set (Python with the klayout module)"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
macro=RM_IHPSG13_2P_512x32_c2_bm_bist
tech_lef=$kit/sg13g2_stdcell/lef/sg13g2_tech.lef
kit_lefs="$tech_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef $kit/sg13g2_sram/lef/$macro.lef"
kit_slow="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"

# Check every input before reading anything
cd "$(dirname "$0")/.."
inputs="$kit_lefs $kit_slow $views/SHA256SUMS $views/oriole_qm.gds $views/oriole_qm.lef $views/oriole_qm.v
    $views/oriole_qm.pins $views/oriole_qm_func.sdc $views/oriole_qm_shift.sdc"
for corner in $corners; do
    inputs="$inputs $views/oriole_qm_$corner.lib $views/oriole_qm_$corner.spef $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib"
done
for file in $inputs; do
    [ -s "$file" ] || fail "no $file"
done
logs=$views/logs
mkdir -p "$logs"
report=$views/readback.txt
rm -f "$report"
rows=()
echo "readback: $views"

# Keep one result row
row() {
    local result=$1 check=$2
    shift 2
    rows+=("$(printf "%-6s %-24s %s" "$result" "$check" "$*")")
    echo "readback: $result $check, $*"
}

# Run one session and take its verdict lines
# A session that stops early, reports an error or writes no verdict fails,
# because the tools can exit 0 after a Tcl error.
session() {
    local name=$1 check=$2 log=$logs/readback_$1.log
    shift 2
    echo "readback: $check (log $log)"
    local status=0
    "$@" >"$log" 2>&1 || status=$?
    local found=0 line result
    while IFS= read -r line; do
        result=${line#readback: }
        result=${result%% *}
        row "$result" "$check" "${line#readback: $result $check }"
        found=1
    done < <(grep -E "^readback: (PASS|FAIL) $check " "$log" || true)
    if [ $status -ne 0 ] || ! grep -q "^readback: done $check$" "$log"; then
        row FAIL "$check" "the session did not finish (exit $status, $(grep -E "^(Error|\[ERROR)" "$log" | head -1))"
    elif grep -qE "^(Error|\[ERROR)" "$log"; then
        row FAIL "$check" "$(grep -E "^(Error|\[ERROR)" "$log" | head -1)"
    elif [ $found -eq 0 ]; then
        row FAIL "$check" "the session wrote no verdict"
    fi
}

# Print the lines between a session's markers, or only its warnings
inside() {
    awk -v begin="$2" -v end="$3" '$0 == begin { inside = 1; next } $0 == end { inside = 0 } inside && NF' "$1"
}
between() {
    inside "$@" | grep -iE "warning|error" || true
}

# Check the files against their sums
if (cd "$views" && sha256sum --quiet -c SHA256SUMS) >"$logs/readback_files.log" 2>&1; then
    row PASS files "$(wc -l <"$views/SHA256SUMS") files match SHA256SUMS"
else
    row FAIL files "$(head -1 "$logs/readback_files.log")"
fi

# Read the abstract in OpenROAD
shapes=$logs/readback_lef_shapes.tsv
session lef lef env READBACK_TECH_LEF="$tech_lef" READBACK_LEF="$views/oriole_qm.lef" \
    READBACK_PINS="$views/oriole_qm.pins" READBACK_SHAPES="$shapes" \
    openroad -no_init -no_splash -threads 1 -exit scripts/views_readback_lef.tcl

# Read the layout in KLayout against the abstract
if [ -s "$shapes" ]; then
    session gds gds "$PYTHON_EXE" scripts/views_readback_gds.py "$views/oriole_qm.gds" "$shapes"
else
    row FAIL gds "no pin shapes from the abstract to compare with"
fi

# Link the netlist on the kit's cells
session netlist netlist env READBACK_KIT_LEF="$kit_lefs" READBACK_KIT_LIBERTY="$kit_slow" \
    READBACK_NETLIST="$views/oriole_qm.v" READBACK_PINS="$views/oriole_qm.pins" \
    openroad -no_init -no_splash -threads 1 -exit scripts/views_readback_netlist.tcl

# Read each model in a wrapper and time each interface against its budget
declare -A budgets slacks
interfaces=()
for corner in $corners; do
    session "liberty_$corner" "liberty $corner" env READBACK_CORNER="$corner" \
        READBACK_MODEL="$views/oriole_qm_$corner.lib" READBACK_KIT_LIBERTY="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib" \
        READBACK_NETLIST="$views/oriole_qm.v" READBACK_WRAPPER="$logs/readback_wrapper.v" READBACK_PINS="$views/oriole_qm.pins" \
        sta -no_init -no_splash -exit scripts/views_readback_model.tcl
    log=$logs/readback_liberty_$corner.log
    warnings=$(between "$log" "readback: liberty $corner, begin" "readback: liberty $corner, end")
    if [ -n "$warnings" ]; then
        row FAIL "liberty $corner" "$(echo "$warnings" | wc -l) warnings reading the model and the wrapper, first: $(echo "$warnings" | head -1)"
    elif grep -q "^readback: liberty $corner, end$" "$log"; then
        row PASS "liberty $corner" "oriole_qm_$corner.lib read and linked with no warning"
    fi
    while IFS='|' read -r _ interface budget setup setup_port hold hold_port; do
        [ -n "${budgets[$interface]:-}" ] || interfaces+=("$interface")
        budgets[$interface]=$budget
        slacks[$interface,$corner]="$setup / $hold"
    done < <(grep "^readback: budget|" "$log" || true)
done

# Read each corner's parasitics on the netlist
for corner in $corners; do
    macro_view=$corner
    [ "$corner" != fast_1p32V_m40C ] || macro_view=fast_1p32V_m55C
    log=$logs/readback_spef_$corner.log
    echo "readback: spef $corner (log $log)"
    status=0
    READBACK_CORNER=$corner READBACK_NETLIST="$views/oriole_qm.v" READBACK_SPEF="$views/oriole_qm_$corner.spef" \
        READBACK_KIT_LIBERTY="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib $kit/sg13g2_sram/lib/${macro}_$macro_view.lib" \
        sta -no_init -no_splash -exit scripts/views_readback_spef.tcl >"$log" 2>&1 || status=$?
    if [ $status -ne 0 ] || ! grep -q "^readback: done spef $corner$" "$log"; then
        row FAIL "spef $corner" "the session did not finish (exit $status, $(grep -iE "^error" "$log" | head -1))"
        continue
    fi
    warnings=$(between "$log" "readback: spef $corner, begin" "readback: spef $corner, end")
    unannotated=$(sed -n "s/^Found \([0-9]*\) unannotated drivers.*/\1/p" "$log")
    partial=$(sed -n "s/^Found \([0-9]*\) partially unannotated drivers.*/\1/p" "$log")
    if [ -n "$warnings" ]; then
        row FAIL "spef $corner" "$(echo "$warnings" | wc -l) warnings reading oriole_qm_$corner.spef on the netlist, first: $(echo "$warnings" | head -1)"
    elif [ -z "$unannotated" ] || [ -z "$partial" ]; then
        row FAIL "spef $corner" "no annotation count in $log"
    elif [ "$partial" -ne 0 ]; then
        row FAIL "spef $corner" "$partial drivers with nets only partly in the SPEF"
    else
        row PASS "spef $corner" "read on the netlist with no warning, no net partly annotated, $unannotated unloaded or unread drivers without a net"
    fi
done

# Read each mode's constraints on the netlist
for mode in func shift; do
    sdc=$views/oriole_qm_$mode.sdc
    log=$logs/readback_sdc_$mode.log
    echo "readback: sdc $mode (log $log)"
    status=0
    READBACK_MODE=$mode READBACK_KIT_LIBERTY="$kit_slow" READBACK_NETLIST="$views/oriole_qm.v" READBACK_SDC="$sdc" \
        sta -no_init -no_splash -exit scripts/views_readback_sdc.tcl >"$log" 2>&1 || status=$?
    if [ $status -ne 0 ] || ! grep -q "^readback: done sdc $mode$" "$log"; then
        row FAIL "sdc $mode" "the session did not finish (exit $status, $(grep -iE "^error" "$log" | head -1))"
        continue
    fi
    warnings=$(between "$log" "readback: sdc $mode, begin" "readback: sdc $mode, end")
    findings=$(inside "$log" "readback: sdc $mode, check begin" "readback: sdc $mode, check end")
    reads=$(grep -nE "^[[:space:]]*(source|read_sdc|include)[[:space:]]|/opt/" "$sdc" | head -1 || true)
    clocks=$(sed -n "s/^readback: sdc $mode, clocks //p" "$log")
    counts="$(grep -c "^set_input_delay" "$sdc" || true) input and $(grep -c "^set_output_delay" "$sdc" || true) output delays"
    if [ -n "$warnings" ]; then
        row FAIL "sdc $mode" "$(echo "$warnings" | wc -l) warnings reading oriole_qm_$mode.sdc on the netlist, first: $(echo "$warnings" | head -1)"
    elif [ -n "$findings" ]; then
        row FAIL "sdc $mode" "check_setup reports $(echo "$findings" | head -1)"
    elif [ -n "$reads" ]; then
        row FAIL "sdc $mode" "oriole_qm_$mode.sdc reads another file at line $reads"
    else
        row PASS "sdc $mode" "clocks $clocks, $counts, read on the netlist with no warning, no other file read, check_setup clean"
    fi
done

# Write the report
passed=0
failed=0
for line in "${rows[@]}"; do
    case $line in
        PASS*) passed=$((passed + 1)) ;;
        *) failed=$((failed + 1)) ;;
    esac
done
{
    echo "oriole_qm hand-off views, readback"
    echo
    [ -s "$views/source.txt" ] && sed 's/^/source: /' "$views/source.txt"
    echo "tools: OpenROAD $(openroad -version 2>/dev/null | head -1 | xargs), OpenSTA $(sta -version 2>/dev/null | head -1), KLayout $("$PYTHON_EXE" -c 'import klayout.db as db; print(db.__version__)' 2>/dev/null)"
    echo "kit: $kit"
    echo
    printf "%-6s %-24s %s\n" result check detail
    printf "%s\n" "${rows[@]}"
    echo
    echo "Worst path of each interface in the timing models, slack in ns as setup / hold"
    echo
    printf "%-18s %-20s" interface budget
    for corner in $corners; do
        printf " %-17s" "$corner"
    done
    echo
    for interface in "${interfaces[@]}"; do
        printf "%-18s %-20s" "$interface" "${budgets[$interface]}"
        for corner in $corners; do
            printf " %-17s" "${slacks[$interface,$corner]:-not timed}"
        done
        echo
    done
    echo
    if [ $failed -eq 0 ]; then
        echo "readback: PASS, all $passed checks passed"
    else
        echo "readback: FAIL, $failed of $((passed + failed)) checks failed"
    fi
} | sed 's/ *$//' >"$report"
echo "readback: report in $report"
tail -1 "$report"
[ $failed -eq 0 ]
