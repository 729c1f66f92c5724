#!/usr/bin/env bash
# Bench rules of the release patches
set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/check_patches.sh [--metalfix-bench PATCH] [LOWPOWER_PATCH...]"
fail() { echo "check_patches: FAIL, $*"; exit 1; }

# Take a 1.3 bench patch to check in place of metalfix/patches/1_bench_error_response.patch
metalfix_bench_name=1_bench_error_response.patch
metalfix_bench=metalfix/patches/$metalfix_bench_name
if [ "${1:-}" = --metalfix-bench ]; then
    [ $# -ge 2 ] || { echo "$usage"; exit 2; }
    metalfix_bench=$2
    shift 2
fi

# List the files that a patch changes
# Only the header pair outside a hunk names a file, so a changed line that
# starts with "--" is not read as a header.
touched() {
    awk '
        left > 0 || right > 0 {
            if (/^-/) left--; else if (/^\+/) right--; else { left--; right-- }
            next
        }
        /^@@ / {
            split($2, from, ","); split($3, to, ",")
            left = (2 in from) ? from[2] : 1; right = (2 in to) ? to[2] : 1
            next
        }
        /^(---|\+\+\+) / { path = $2; sub(/^[ab]\//, "", path); if (path != "/dev/null") print path }
    ' "$1" | sort -u
}

# Refuse any patch of 1.2 that touches the bench
# 1.2 runs 1.1's bench exactly, so no 1.2 patch may change tb/.
patches=("$@")
if [ $# -eq 0 ]; then
    mapfile -t patches < <(find lowpower -name '*.patch' | sort)
fi
echo "check_patches: ${#patches[@]} patches of 1.2"
for patch in "${patches[@]}"; do
    [ -f "$patch" ] || fail "$patch is missing"
    files=$(touched "$patch")
    [ -n "$files" ] || fail "$patch names no file"
    bench=$(grep '^tb/' <<<"$files" || true)
    [ -z "$bench" ] || fail "$patch changes the bench ($(echo $bench))"
    echo "check_patches: $patch changes $(echo $files)"
done

# Check that 1.1's bench comes from one patch
# The bench of 1.1 and 1.2 is 1.0's bench with eco/patches/2_bench_counters.patch.
for patch in eco/patches/*.patch; do
    files=$(touched "$patch")
    [ -n "$files" ] || fail "$patch names no file"
    if grep -q '^tb/' <<<"$files" && [ "$patch" != eco/patches/2_bench_counters.patch ]; then
        fail "$patch changes the bench of 1.1 and 1.2 ($(grep '^tb/' <<<"$files" | tr '\n' ' '))"
    fi
    echo "check_patches: $patch changes $(echo $files)"
done

# Check that 1.3's bench comes from one patch of tb/ alone
# 1.3's bench is 1.1's bench with metalfix/patches/1_bench_error_response.patch.
[ -f "$metalfix_bench" ] || fail "$metalfix_bench is missing"
mapfile -t metalfix_patches < <(find metalfix/patches -maxdepth 1 -name '*.patch' ! -name "$metalfix_bench_name" | sort)
for patch in "$metalfix_bench" "${metalfix_patches[@]}"; do
    files=$(touched "$patch")
    [ -n "$files" ] || fail "$patch names no file"
    if [ "$patch" = "$metalfix_bench" ]; then
        other=$(grep -v '^tb/' <<<"$files" || true)
        [ -z "$other" ] || fail "$patch is 1.3's bench patch and changes files outside tb/ ($(echo $other))"
    elif grep -q '^tb/' <<<"$files"; then
        fail "$patch changes the bench of 1.3, which only metalfix/patches/$metalfix_bench_name may do ($(grep '^tb/' <<<"$files" | tr '\n' ' '))"
    fi
    echo "check_patches: $patch changes $(echo $files)"
done

# Build 1.1's bench as make does, and apply 1.3's bench patch to a copy
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir "$work/base"
cp -r rtl tb "$work/base/"
for patch in eco/patches/*.patch; do
    patch -s -p1 --no-backup-if-mismatch -d "$work/base" < "$patch" || fail "$patch does not apply to 1.0's sources"
done
cp -r "$work/base" "$work/patched"
patch -s -p1 --no-backup-if-mismatch -d "$work/patched" < "$metalfix_bench" \
    || fail "$metalfix_bench does not apply to 1.1's bench"

# Hold the 1.3 bench patch to the ID constant, the register test and new tasks and functions
# 1.3's power is judged on the workload run, so no other line of the bench may change.
echo "check_patches: parts of $metalfix_bench"
python3 scripts/check_bench_patch.py "$work/base" "$work/patched" "$metalfix_bench" \
    || fail "$metalfix_bench changes the bench outside the parts that 1.3 may change"
echo "check_patches: PASS"
