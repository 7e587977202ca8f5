#!/usr/bin/env bash
# ============================================================================
# scan_sim.sh : scan shift simulation of a stitched netlist
# ============================================================================
# Usage: tools/scan_sim.sh OUT_DIR TOP CHAINS NETLIST...   (from the repository root)
# A DEF is taken in place of a netlist and converted with the LEF files in
# LEFS (the technology, cells, SRAMs and, for the top, the slice).
set -u

out=${1:?output folder}
top=${2:?top module}
chains=${3:?chain count}
shift 3
poppy=${POPPY:-poppy}
seed=${SEED:-1}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out"

if [ $# -eq 0 ]; then
  echo "scan_sim: FAIL: no netlist given" >&2
  exit 1
fi
for netlist in "$@"; do
  if [ ! -s "$netlist" ]; then
    echo "scan_sim: FAIL: $netlist does not exist yet" >&2
    exit 1
  fi
done

# DEF to Verilog
netlists=()
for input in "$@"; do
  case $input in
    *.def)
      if [ -z "${LEFS:-}" ]; then
        echo "scan_sim: FAIL: $input is a DEF and LEFS is empty" >&2
        exit 1
      fi
      converted=$out/$(basename "$input" .def)_def.v
      {
        for lef in $LEFS; do
          echo "read_lef $lef"
        done
        echo "read_def $input"
        echo "write_verilog $converted"
      } > "$out/convert.tcl"
      if ! ${OPENROAD:-openroad} -no_init -exit "$out/convert.tcl" > "$out/convert.log" 2>&1 \
         || [ ! -s "$converted" ]; then
        echo "scan_sim: FAIL: $input not converted (see $out/convert.log)" >&2
        exit 1
      fi
      netlists+=("$converted")
      ;;
    *)
      netlists+=("$input")
      ;;
  esac
done
set -- "${netlists[@]}"

# Trace
python3 scripts/scan_chains.py "$@" --top "$top" --chains "$chains" \
  --include "$out/scan_chains.svh" | tee "$out/chains.txt"
if [ "${PIPESTATUS[0]}" -ne 0 ]; then
  exit 1
fi

# The kit has Verilog models of its RVT cells only. LVT and SLVT cells have
# the same function, so the netlists are simulated as RVT copies.
list=$out/files.f
: > "$list"
for model in SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 \
             OA_RVT_TT_201020; do
  echo "$cells/asap7sc7p5t_$model.v" >> "$list"
done
echo "$cells/empty.v" >> "$list"
ls tb/models/fakeram_*.sv >> "$list"
for netlist in "$@"; do
  copy=$out/rvt_$(basename "$netlist" .gz)
  case $netlist in
    *.gz) zcat "$netlist" ;;
    *)    cat "$netlist" ;;
  esac | sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' > "$copy"
  echo "$copy" >> "$list"
done
echo tests/scan/tb_scan.sv >> "$list"

# Shift
"$poppy" sim -f "$list" +incdir+"$out" -nospecify --top tb_scan --timescale 1ns/1ps \
  --seed "$seed" --threads "${THREADS:-4}" > "$out/sim.log" 2>&1
rc=$?
grep -E '^(chain|SCAN|ERROR|FATAL)' "$out/sim.log" | head -40
if [ $rc -eq 0 ] && grep -q '^SCAN PASS' "$out/sim.log"; then
  echo "scan_sim: PASS $top"
  exit 0
fi
echo "scan_sim: FAIL $top (exit $rc, see $out/sim.log)"
exit 1
