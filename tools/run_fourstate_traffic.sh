#!/usr/bin/env bash
# ============================================================================
# run_fourstate_traffic.sh : a level's bench in four states, unknown start
# ============================================================================
# Usage: tools/run_fourstate_traffic.sh OUT_DIR LEVEL LIST EXPECT   (from the repository root)
#   LEVEL   top or slice; bench files and runs come from designs/vba_LEVEL.json
#   LIST    the design's sources, one a line, RTL or netlist with cell models
#   EXPECT  pass; stall (the bench's watchdog ends every run with no frame
#           done); or assert:NAME (the design's assertion NAME fails every run)
# RUNS, a regular expression, keeps the runs whose plusargs match it.
set -u

out=${1:?output folder}
level=${2:?top or slice}
list=${3:?source list}
expect=${4:?pass or stall}
poppy=${POPPY:-poppy}
threads=${THREADS:-4}
jobs=${JOBS:-3}
mkdir -p "$out"

case $level in
  top|slice) ;;
  *) echo "fourstate_traffic: FAIL: unknown level $level" >&2; exit 1 ;;
esac
case $expect in
  pass|stall|assert:?*) ;;
  *) echo "fourstate_traffic: FAIL: unknown outcome $expect" >&2; exit 1 ;;
esac
if [ ! -s "$list" ]; then
  echo "fourstate_traffic: FAIL: $list does not exist" >&2
  exit 1
fi
while read -r source; do
  case $source in
    ''|-*|+*) continue ;;
  esac
  if [ ! -s "$source" ]; then
    echo "fourstate_traffic: FAIL: $source in $list does not exist" >&2
    exit 1
  fi
done < "$list"

# Bench and runs
design=designs/vba_$level.json
bench_top=$(python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['bench']['top'])" "$design") || exit 1
python3 -c "import json,sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['files']))" "$design" \
  > "$out/bench.f" || exit 1
python3 -c "import json,sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" "$design" \
  | grep -E -- "${RUNS:-.}" > "$out/runs.txt"
runs=$(wc -l < "$out/runs.txt")
if [ "$runs" -eq 0 ]; then
  echo "fourstate_traffic: FAIL: $design lists no run" >&2
  exit 1
fi
cat "$list" "$out/bench.f" > "$out/files.f"

# One run: PLUSARGS... -> NAME and the run's verdict on stdout
one_run() {
  local test seed name log rc
  test=$(printf '%s\n' "$@" | sed -n 's/^+test=//p')
  seed=$(printf '%s\n' "$@" | sed -n 's/^+seed=//p')
  name=${test:-run}_${seed:-1}
  log=$out/$name.log
  "$poppy" sim -f "$out/files.f" --top "$bench_top" --timescale 1ns/1ps --seed "${seed:-1}" \
    --threads "$threads" "$@" > "$log" 2>&1
  rc=$?
  if [ "$expect" = pass ]; then
    if [ $rc -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q '^ERROR' "$log"; then
      echo "PASS $name: $(grep -m1 "^run $test:" "$log")"
    else
      echo "FAIL $name: exit $rc, see $log"
      grep -m6 -E '^(ERROR|[0-9]+ ERROR|BENCH)' "$log" | sed 's/^/    /'
    fi
  elif [ "$expect" != stall ]; then
    if [ $rc -ne 0 ] && grep -Eq "^ERROR: .*concurrent assertion failed" "$log" \
       && grep -Eq "Scope: .*\.${expect#assert:}\$" "$log"; then
      echo "PASS $name: fails as expected: $(grep -m1 -E "Scope: .*\.${expect#assert:}\$" "$log" | sed 's/^ *//')"
    else
      echo "FAIL $name: ${expect#assert:} did not fail (exit $rc, see $log)"
      grep -m6 -E '^(ERROR|[0-9]+ ERROR|BENCH)' "$log" | sed 's/^/    /'
    fi
  else
    if [ $rc -ne 0 ] && grep -q '^BENCH FAIL' "$log" \
       && grep -Eq 'no transfer for [0-9]+ cycles \(frame 0 ' "$log" \
       && grep -Eq ": 0 of [0-9]+ frames finished" "$log"; then
      echo "PASS $name: stalls as expected: $(grep -m1 -o 'no transfer for [0-9]* cycles (frame 0 [^)]*)' "$log")"
    else
      echo "FAIL $name: no stall in frame 0 (exit $rc, see $log)"
      grep -m6 -E '^(ERROR|[0-9]+ ERROR|BENCH)' "$log" | sed 's/^/    /'
    fi
  fi
}

# Runs, a few at a time
export -f one_run
export out expect poppy threads bench_top
xargs -P "$jobs" -L 1 bash -c 'one_run "$@"' _ < "$out/runs.txt" | sort > "$out/verdicts.txt"
cat "$out/verdicts.txt"

passed=$(grep -c '^PASS' "$out/verdicts.txt")
if [ "$passed" -eq "$runs" ] && [ "$(wc -l < "$out/verdicts.txt")" -eq "$runs" ]; then
  echo "fourstate_traffic: PASS $level ($expect): $passed of $runs runs"
  exit 0
fi
echo "fourstate_traffic: FAIL $level ($expect): $passed of $runs runs"
exit 1
