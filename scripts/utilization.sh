#!/usr/bin/env bash
# Routed utilization check
set -euo pipefail

usage="usage: scripts/utilization.sh ODB [--target 0.53] [--tolerance 0.01]"
fail() {
    echo "utilization: FAIL, $*"
    exit 1
}

# Read the arguments
[ $# -ge 1 ] || fail "no database given ($usage)"
odb=$1
shift
target=0.53
tolerance=0.01
while [ $# -gt 0 ]; do
    case $1 in
        --target) [ $# -ge 2 ] || fail "--target needs a value"; target=$2; shift 2 ;;
        --tolerance) [ $# -ge 2 ] || fail "--tolerance needs a value"; tolerance=$2; shift 2 ;;
        *) fail "unknown argument $1 ($usage)" ;;
    esac
done
for value in "$target" "$tolerance"; do
    [[ $value =~ ^[0-9]*\.?[0-9]+$ ]] || fail "$value is not a fraction"
done

# Find the tool and the database
command -v openroad >/dev/null || fail "openroad is not on PATH"
[ -f "$odb" ] || fail "no database $odb"

# Count in openroad
# The verdict line is required as well as a zero exit status, so that a
# session that stops early without an error cannot pass.
log=$(mktemp)
trap 'rm -f "$log"' EXIT
echo "utilization: $odb, target $target +- $tolerance"
status=0
ORIOLE_ODB=$odb ORIOLE_TARGET=$target ORIOLE_TOLERANCE=$tolerance \
    openroad -no_init -no_splash -threads 1 -exit "$(dirname "$0")/utilization.tcl" 2>&1 | tee "$log" || status=$?
grep -q "^utilization: PASS" "$log" || { grep -q "^utilization: FAIL" "$log" || echo "utilization: FAIL, openroad stopped without a verdict"; exit 1; }
[ "$status" -eq 0 ] || fail "openroad exited with status $status"
