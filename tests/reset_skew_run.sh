#!/bin/bash
# Reset-tree skew run: reset_skew_run.sh RTL_DIR WORK_DIR
# The bench with tb/reset_skew.sv bound into every frame writer, +test=rx_reset_split with 500 ps
# of skew between the writer's reset and its write address register
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: reset_skew_run.sh RTL_DIR WORK_DIR"
  exit 1
fi
rtl_dir=$(realpath -m "$1")
work=$(realpath -m "$2")
cd "$(dirname "$0")/.."
skew_ps=${RESET_SKEW_PS:-500}
limit=${RESET_SKEW_TIMEOUT:-600}
for tool in verilator python3 timeout; do
  command -v $tool > /dev/null || { echo "reset-skew: $tool is not on PATH"; exit 1; }
done

rm -rf "$work"
mkdir -p "$work"

# Sources in the order of the design's own list
mapfile -t files < <(python3 -c '
import json, os, sys
for name in json.load(open("designs/sqm_top.json"))["files"]:
    print(os.path.join(sys.argv[1], os.path.basename(name)))' "$rtl_dir")
for file in "${files[@]}" tb/models/icg_cell.sv tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv \
    model/sqm_model.sv tb/sqm_tb.sv tb/reset_skew.sv; do
  if [ ! -f "$file" ]; then
    echo "reset-skew: missing $file"
    exit 1
  fi
done

if ! TMPDIR=/tmp verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    +incdir+tb +incdir+model --Mdir "$work/obj" --top-module sqm_tb -o sim tb/models/icg_cell.sv \
    tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv "${files[@]}" model/sqm_model.sv \
    tb/sqm_tb.sv tb/reset_skew.sv > "$work/build.log" 2>&1; then
  grep -E '%Error' "$work/build.log" | head -20
  echo "reset-skew: compile failed"
  exit 1
fi

status=0
timeout "$limit" "$work/obj/sim" +test=rx_reset_split +reset_skew_ps=$skew_ps +verilator+seed+1 \
  +verilator+rand+reset+2 > "$work/run.log" 2>&1 || status=$?
grep -E 'reset skew:|ERROR|PASS|FAIL' "$work/run.log" | head -20
if [ $status -eq 124 ]; then
  echo "reset-skew: time-out after $limit s"
  exit 1
fi

# The simulation ends with status 0 on a failing bench too, so its own verdict line decides
if [ $status -ne 0 ] || ! grep -qx 'BENCH PASS' "$work/run.log"; then
  exit 1
fi
