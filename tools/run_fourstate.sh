#!/usr/bin/env bash
# ============================================================================
# run_fourstate.sh : four-state reset simulation of top and slice
# ============================================================================
# Usage: tools/run_fourstate.sh OUT_DIR   (from the repository root)
set -u

out=${1:?output folder}
poppy=${POPPY:-poppy}
seed=${SEED:-1}
threads=${THREADS:-4}
mkdir -p "$out"
status=0

# File lists
sources() {
  echo rtl/vba_pkg.sv
  ls rtl/*.sv | grep -v '^rtl/vba_pkg.sv$'
  ls tb/models/*.sv
}

# One run: NAME BENCH EXPECT [RTL_FILE MUTANT_FILE]
run() {
  local name=$1 bench=$2 expect=$3
  local list=$out/$name.f log=$out/$name.log
  if [ $# -ge 5 ]; then
    sources | sed "s#^$4\$#$5#" > "$list"
  else
    sources > "$list"
  fi
  echo "tests/fourstate/$bench.sv" >> "$list"

  "$poppy" sim -f "$list" --top "$bench" --timescale 1ns/1ps --seed "$seed" --threads "$threads" > "$log" 2>&1
  local rc=$?

  if [ "$expect" = pass ]; then
    if [ $rc -eq 0 ] && grep -q '^FOURSTATE PASS' "$log"; then
      echo "PASS $name"
    else
      echo "FAIL $name (exit $rc, see $log)"
      grep -E '^(ERROR|FATAL|FOURSTATE)' "$log" | head -12
      status=1
    fi
  else
    # A mutant must be caught by the bench's own checks, not by a build error.
    if [ $rc -ne 0 ] && grep -q '^FOURSTATE FAIL' "$log"; then
      echo "PASS $name: mutant caught ($(grep -m1 '^ERROR: tests/fourstate' "$log" | sed 's/^ERROR: [^ ]* //'))"
    else
      echo "FAIL $name: mutant not caught (exit $rc, see $log)"
      status=1
    fi
  fi
}

# Mutant: SOURCE LINE -> copy in OUT_DIR with that reset line removed
mutate() {
  local source=$1 line=$2 copy=$out/mutant/$(basename "$1")
  mkdir -p "$out/mutant"
  if [ "$(grep -cxF -- "$line" "$source")" != 1 ]; then
    echo "FAIL mutant: '$line' is not found exactly once in $source" >&2
    return 1
  fi
  grep -vxF -- "$line" "$source" > "$copy"
  echo "$copy"
}

# Design as written
run top   tb_fourstate_top   pass
run slice tb_fourstate_slice pass

# Negative tests: a control register loses its reset
if copy=$(mutate rtl/vba_intake.sv "      ready_q <= 1'b0;"); then
  run top_mutant tb_fourstate_top fail rtl/vba_intake.sv "$copy"
else
  status=1
fi
if copy=$(mutate rtl/vba_walker.sv "      job_count  <= 2'd0;"); then
  run slice_mutant tb_fourstate_slice fail rtl/vba_walker.sv "$copy"
else
  status=1
fi

exit $status
