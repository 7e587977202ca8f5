#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh : every level to GDS, then sign-off and the own checks
# ============================================================================
# Runs outside CI. Each level gets one whole sign-off run, the slice first,
# since the top's levels check needs the slice's verdict.

set -uo pipefail

cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
JOBS=${JOBS:-12}
OUT=$BUILD/signoff_all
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
    echo "--- $name FAILED in $((SECONDS - start)) s"
  fi
  tail -4 "$OUT/$name.log" | sed 's/^/    /'
}

# Layout of both levels
step layout make gds-slice abstract-slice synth-top gds-top

# Hand-off views, held against the layout they came from
step handoff make check-handoff

# The command, one level at a time
step signoff_slice signoff run signoff/vba_slice.toml -j "$JOBS" --record
step signoff_top   signoff run signoff/vba_top.toml -j "$JOBS" --record

# The project's own checks
step flat_timing   make flat-timing
step skew          make skew-check
step vt_share      make vt-share
step spares        make check-spares
step eco2_bench     make eco2-bench
step eco2_gates     make eco2-gates
step masks         make check-masks
step scan_shift    make scan-sim
step fourstate     make fourstate
step fourstate_traffic make fourstate-traffic
step fourstate_gates   make fourstate-gates
step floorplan     make check-place-top
step feed_points   python3 scripts/feed_points.py --def "$BUILD/vba_top/final/vba_top.def" \
                       --out signoff/vba_top.power.toml --check

if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
