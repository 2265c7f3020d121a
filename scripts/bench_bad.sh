#!/bin/bash
# One testbench run on the RTL, or on a patched copy that must fail the given checks
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
patch_file=""
out=""
test_name=sensor
window='^BENCH FAIL: sensor_trip rose at sensor_clk edge -?[0-9]+ after the second sensor reset, not in 22 to 37$'
expected=()
while [ $# -gt 0 ]; do
  case $1 in
    --patch) patch_file=$(realpath "$2"); shift 2 ;;
    --out) out=$(realpath -m "$2"); shift 2 ;;
    --test) test_name=$2; shift 2 ;;
    --expect) expected+=("$2"); shift 2 ;;
    *) echo "usage: $0 [--patch FILE] [--out DIR] [--test NAME --expect REGEX...]" >&2; exit 2 ;;
  esac
done
case_name=unpatched
if [ -n "$patch_file" ]; then
  case_name=$(basename "$patch_file" .patch)
fi
out=${out:-$root/build/bench_bad/$case_name}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
rm -rf "$out"
mkdir -p "$out/models"
cd "$root"

# SRAM models
# The kit's models OR new data into the old word on a write, so the copies write plainly.
for macro in fakeram7_2048x39 fakeram_256x64; do
  model=$out/models/$macro.v
  sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
      "$FLOW_HOME/platforms/asap7/verilog/$macro.v" > "$model"
  if grep -q '| (mem' "$model" || ! grep -q 'mem\[addr_in\] <= wd_in;' "$model"; then
    echo "BENCH_BAD FAIL: the kit's $macro model no longer has the expected write line"
    exit 1
  fi
done

# RTL copy
design_files='import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))'
python3 -c "$design_files" design.json > "$out/rtl_files.txt"
mapfile -t rtl_files < "$out/rtl_files.txt"
cp --parents "${rtl_files[@]}" "$out"
if [ -n "$patch_file" ]; then
  echo "BENCH_BAD applying $patch_file"
  patch -s -d "$out" -p1 < "$patch_file" || { echo "BENCH_BAD FAIL: $patch_file does not apply"; exit 1; }
  diff -r rtl "$out/rtl" > "$out/patch.diff" || true
  echo "BENCH_BAD $(grep -c '^[<>]' "$out/patch.diff") lines differ from rtl/"
fi
rtl_files=("${rtl_files[@]/#/$out/}")

# Compile
# The sensor model imports the stimulus package, so the package goes first. The C++ is built without optimisation,
# which keeps the compile under a minute, and one test runs in about a second anyway.
start=$(date +%s)
if ! timeout 900 verilator --binary --timing --timescale 1ns/1ps -j 2 \
       -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
       --x-initial unique --x-assign unique --top-module evpn_engine_tb --Mdir "$out/obj" -o bench \
       -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
       tb/tv_sensor_stimulus.sv "${rtl_files[@]}" views/tv_sensor.sv "$out/models/fakeram7_2048x39.v" \
       "$out/models/fakeram_256x64.v" scripts/icg_cell.sv tb/evpn_ref_model.sv tb/evpn_engine_tb.sv \
       > "$out/compile.log" 2>&1
then
  grep -E '^%Error' "$out/compile.log" | head -n 20 || tail -n 20 "$out/compile.log"
  echo "BENCH_BAD FAIL: Verilator could not build the testbench"
  exit 1
fi
compiled=$(date +%s)

# Run
status=0
timeout 300 "$out/obj/bench" +verilator+seed+1 +test=$test_name > "$out/run.log" 2>&1 || status=$?
finished=$(date +%s)
grep -E "^BENCH |^$test_name: " "$out/run.log" | head -n 40 || true
echo "BENCH_BAD times: compile $((compiled - start)) s, run $((finished - compiled)) s"

# Verdict
errors=$(grep -c '^BENCH FAIL: ' "$out/run.log" || true)
if [ $status -eq 124 ]; then
  echo "BENCH_BAD FAIL: the run timed out after 300 s"
  exit 1
fi
if [ $status -ne 0 ] || ! grep -q -e '^BENCH PASS$' -e '^BENCH FAIL$' "$out/run.log"; then
  echo "BENCH_BAD FAIL: the run ended without a verdict (exit $status)"
  exit 1
fi

# Checks named with --expect: the patched copy must fail each of them, and the RTL none
if [ ${#expected[@]} -gt 0 ]; then
  if [ -z "$patch_file" ]; then
    if ! grep -q '^BENCH PASS$' "$out/run.log"; then
      echo "BENCH_BAD FAIL: the unpatched design does not pass test $test_name"
      exit 1
    fi
    echo "BENCH_BAD PASS: the unpatched design passes test $test_name"
    exit 0
  fi
  missed=0
  for pattern in "${expected[@]}"; do
    if ! grep -Eq "$pattern" "$out/run.log"; then
      echo "BENCH_BAD FAIL: $case_name does not fail the check $pattern"
      missed=1
    fi
  done
  if [ $missed -ne 0 ]; then
    exit 1
  fi
  echo "BENCH_BAD PASS: every named check fails on $case_name ($errors errors in all)"
  exit 0
fi

if [ -z "$patch_file" ]; then
  if grep -Eq "$window" "$out/run.log" || ! grep -q '^BENCH PASS$' "$out/run.log"; then
    echo "BENCH_BAD FAIL: the unpatched design does not pass test sensor"
    exit 1
  fi
  echo "BENCH_BAD PASS: the unpatched design meets the window"
  exit 0
fi

if ! grep -Eq "$window" "$out/run.log"; then
  echo "BENCH_BAD FAIL: $case_name does not break the window"
  exit 1
fi
if [ "$errors" -ne 1 ]; then
  echo "BENCH_BAD FAIL: $case_name gives $errors errors, not the window error alone"
  exit 1
fi
echo "BENCH_BAD PASS: the window check, and nothing else, fails on $case_name"
