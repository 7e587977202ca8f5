#!/usr/bin/env bash
# ============================================================================
# scan_selftest.sh : scan shift check on a small good and broken netlist
# ============================================================================
# Usage: tools/scan_selftest.sh OUT_DIR   (from the repository root)
set -u

out=${1:?output folder}
status=0
python3 tests/scan/make_failing_inputs.py "$out" || exit 1

# NAME EXPECT MARK: a failing run must fail at MARK, the trace or the shift
expect() {
  local name=$1 expect=$2 mark=$3
  tools/scan_sim.sh "$out/$name" scan_demo 2 "$out/$name.v" > "$out/$name.log" 2>&1
  local rc=$?
  if [ "$expect" = pass ] && [ $rc -eq 0 ]; then
    echo "PASS $name"
  elif [ "$expect" = fail ] && [ $rc -ne 0 ] && grep -q "$mark" "$out/$name.log"; then
    echo "PASS $name: caught ($(grep -m1 "$mark" "$out/$name.log"))"
  else
    echo "FAIL $name: expected to $expect (exit $rc, see $out/$name.log)"
    status=1
  fi
}

expect demo_good      pass ""
expect demo_open      fail "scan_chains: FAIL"
expect demo_no_enable fail "SCAN FAIL"
exit $status
