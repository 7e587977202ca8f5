#!/usr/bin/env bash
# ============================================================================
# eqcheck_run.sh : one netlist proved against the RTL
# ============================================================================
# Usage, from the repository root: tools/eqcheck_run.sh TOP NETLIST WORK_DIR
# tools/equivalence.mk sets the EQ_* and *_OPTIONS variables of
# the environment. EQ_DESIGN names the design description of the reference,
# designs/TOP.json unless set.

set -euo pipefail

top=$1
netlist=$2
work=$3
name="eqcheck $top $(basename "$netlist")"

if [ ! -s "$netlist" ]; then
  echo "$name: $netlist does not exist yet" >&2
  exit 1
fi

# eqcheck refuses a path through a symbolic link, and build/ is one.
netlist=$(realpath "$netlist")
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in"

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------
# The scan outputs are constant in the RTL and carry the chains in the layout,
# so they are taken off both sides. scan_en is held at 0 by the job.
sources=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "${EQ_DESIGN:-designs/$top.json}")
library_options=""
liberty_list=""
for file in $EQ_LIBERTY; do
  library_options+=" --lib $file"
  liberty_list+="${liberty_list:+, }'$file'"
done

if ! gatesyn ref --top "$top" $library_options ${REF_OPTIONS:-} --remove-port scan_out \
     --findings "$work/in/ref.findings" -o "$work/in/ref.v" $sources > "$work/ref.log" 2>&1; then
  cat "$work/ref.log"
  echo "$name: the reference was not written" >&2
  exit 1
fi

# A netlist older than its sources is likely to differ for that reason alone.
newer=$(find $sources -newer "$netlist" | tr '\n' ' ')
if [ -n "$newer" ]; then
  echo "$name: note, the netlist is older than $newer"
fi

# An x of the reference, such as a read past the end of an array, may be any
# value in the netlist.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
fi

# ----------------------------------------------------------------------------
# Netlist copy and job
# ----------------------------------------------------------------------------
python3 tools/eqcheck_netlist.py "$netlist" "$work/in/net.v" --remove-port scan_out \
    ${COPY_OPTIONS:-} | tee "$work/copy.txt"

# Hints guide the search only; nothing in them is taken as proved.
cp -r "$EQ_HINTS/stages" "$work/in/stages"
if ! cmp -s "$EQ_HINTS/synth/$top.v" "$EQ_SYNTH_NETLIST"; then
  echo "$name: note, the hints come from a synthesis whose netlist differs from $EQ_SYNTH_NETLIST"
fi

sed -e "s|@TOP@|$top|" \
    -e "s|@LIBERTY@|$liberty_list|" \
    -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@THREADS@|${EQ_THREADS:-4}|" \
    -e "s|@WALL_S@|${EQ_WALL_S:-3600}|" \
    -e "s|@RSS_GB@|${EQ_RSS_GB:-24}|" \
    tools/eqcheck_job.yaml > "$work/job.yaml"

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
status=0
(cd "$work" && /usr/bin/time -f "%e %M" -o time.txt eqcheck --config job.yaml > eqcheck.out 2>&1) || status=$?

read -r wall rss_kb < <(tail -n 1 "$work/time.txt")
{ grep -h "Verdict:" "$work/eqcheck.out" || echo "no verdict"; } | sed 's/^.*Verdict: //' | fold -s -w 100 | tee "$work/verdict.txt"
awk -v name="$name" -v status="$status" -v wall="$wall" -v rss="$rss_kb" -v x="$golden_x" -v net="$netlist" \
    'BEGIN { printf "%s: exit %d, %.0f s, %.1f GB, golden_x %s, netlist %s\n", name, status, wall, rss / 1048576, x, net }' \
    | tee "$work/result.txt"

# Only exit 0 is a proof: 1 is a difference, 2 no answer, 3 to 5 a refusal.
if [ "$status" -ne 0 ]; then
  echo "$name: FAILED, see $work/eqcheck.out" >&2
  exit 1
fi
