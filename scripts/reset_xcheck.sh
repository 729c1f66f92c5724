#!/usr/bin/env bash
# Four-state reset check in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."

out=${RESET_XCHECK_DIR:-build/reset_xcheck}
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
design=${RESET_XCHECK_DESIGN:-design.json}
rtl=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design")

# Compile the RTL with the kit's models
echo "reset_xcheck: compiling the RTL of $design"
iverilog -g2012 -DFUNCTIONAL -o "$out/sim" -s reset_xcheck_tb \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" $rtl tb/reset_xcheck_tb.sv \
    > "$out/compile.log" 2>&1 || { grep -v "sorry: ifnone" "$out/compile.log" | head -20; echo "reset_xcheck: FAIL, compile"; exit 1; }

# Run, passing any plusargs through
echo "reset_xcheck: simulating $*"
timeout 600 vvp -n "$out/sim" "$@" | tee "$out/run.log" | grep "^reset_xcheck"
grep -q "^reset_xcheck: PASS" "$out/run.log"
