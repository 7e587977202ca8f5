#!/usr/bin/env bash
# ============================================================================
# selftest.sh : every check of the ECO 2 bench seen to fail on a bad input
# ============================================================================
# Usage: selftest.sh SIM DATA BAD_DATA OUT_DIR
#   SIM       the built bench (Verilator binary)
#   DATA      the data file of eco2_data.py
#   BAD_DATA  a data file written with --drop-key 0
#   OUT_DIR   where the logs go
# Each line below runs one case with one fault and requires the run to fail
# (non-zero exit, "ECO2 FAIL") with the named message in its log. The faults
# alter the ports as the bench sees them (+inject, see tb_eco2.sv), the data
# file, or the bench's pace (+gap_pct=99 makes the intake too slow for the
# refused packet to meet the clear after reset), never the design. Prints
# one verdict a line and a total.
set -u
sim=${1:?bench binary}
data=${2:?data file}
bad_data=${3:?bad data file}
out=${4:?output folder}
mkdir -p "$out"

# fault | case | record index | data file | message that must appear | more plusargs
runs=$(cat <<'EOF'
key_tlast|two_refused|20|good|tlast on a key record
key_bits|two_refused|20|good|bits [61:60] not 0
key_frame|two_refused|20|good|key record with frame byte
key_full|two_refused|20|good|full record, no bucket can be full
key_dup|two_refused|20|good|key listed twice
key_unknown|two_refused|20|good|key not walked by the frame's image
key_unknown|two_refused|20|good|walked keys had no record
type_hit|two_refused|20|good|hit where the key must be inserted
type_hit|two_refused|20|good|hit for a key with no slot
type_insert|two_refused|80|good|insert where the key must hit
type_insert|two_refused|80|good|insert of a key that has had slot
key_moved|two_refused|80|good|key moved from slot
slot_clash|two_refused|20|good|slot already held by key
eof_tlast|two_refused|20|good|end-of-frame record without tlast
eof_number|two_refused|20|good|end-of-frame record carries frame number
eof_trunc|two_refused|20|good|truncated bit 1, expected 0
eof_lenerr|two_refused|20|good|length error bit 1, expected 0
eof_listed|two_refused|20|good|hit and insert records were seen
eof_listed|two_refused|20|good|the image walks
eof_full|two_refused|20|good|full field 1, expected 0
eof_bands|two_refused|20|good|bands dropped 1, expected 0
eof_disc|two_refused|20|good|discarded field 1, expected 0
extra_record|two_refused|20|good|record while no frame is expected
shown_change|eof_waits|20|good|shown record changed before it was taken
shown_drop|eof_waits|20|good|m_axis_tvalid fell before the shown record was taken
no_release|two_refused|20|good|s_axis_tready did not rise
m_hold|two_refused|20|good|stall: no transfer
held_number|eof_waits|20|good|the waiting record is not the end-of-frame record
no_hold|eof_waits|20|good|left during the hold
|two_refused|20|bad|key not walked by the frame's image
|first_after_reset|20|good|after the reset's end, after the clear|+gap_pct=99
EOF
)

total=0
passed=0
while IFS='|' read -r fault case at which message extra; do
  total=$((total + 1))
  file=$data
  [ "$which" = bad ] && file=$bad_data
  name=${fault:-${extra:+slow_intake}}
  name=${name:-bad_data}_${case}
  log=$out/$name.log
  args=(+data="$file" +case="$case" +inject_at="$at")
  [ -n "$fault" ] && args+=(+inject="$fault")
  [ -n "$extra" ] && args+=($extra)
  "$sim" "${args[@]}" > "$log" 2>&1
  rc=$?
  if [ $rc -ne 0 ] && grep -q '^ECO2 FAIL' "$log" && grep -qF -- "$message" "$log"; then
    passed=$((passed + 1))
    echo "FAILS AS REQUIRED ${fault:-${extra:-bad data file}} ($case): $(grep -m1 -F -- "$message" "$log" | cut -c1-150)"
  else
    echo "NOT SEEN ${fault:-${extra:-bad data file}} ($case): exit $rc, no \"$message\" in $log"
  fi
done <<< "$runs"

echo "selftest: $passed of $total faults seen by their checks"
echo "$passed passed, $((total - passed)) failed"
[ "$passed" -eq "$total" ]
