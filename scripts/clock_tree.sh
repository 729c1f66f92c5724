#!/usr/bin/env bash
# Clock skew and insertion delay check
set -euo pipefail

usage="usage: scripts/clock_tree.sh ODB PARASITICS_DIR [--max-skew 0.6] [--max-latency 2.7] [--edit FILE]"
fail() {
    echo "clock_tree: FAIL, $*"
    exit 1
}

# Read the arguments
[ $# -ge 2 ] || fail "a database and a parasitics folder are needed ($usage)"
odb=$1
parasitics=$2
shift 2
max_skew=0.6
max_latency=2.7
edit=
while [ $# -gt 0 ]; do
    case $1 in
        --max-skew) [ $# -ge 2 ] || fail "--max-skew needs a value"; max_skew=$2; shift 2 ;;
        --max-latency) [ $# -ge 2 ] || fail "--max-latency needs a value"; max_latency=$2; shift 2 ;;
        --edit) [ $# -ge 2 ] || fail "--edit needs a file"; edit=$2; shift 2 ;;
        *) fail "unknown argument $1 ($usage)" ;;
    esac
done
for value in "$max_skew" "$max_latency"; do
    [[ $value =~ ^[0-9]*\.?[0-9]+$ ]] || fail "$value is not a time in ns"
done

# Find the tool, the database, the parasitics and the edit
command -v openroad >/dev/null || fail "openroad is not on PATH"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$odb" ] || fail "no database $odb"
[ -d "$parasitics" ] || fail "no parasitics folder $parasitics"
odb=$(realpath "$odb")
parasitics=$(realpath "$parasitics")
if [ -n "$edit" ]; then
    [ -f "$edit" ] || fail "no edit script $edit"
    edit=$(realpath "$edit")
fi

# Find the Liberty views
# Sign-off reads the standard cells from the flow's platform, so that copy
# comes first and the kit's own is used only without a flow.
if [ -n "${PLATFORM_DIR:-}" ]; then
    cell_dir=$PLATFORM_DIR/lib
elif [ -n "${FLOW_HOME:-}" ]; then
    cell_dir=$FLOW_HOME/platforms/ihp-sg13g2/lib
else
    cell_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
fi
macro_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
corners="slow:slow_1p08V_125C:slow_1p08V_125C fast:fast_1p32V_m40C:fast_1p32V_m55C typical:typ_1p20V_25C:typ_1p20V_25C"
for entry in $corners; do
    IFS=: read -r corner cell_view macro_view <<<"$entry"
    for file in "$cell_dir/sg13g2_stdcell_$cell_view.lib" "$macro_dir/RM_IHPSG13_2P_512x32_c2_bm_bist_$macro_view.lib" \
        "$parasitics/$cell_view.spef"; do
        [ -f "$file" ] || fail "no $file for the $corner corner"
    done
done

# Run one session for each mode and corner
cd "$(dirname "$0")/.."
for mode in func shift; do
    [ -f "flow/oriole_qm_$mode.sdc" ] || fail "no flow/oriole_qm_$mode.sdc"
done
logs=$(mktemp -d)
trap 'rm -rf "$logs"' EXIT
echo "clock_tree: $odb with $parasitics, skew at most $max_skew ns, insertion delay at most $max_latency ns"
for mode in func shift; do
    for entry in $corners; do
        IFS=: read -r corner cell_view macro_view <<<"$entry"
        log=$logs/$mode.$corner.log
        echo "clock_tree: $mode at $corner"
        {
            status=0
            ORIOLE_MODE=$mode ORIOLE_CORNER=$corner ORIOLE_ODB=$odb ORIOLE_EDIT=$edit \
                ORIOLE_SPEF=$parasitics/$cell_view.spef ORIOLE_SDC=flow/oriole_qm_$mode.sdc \
                ORIOLE_CELL_LIBERTY=$cell_dir/sg13g2_stdcell_$cell_view.lib \
                ORIOLE_MACRO_LIBERTY=$macro_dir/RM_IHPSG13_2P_512x32_c2_bm_bist_$macro_view.lib \
                timeout 3600 openroad -no_init -no_splash -threads 1 -exit scripts/clock_tree.tcl || status=$?
            echo "$status" >"$log.status"
        } 2>&1 | tee "$log" | { grep --line-buffered -E "^clock_tree: (note|FAIL)" || true; }
        status=$(cat "$log.status")

        # Refuse a session that stopped early or left lines unread
        if grep -E "^(Error|\[ERROR)" "$log"; then
            fail "openroad reported an error in $mode at $corner"
        fi
        grep -q "^clock_tree: FAIL" "$log" && exit 1
        if ! grep -q "^clock_tree: done $mode $corner$" "$log" || [ "$status" -ne 0 ]; then
            tail -5 "$log"
            fail "the $mode session at $corner stopped (status $status) without finishing"
        fi
        unread=$(grep "^clock_tree:" "$log" | grep -v -E "^clock_tree: (note|done|row [a-z]+ [a-z]+ [A-Za-z0-9_]+ [0-9]+ ([-0-9.]+ ){3}[0-9]+ [-0-9.]+ [-0-9.]+$)" || true)
        [ -z "$unread" ] || fail "unparsed line from the $mode session at $corner: $unread"
        grep "^clock_tree: row " "$log" >>"$logs/rows"
    done
done

# Judge each clock
[ -s "$logs/rows" ] || fail "no clock was measured"
awk -v max_skew="$max_skew" -v max_latency="$max_latency" '
    BEGIN {
        printf "%-6s %-8s %-9s %6s %7s %7s %7s %7s %7s  %-15s %s\n", "mode", "corner", "clock", "sinks", "min", "max", "mean", "skew", "macros", "macro range", "verdict"
    }
    {
        mode = $3; corner = $4; clock = $5; count = $6; low = $7; high = $8; mean = $9
        verdict = "met"
        if (count == 0) {
            verdict = "FAIL, no sink"
            skew = "-"
        } else {
            skew = sprintf("%.3f", high - low)
            if (high - low > max_skew + 1e-9) verdict = "FAIL, skew over " max_skew
            if (high > max_latency + 1e-9) verdict = (verdict == "met" ? "FAIL, insertion delay over " max_latency : verdict ", insertion delay over " max_latency)
        }
        if (verdict != "met") failures++
        range = ($10 > 0 ? $11 " to " $12 : "-")
        printf "%-6s %-8s %-9s %6d %7s %7s %7s %7s %7d  %-15s %s\n", mode, corner, clock, count, low, high, mean, skew, $10, range, verdict
    }
    END {
        if (failures) {
            printf "clock_tree: FAIL, %d of %d clock readings over the limits\n", failures, NR
            exit 1
        }
        printf "clock_tree: PASS, %d clock readings within %s ns of skew and %s ns of insertion delay\n", NR, max_skew, max_latency
    }
' "$logs/rows"
