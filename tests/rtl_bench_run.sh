#!/bin/bash
# One run of the project's bench on a given RTL: rtl_bench_run.sh RTL_DIR WORK_DIR TEST [PLUSARG...]
# The sources are the design's own list taken from RTL_DIR; the bench, model and cell models are
# this checkout's. The run's verdict line decides: BENCH PASS exits 0, anything else 1.
set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: rtl_bench_run.sh RTL_DIR WORK_DIR TEST [PLUSARG...]"
  exit 1
fi
rtl_dir=$(realpath -m "$1")
work=$(realpath -m "$2")
test_name=$3
shift 3
cd "$(dirname "$0")/.."
limit=${RTL_BENCH_TIMEOUT:-600}
for tool in verilator python3 timeout; do
  command -v $tool > /dev/null || { echo "rtl-bench: $tool is not on PATH"; exit 1; }
done

rm -rf "$work"
mkdir -p "$work"

mapfile -t files < <(python3 -c '
import json, os, sys
for name in json.load(open("designs/sqm_top.json"))["files"]:
    print(os.path.join(sys.argv[1], os.path.basename(name)))' "$rtl_dir")
for file in "${files[@]}" tb/models/icg_cell.sv tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv \
    model/sqm_model.sv tb/sqm_tb.sv; do
  if [ ! -f "$file" ]; then
    echo "rtl-bench: missing $file"
    exit 1
  fi
done

if ! TMPDIR=/tmp verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    +incdir+tb +incdir+model --Mdir "$work/obj" --top-module sqm_tb -o sim tb/models/icg_cell.sv \
    tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv "${files[@]}" model/sqm_model.sv \
    tb/sqm_tb.sv > "$work/build.log" 2>&1; then
  grep -E '%Error' "$work/build.log" | head -20
  echo "rtl-bench: compile failed"
  exit 1
fi

status=0
timeout "$limit" "$work/obj/sim" +test=$test_name "$@" +verilator+seed+1 > "$work/run.log" 2>&1 || status=$?
grep -E 'ERROR|PASS|FAIL|heads left' "$work/run.log" | head -20
if [ $status -eq 124 ]; then
  echo "rtl-bench: time-out after $limit s"
  exit 1
fi

# The simulation ends with status 0 on a failing bench too, so its own verdict line decides
if [ $status -ne 0 ] || ! grep -qx 'BENCH PASS' "$work/run.log"; then
  exit 1
fi
