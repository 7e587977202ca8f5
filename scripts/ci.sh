#!/usr/bin/env bash
# ============================================================================
# ci.sh : every check of a landing, side by side
# ============================================================================
# Each step runs even when another one failed, unless it needs that step's
# output. The last line counts the steps.

set -uo pipefail

cd "$(dirname "$0")/.."

# The sign-off configurations read build/, so CI builds there. Link build/
# elsewhere for room.
OUT=build/ci
CORES=${CI_CORES:-15}
DRY=${CI_DRY:-0}
MEMORY_FLOOR_GB=${CI_MEMORY_FLOOR_GB:-8}
DISK_FLOOR_GB=${CI_DISK_FLOOR_GB:-30}
mkdir -p "$OUT"

# Two runs in one build folder would take each other's steps for their own.
exec 9> "$OUT/lock"
if ! flock -n 9; then
  echo "ci: another run is using $OUT" >&2
  exit 1
fi
rm -f "$OUT"/*.status "$OUT"/*.log "$OUT"/memory_peak "$OUT"/disk_low

# Free space where build/ lies, in KiB
disk_free() {
  df -Pk "$OUT" | awk 'NR == 2 { print $4 }'
}

# The layouts, their sign-off runs and the proofs write about 12 GB (a run
# of commit 47bad63 left 10 GB in build/), more while they run. A run that
# starts with less room than DISK_FLOOR_GB stops here, saying so, rather
# than failing later in whichever step finds the disk full.
free_kb=$(disk_free)
if ! [[ "$free_kb" =~ ^[0-9]+$ ]]; then
  echo "ci: cannot read the free space of $OUT" >&2
  exit 1
fi
echo "free space in $OUT at the start: $((free_kb / 1048576)) GiB (floor $DISK_FLOOR_GB GiB)"
if [ "$free_kb" -lt $((DISK_FLOOR_GB * 1048576)) ]; then
  echo "ci: only $((free_kb / 1048576)) GiB free in $OUT; the run needs $DISK_FLOOR_GB GiB" >&2
  exit 1
fi

# An outer make -j would lend its job slots to every step's make on top of
# the step's share, so its flags are not passed on.
export MAKEFLAGS=--no-print-directory

LAYOUT_GROUPS=lock,size,structure,placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
# A step starts once every step it needs has passed and its cores are free,
# and is held to those cores by affinity, so the shares of the running steps
# never add up to more than CORES. Where cores run short the list order
# decides. The slice's flow, the top's flow and the top's layout sign-off
# follow one another on equal shares, so each takes over the cores of the
# one before at once. A sign-off step passes when the command exits 0, which
# it does while every failed check is on the pending list.
NAMES=()
declare -A SHARE NEEDS COMMAND

plan() {
  NAMES+=("$1")
  SHARE[$1]=$2
  NEEDS[$1]=$3
  COMMAND[$1]=$4
}

#    name               cores  needs                  command ($cores is the share)
plan slice_flow         5      ""                     'make THREADS=$cores place-slice final-slice gds-slice abstract-slice'
plan top_synth          2      ""                     'make THREADS=$cores synth-top'
plan top_function       4      ""                     'signoff run signoff/vba_top.toml --only lock,design,bench,coverage,mutants -j $cores --out $OUT/$name'
plan slice_function     4      ""                     'signoff run signoff/vba_slice.toml --only lock,design,bench,coverage,mutants -j $cores --out $OUT/$name'
plan top_flow           5      "slice_flow top_synth" 'make THREADS=$cores place-top final-top'
plan top_layout         5      "top_flow"             'signoff run signoff/vba_top.toml --only $LAYOUT_GROUPS -j $cores --out $OUT/$name'
plan slice_layout       4      "slice_flow"           'signoff run signoff/vba_slice.toml --only $LAYOUT_GROUPS -j $cores --out $OUT/$name'
plan equivalence_top    3      "top_flow"             'make equivalence-top-final EQ_THREADS=$cores'
plan equivalence_slice  3      "slice_flow"           'make equivalence-slice-final EQ_THREADS=$cores'
plan scan_shift         4      "slice_flow top_flow"  'make scan-sim CHECK_THREADS=$cores'
plan top_early          2      "top_flow"             'signoff run signoff/vba_top.toml --early build/vba_top/place/vba_top.def -j $cores --out $OUT/$name'
plan slice_early        2      "slice_flow"           'signoff run signoff/vba_slice.toml --early build/vba_slice/place/vba_slice.def -j $cores --out $OUT/$name'
plan fourstate          2      ""                     'make fourstate CHECK_THREADS=$cores'
plan unit_slice         2      ""                     'make -C tests/unit/slice run'
plan unit_top           2      ""                     'make -C tests/unit/top all'
plan unit_walker        2      ""                     'make -C tests/unit/walker run directed'
plan top_floorplan      1      "top_flow"             'make check-place-top test-floorplan-check'
plan slice_floorplan    1      "slice_flow"           'python3 scripts/check_floorplan.py --level slice --def build/vba_slice/place/vba_slice.def --config flow/vba_slice/config.mk'
plan handoff            3      "slice_flow top_flow"  'make THREADS=$cores check-handoff'
plan feed_points        1      "top_flow"             'python3 scripts/feed_points.py --def build/vba_top/final/vba_top.def --out signoff/vba_top.power.toml --check'
plan vt_share           1      "slice_flow top_flow"  'make vt-share'
plan spares             1      "slice_flow top_flow"  'make check-spares'
plan eco2_bench         2      ""                     'make eco2-bench CHECK_THREADS=$cores'
plan eco2_gates         2      "slice_flow top_flow"  'make eco2-gates CHECK_THREADS=$cores'
plan masks              2      "top_flow"             'make check-masks'
plan fourstate_traffic  2      ""                     'make fourstate-traffic CHECK_THREADS=$cores'
plan fourstate_gates    2      "slice_flow top_flow"  'make fourstate-gates CHECK_THREADS=$cores'
plan model_tests        1      ""                     'python3 -m unittest discover -s model'
plan script_tests       1      ""                     'python3 -m unittest discover -s tests -p "test_*.py"'

# CI_STEPS names a subset to run while working; the steps they need are then
# taken as built.
if [ -n "${CI_STEPS:-}" ]; then
  selected=()
  for name in $CI_STEPS; do
    if [ -z "${SHARE[$name]:-}" ]; then
      echo "ci: no step $name" >&2
      exit 1
    fi
    selected+=("$name")
  done
  for name in "${selected[@]}"; do
    kept=""
    for need in ${NEEDS[$name]}; do
      if [[ " $CI_STEPS " == *" $need "* ]]; then
        kept+=" $need"
      fi
    done
    NEEDS[$name]=$kept
  done
  NAMES=("${selected[@]}")
  echo "only the steps: ${NAMES[*]}"
fi

# ----------------------------------------------------------------------------
# Cores
# ----------------------------------------------------------------------------
# The CPUs this script may use, at most CORES of them
CPUS=()
allowed=$(sed -n 's/^Cpus_allowed_list:\s*//p' /proc/self/status)
for range in ${allowed//,/ }; do
  for ((cpu = ${range%-*}; cpu <= ${range#*-}; cpu++)); do
    CPUS+=("$cpu")
  done
done
CPUS=("${CPUS[@]:0:$CORES}")
CORES=${#CPUS[@]}
FREE=("${CPUS[@]}")
if [ "$CORES" -eq 0 ]; then
  echo "ci: no CPU is allowed to this process" >&2
  exit 1
fi

for name in "${NAMES[@]}"; do
  if [ "${SHARE[$name]}" -gt "$CORES" ]; then
    SHARE[$name]=$CORES
  fi
done

# ----------------------------------------------------------------------------
# Running a step
# ----------------------------------------------------------------------------
START=$(date +%s)

now() {
  echo $(($(date +%s) - START))
}

# A dry run (CI_DRY=1) writes each command to its log and sleeps a few
# seconds instead; steps named in CI_DRY_FAIL fail.
run_step() {
  local name=$1 cpus=$2
  local cores=${SHARE[$name]} began status=failed rc
  began=$(now)
  if [ "$DRY" = 1 ]; then
    eval "echo would run on CPUs $cpus: ${COMMAND[$name]}" > "$OUT/$name.log"
    sleep $(($(cksum <<< "$name" | cut -d' ' -f1) % 5 + 1))
    [[ " ${CI_DRY_FAIL:-} " != *" $name "* ]]
    rc=$?
  else
    eval "taskset -c $cpus ${COMMAND[$name]}" > "$OUT/$name.log" 2>&1 < /dev/null
    rc=$?
  fi
  if [ "$rc" -eq 0 ]; then
    status=passed
  fi
  echo "$status $cores $began $(now) $cpus" > "$OUT/$name.status"
}

# Machine-wide memory in use, sampled every 5 s, so the summary can give its
# peak, and the free space where build/ lies, so that it can give the least.
# Other work on the machine counts too.
sample_memory() {
  local peak=0 total available used low=-1 free
  while true; do
    free=$(disk_free)
    if [[ "$free" =~ ^[0-9]+$ ]] && { [ "$low" -lt 0 ] || [ "$free" -lt "$low" ]; }; then
      low=$free
      echo "$low" > "$OUT/disk_low"
    fi
    total=$(sed -n 's/^MemTotal:\s*\([0-9]*\).*/\1/p' /proc/meminfo)
    available=$(sed -n 's/^MemAvailable:\s*\([0-9]*\).*/\1/p' /proc/meminfo)
    used=$((total - available))
    if [ "$used" -gt "$peak" ]; then
      peak=$used
      echo "$peak $total" > "$OUT/memory_peak"
    fi
    sleep 5
  done
}

# ----------------------------------------------------------------------------
# Schedule
# ----------------------------------------------------------------------------
trap 'trap - INT TERM; kill 0' INT TERM

sample_memory 9>&- &
sampler=$!

declare -A STATE PID CPUS_OF STARTED
for name in "${NAMES[@]}"; do
  STATE[$name]=waiting
done

remaining=${#NAMES[@]}
while [ "$remaining" -gt 0 ]; do
  # Steps that ended give their cores back.
  for name in "${NAMES[@]}"; do
    [ "${STATE[$name]}" = running ] || continue
    if [ ! -s "$OUT/$name.status" ] && kill -0 "${PID[$name]}" 2>/dev/null; then
      continue
    fi
    wait "${PID[$name]}" 2>/dev/null
    if [ ! -s "$OUT/$name.status" ]; then
      echo "failed ${SHARE[$name]} ${STARTED[$name]} $(now) ${CPUS_OF[$name]}" > "$OUT/$name.status"
    fi
    read -r STATE[$name] _ < "$OUT/$name.status"
    read -r -a returned <<< "${CPUS_OF[$name]//,/ }"
    FREE+=("${returned[@]}")
    remaining=$((remaining - 1))
    echo "--- $name ${STATE[$name]} at $(now) s: $(tail -1 "$OUT/$name.log" 2>/dev/null | cut -c1-150)"
  done

  # Steps whose needs have ended start in list order, as far as cores allow.
  # While less than MEMORY_FLOOR_GB is free on the machine, no step starts
  # beside running ones.
  available=$(sed -n 's/^MemAvailable:\s*\([0-9]*\).*/\1/p' /proc/meminfo)
  short_of_memory=no
  if [ "$available" -lt $((MEMORY_FLOOR_GB * 1048576)) ]; then
    short_of_memory=yes
  fi
  for name in "${NAMES[@]}"; do
    [ "${STATE[$name]}" = waiting ] || continue
    ready=yes
    for need in ${NEEDS[$name]}; do
      case ${STATE[$need]:-} in
        passed) ;;
        failed|blocked)
          ready=no
          STATE[$name]=blocked
          echo "blocked ${SHARE[$name]} $(now) $(now) - $need" > "$OUT/$name.status"
          echo "not run: $need did not pass" > "$OUT/$name.log"
          remaining=$((remaining - 1))
          echo "--- $name blocked at $(now) s: $need did not pass"
          break ;;
        *) ready=no ;;
      esac
    done
    if [ "$ready" = no ] || [ "${SHARE[$name]}" -gt "${#FREE[@]}" ]; then
      continue
    fi
    if [ "$short_of_memory" = yes ] && [ ${#FREE[@]} -lt "$CORES" ]; then
      continue
    fi
    cores=${SHARE[$name]}
    CPUS_OF[$name]=$(IFS=,; echo "${FREE[*]:0:$cores}")
    FREE=("${FREE[@]:$cores}")
    STATE[$name]=running
    STARTED[$name]=$(now)
    echo "=== $name started at $(now) s on CPUs ${CPUS_OF[$name]}"
    run_step "$name" "${CPUS_OF[$name]}" 9>&- &
    PID[$name]=$!
  done

  # A step that can never start ends the run rather than hang it.
  running=0
  for name in "${NAMES[@]}"; do
    if [ "${STATE[$name]}" = running ]; then
      running=$((running + 1))
    fi
  done
  if [ "$running" -eq 0 ] && [ "$remaining" -gt 0 ]; then
    for name in "${NAMES[@]}"; do
      if [ "${STATE[$name]}" = waiting ]; then
        STATE[$name]=blocked
        echo "blocked ${SHARE[$name]} $(now) $(now) - ${NEEDS[$name]}" > "$OUT/$name.status"
        echo "not run: needs ${NEEDS[$name]}, which no step provides" > "$OUT/$name.log"
        remaining=$((remaining - 1))
      fi
    done
  fi

  if [ "$remaining" -gt 0 ]; then
    sleep 2
  fi
done

kill "$sampler" 2>/dev/null
wait "$sampler" 2>/dev/null

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
passed=0
failed=0
failures=()
echo
printf "%-18s %-8s %5s %7s %7s\n" step result cores start seconds
for name in "${NAMES[@]}"; do
  read -r status cores began ended _ < "$OUT/$name.status"
  printf "%-18s %-8s %5s %7s %7s\n" "$name" "$status" "$cores" "$began" "$((ended - began))"
  if [ "$status" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done

# The largest sum of shares at any start, from the recorded times
peak=0
for name in "${NAMES[@]}"; do
  read -r _ _ moment _ < "$OUT/$name.status"
  sum=0
  for other in "${NAMES[@]}"; do
    read -r status cores began ended _ < "$OUT/$other.status"
    if [ "$status" != blocked ] && [ "$began" -le "$moment" ] \
       && { [ "$moment" -lt "$ended" ] || [ "$moment" -eq "$began" ]; }; then
      sum=$((sum + cores))
    fi
  done
  if [ "$sum" -gt "$peak" ]; then
    peak=$sum
  fi
done
echo "wall time: $(now) s; largest sum of running shares: $peak of $CORES cores"
if [ -s "$OUT/memory_peak" ]; then
  read -r used total < "$OUT/memory_peak"
  echo "peak memory in use on the machine: $((used / 1048576)) of $((total / 1048576)) GiB"
fi
if [ -s "$OUT/disk_low" ]; then
  read -r low < "$OUT/disk_low"
  echo "least free space in $OUT: $((low / 1048576)) GiB, against $((free_kb / 1048576)) GiB at the start"
fi

for name in "${failures[@]}"; do
  echo
  echo "=== $name ${STATE[$name]}; last lines of $OUT/$name.log:"
  tail -20 "$OUT/$name.log" 2>/dev/null || echo "(no log)"
done

if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
