#!/usr/bin/env bash
# Registers and outputs whose logic differs between two netlists
set -euo pipefail

usage="usage: scripts/changed_cones.sh OLD_NETLIST NEW_NETLIST REPORT [--timeout 60]"
fail() {
    echo "changed_cones: FAIL, $*"
    exit 1
}

# Read the arguments
[ $# -ge 3 ] || fail "two netlists and a report are needed ($usage)"
old=$1
new=$2
report=$3
shift 3
point_timeout=60
while [ $# -gt 0 ]; do
    case $1 in
        --timeout) [ $# -ge 2 ] || fail "--timeout needs a value"; point_timeout=$2; shift 2 ;;
        *) fail "unknown argument $1 ($usage)" ;;
    esac
done
[[ $point_timeout =~ ^[1-9][0-9]*$ ]] || fail "$point_timeout is not a time in seconds"

# Find the tools, the netlists and the cell views
# The netlists were mapped to the flow's copy of the kit's Liberty, so that
# copy comes first, as in the clock tree check.
command -v yosys >/dev/null || fail "yosys is not on PATH"
command -v python3 >/dev/null || fail "python3 is not on PATH"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for netlist in "$old" "$new"; do
    [ -f "$netlist" ] || fail "no netlist $netlist"
done
if [ -n "${PLATFORM_DIR:-}" ]; then
    liberty=$PLATFORM_DIR/lib/sg13g2_stdcell_typ_1p20V_25C.lib
elif [ -n "${FLOW_HOME:-}" ]; then
    liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
else
    liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
fi
[ -f "$liberty" ] || fail "no Liberty $liberty"
macro_args=()
for macro in $(grep -ohE "^\s*RM_IHPSG13_[A-Za-z0-9_]+" "$old" "$new" | sort -u); do
    model=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$macro.v
    [ -f "$model" ] || fail "no model $model for the pin directions of $macro"
    macro_args+=(--macro "$model")
done
scripts=$(realpath "$(dirname "$0")")
old=$(realpath "$old")
new=$(realpath "$new")

# Prepare the work folder beside the report
# A failed run leaves no report, so that make runs it again.
mkdir -p "$(dirname "$report")"
report=$(realpath "$report")
rm -f "$report"
work=${report%.*}_work
rm -rf "$work"
mkdir -p "$work/proofs"
ln -s "$liberty" "$work/cells.lib"
echo "changed_cones: $old against $new, work in $work"

# Cut both netlists at their registers and macros
echo "changed_cones: cutting the netlists with $liberty"
python3 "$scripts/changed_cones.py" cut --liberty "$liberty" "${macro_args[@]}" --module old \
    "$old" "$work/old.v" "$work/old.json"
python3 "$scripts/changed_cones.py" cut --liberty "$liberty" "${macro_args[@]}" --module new \
    "$new" "$work/new.v" "$work/new.json"
python3 "$scripts/changed_cones.py" miter "$work/old.json" "$work/new.json" "$work/miter.v" "$work/points.txt"

# Sweep the miter
echo "changed_cones: sweeping the miter (log in $work/sweep.log)"
cd "$work"
start=$SECONDS
timeout 1800 yosys -q -l sweep.log -s "$scripts/changed_cones.ys" >/dev/null 2>&1 \
    || fail "the sweep stopped (status $?), see $work/sweep.log"
grep -q "^End of script" sweep.log || fail "the sweep did not finish, see $work/sweep.log"
echo "changed_cones: sweep took $((SECONDS - start)) s"

# Prove each point that the sweep left open
python3 "$scripts/changed_cones.py" proofs --timeout "$point_timeout" points.txt swept.json proofs.ys
start=$SECONDS
timeout 3600 yosys -q -l proofs.log -s proofs.ys >/dev/null 2>&1 \
    || fail "the point proofs stopped (status $?), see $work/proofs.log"
echo "changed_cones: point proofs took $((SECONDS - start)) s"

# Write the report
status=0
python3 "$scripts/changed_cones.py" report --title "changed cones of $(basename "$(dirname "$old")")/$(basename "$old") against $(basename "$(dirname "$new")")/$(basename "$new")" \
    points.txt swept.json proofs report.txt || status=$?
if [ "$status" -ne 0 ]; then
    grep "^undecided" report.txt | head -20
    fail "points left undecided, see $work/report.txt and the logs in $work/proofs"
fi
cp report.txt "$report"
echo "changed_cones: PASS, report in $report"
