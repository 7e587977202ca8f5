#!/usr/bin/env bash
# ============================================================================
# ci.sh : every check of a landing, in order
# ============================================================================
# Each step runs even when an earlier one failed, unless it needs that
# step's output. The last line counts the steps.

set -uo pipefail

cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
OUT=$BUILD/ci
JOBS=${JOBS:-8}
mkdir -p "$OUT"

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" > "$OUT/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED in $((SECONDS - start)) s; last lines:"
    tail -20 "$OUT/$name.log"
  fi
  tail -3 "$OUT/$name.log" | sed 's/^/    /'
}

# Sign-off verdicts: SIGNOFF OPEN passes, since every miss is then listed
signoff_step() {
  local name=$1
  shift
  step "$name" signoff run "$@" -j "$JOBS" --out "$OUT/$name"
}

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
signoff_step top_function   signoff/vba_top.toml   --only lock,design,bench,coverage,mutants
signoff_step slice_function signoff/vba_slice.toml --only lock,design,bench,mutants

step model_tests   python3 -m unittest discover -s model
step script_tests  python3 -m unittest tests/test_check_floorplan.py tests/test_vt_share.py tests/test_skew_report.py
step unit_top      make -C tests/unit/top all
step unit_slice    make -C tests/unit/slice run
step unit_walker   make -C tests/unit/walker run
step fourstate     make fourstate

# ----------------------------------------------------------------------------
# Slice layout
# ----------------------------------------------------------------------------
step slice_flow       make place-slice final-slice gds-slice abstract-slice
signoff_step slice_early  signoff/vba_slice.toml --early "$BUILD/vba_slice/place/vba_slice.def"
step slice_floorplan  python3 scripts/check_floorplan.py --level slice --def "$BUILD/vba_slice/place/vba_slice.def" --config flow/vba_slice/config.mk
signoff_step slice_layout signoff/vba_slice.toml --only lock,size,structure,placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions

# ----------------------------------------------------------------------------
# Top layout
# ----------------------------------------------------------------------------
step top_flow       make place-top final-top
signoff_step top_early  signoff/vba_top.toml --early "$BUILD/vba_top/place/vba_top.def"
step top_floorplan  make check-place-top test-floorplan-check
signoff_step top_layout signoff/vba_top.toml --only lock,size,structure,placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
step equivalence make equivalence-slice-final equivalence-top-final
step vt_share    make vt-share
step scan_shift  make scan-sim

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
