#!/bin/bash
# Stage input stamp
#
# Usage: scripts/stamp.sh STAMP FILE...
# Writes the checksums of FILE... to STAMP only when they differ from what
# STAMP holds, so that make reruns a stage when its inputs' content changes
# and not when a fresh checkout gives them new dates.
set -euo pipefail
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
sha256sum "$@" > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
    rm "$stamp.new"
else
    mv "$stamp.new" "$stamp"
    echo "stamp: inputs of $(basename "$stamp") changed"
fi
