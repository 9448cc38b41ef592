#!/usr/bin/env bash
# ============================================================================
# xcheck.sh  Four-state reset check of the RTL in Icarus
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${XCHECK_OUT:-$root/build/xcheck}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"

# RTL files in the order of DESIGN_JSON (design.json unless set), then the macro models and the kit's
# sequential cell models for the clock gate
mapfile -t files < <(python3 -c "import json;print('\n'.join(json.load(open('$root/${DESIGN_JSON:-design.json}'))['files']))")
iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb \
  "${files[@]/#/$root/}" \
  "$root"/rtl/models/*.sv \
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$root/tb/xcheck_tb.sv" 2>&1 | tee "$out/compile.log"

vvp -n "$out/xcheck.vvp" | tee "$out/run.log"

grep -q "^XCHECK PASS" "$out/run.log"
