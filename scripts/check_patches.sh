#!/usr/bin/env bash
# Bench rule of release 1.2's patches
set -euo pipefail
cd "$(dirname "$0")/.."

fail() { echo "check_patches: FAIL, $*"; exit 1; }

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
echo "check_patches: PASS"
