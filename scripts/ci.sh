#!/usr/bin/env bash
# ============================================================================
# ci.sh  Checks run on every landing
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

export HOME=${HOME:-/tmp}
export TMPDIR=/tmp
threads=${THREADS:-8}
failed=0
passed=0

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    echo "=== $name: passed"
    passed=$((passed + 1))
  else
    echo "=== $name: FAILED"
    failed=$((failed + 1))
  fi
}

# ---------------------------------------------------------------- tools
for tool in signoff yosys openroad verilator iverilog python3; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done

# ---------------------------------------------------------------- function
step "sign-off lock, design, bench, coverage, mutants" \
  signoff run signoff/nenagh_csc.toml -j "$threads" \
    --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

step "revision 1.3 design and bench" \
  signoff run signoff/nenagh_csc_1_3.toml -j "$threads" --only design,bench --out build/signoff/ci_bench_1_3
step "four-state reset check" scripts/xcheck.sh
step "four-state reset check, revision 1.3" env DESIGN_JSON=design_1_3.json scripts/xcheck.sh

# ---------------------------------------------------------------- flow to global placement
step "flow through global placement" make place THREADS="$threads"

placed=build/flow/results/asap7/nenagh_csc/base/3_3_place_gp.odb
step "sign-off early on the placed database" \
  signoff run signoff/nenagh_csc_1_3.toml -j "$threads" --early "$placed" --out build/signoff/ci_early

step "floorplan and scan targets" make check-floorplan

step "scan clock at every scan flop" make shift-clocks

step "scan shift through every chain" make scan-shift

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
