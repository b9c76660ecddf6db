#!/bin/bash
# Stopped-clock bench on the top netlist with its partitions, or on the RTL:
# stopped_clock_top_run.sh PARTITION_NETLIST TOP_NETLIST WORK_DIR
# stopped_clock_top_run.sh --rtl RTL_DIR WORK_DIR
set -euo pipefail

rtl_dir=
if [ "${1:-}" = "--rtl" ]; then
  if [ $# -ne 3 ]; then
    echo "usage: stopped_clock_top_run.sh --rtl RTL_DIR WORK_DIR"
    exit 1
  fi
  rtl_dir=$(realpath -m "$2")
  work=$(realpath -m "$3")
else
  if [ $# -ne 3 ]; then
    echo "usage: stopped_clock_top_run.sh PARTITION_NETLIST TOP_NETLIST WORK_DIR"
    exit 1
  fi
  port_netlist=$(realpath -m "$1")
  top_netlist=$(realpath -m "$2")
  work=$(realpath -m "$3")
fi
cd "$(dirname "$0")/.."
seed=${STOPPED_CLOCK_TOP_SEED:-1}
stop_ns=${STOPPED_CLOCK_TOP_STOP_NS:-3000}
limit=${STOPPED_CLOCK_TOP_TIMEOUT:-3600}
bench=tb/stopped_clock_top_tb.sv
for tool in vvp python3 timeout; do
  command -v $tool > /dev/null || { echo "stopped-clock-top: $tool is not on PATH"; exit 1; }
done

rm -rf "$work"
mkdir -p "$work"

# RTL in Verilator
# Icarus 13 rejects merge_tree's indexed arrays of packed structs and the engine's assertions
# with arguments, so the RTL runs where the project's RTL bench runs.
if [ -n "$rtl_dir" ]; then
  command -v verilator > /dev/null || { echo "stopped-clock-top: verilator is not on PATH"; exit 1; }
  mapfile -t files < <(python3 -c '
import json, os, sys
for name in json.load(open("designs/sqm_top.json"))["files"]:
    print(os.path.join(sys.argv[1], os.path.basename(name)))' "$rtl_dir")
  for file in "${files[@]}" tb/models/icg_cell.sv tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv; do
    if [ ! -f "$file" ]; then
      echo "stopped-clock-top: missing $file"
      exit 1
    fi
  done
  if ! TMPDIR=/tmp verilator --binary --timing -j 2 --timescale 1ps/1fs -Wno-fatal -Wno-lint -Wno-style \
      -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTIDRIVEN --x-initial unique --x-assign unique \
      +incdir+tb --Mdir "$work/obj" --top-module stopped_clock_top_tb -o sim tb/models/icg_cell.sv \
      tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv "${files[@]}" "$bench" \
      > "$work/build.log" 2>&1; then
    grep -E '%Error' "$work/build.log" | head -20
    echo "stopped-clock-top: compile failed"
    exit 1
  fi
  simulate=("$work/obj/sim" "+verilator+seed+$seed" "+verilator+rand+reset+2")
else
  : "${FLOW_HOME:?FLOW_HOME is not set}"
  command -v iverilog > /dev/null || { echo "stopped-clock-top: iverilog is not on PATH"; exit 1; }

  # Kit cell models, read in place, and the project's macro models
  cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
  seq_models=$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v
  models=(
    "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
    "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
    "$cells/asap7sc7p5t_OA_RVT_TT_201020.v"
    "$seq_models"
    "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
    "$cells/empty.v"
    tb/models/fakeram_256x64.sv
    tb/models/fakeregfile_128x64.sv
  )
  for file in "$port_netlist" "$top_netlist" "${models[@]}"; do
    if [ ! -f "$file" ]; then
      echo "stopped-clock-top: missing $file"
      exit 1
    fi
  done
  # Icarus 12 leaves the kit models' delayed timing-check signals undriven
  icarus=$(iverilog -V 2>&1 | head -1 || true)
  if ! grep -Eq 'version (1[3-9]|[2-9][0-9])\.' <<< "$icarus"; then
    echo "stopped-clock-top: Icarus Verilog 13 or later is needed, found: $icarus"
    exit 1
  fi

  python3 tests/sim_netlist.py "$seq_models" "$work/delayed_cells.v" \
    "$port_netlist" "$work/sqm_port.v" "$top_netlist" "$work/sqm_top.v"

  # Power-up values in every partition copy and in the top, as in the rate-switch bench
  start="stopped_clock_top_tb.core_rst_n === 1'b0 && stopped_clock_top_tb.presetn === 1'b0"
  scopes=()
  for port in 0 1 2 3 4 5 6 7; do
    scopes+=(--scope "stopped_clock_top_tb.dut.\\u_port[$port].u_partition ")
  done
  python3 tests/mode_switch_powerup.py "$port_netlist" "$work/powerup_port.v" "${scopes[@]}" \
    --name stopped_clock_top_port_powerup --start "$start" --seed "$seed"
  python3 tests/mode_switch_powerup.py "$top_netlist" "$work/powerup_top.v" --scope stopped_clock_top_tb.dut \
    --name stopped_clock_top_powerup --leave u_apb.rate_ --start "$start" --seed "$seed"

  if ! iverilog -g2012 -I tb -o "$work/sim" -s stopped_clock_top_tb -s stopped_clock_top_port_powerup \
      -s stopped_clock_top_powerup "$bench" "$work/powerup_port.v" "$work/powerup_top.v" \
      "$work/delayed_cells.v" "$work/sqm_port.v" "$work/sqm_top.v" "${models[@]}" > "$work/build.log" 2>&1; then
    grep -v 'sorry: ifnone' "$work/build.log" | tail -20
    echo "stopped-clock-top: compile failed"
    exit 1
  fi
  simulate=(vvp -n "$work/sim")
fi

begin=$(date +%s)
status=0
timeout "$limit" "${simulate[@]}" "+seed=$seed" "+stop_ns=$stop_ns" > "$work/run.log" 2>&1 || status=$?
grep -v '\$finish called\|^- ' "$work/run.log"
echo "stopped-clock-top: simulation took $(( $(date +%s) - begin )) s"
if [ "$status" = 124 ]; then
  echo "stopped-clock-top: no verdict within $limit s"
  exit 1
fi
if [ "$status" != 0 ] || ! grep -Eq '^STOPPED CLOCK TOP (PASS|FAIL)' "$work/run.log"; then
  echo "stopped-clock-top: simulation ended without a verdict (status $status)"
  exit 1
fi
