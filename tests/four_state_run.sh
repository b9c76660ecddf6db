#!/bin/bash
# Four-state reset run on the top: four_state_run.sh WORK_DIR PARTITION_NETLIST TOP_NETLIST
set -euo pipefail

work=$(realpath -m "$1")
port_netlist=$(realpath -m "$2")
top_netlist=$(realpath -m "$3")
cd "$(dirname "$0")/.."
limit=${FOUR_STATE_TIMEOUT:-1200}
: "${FLOW_HOME:?FLOW_HOME is not set}"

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
    echo "four-state: missing $file"
    exit 1
  fi
done
for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || { echo "four-state: $tool is not on PATH"; exit 1; }
done
# Icarus 12 leaves the kit models' delayed timing-check signals undriven
icarus=$(iverilog -V 2>&1 | head -1 || true)
if ! grep -Eq 'version (1[3-9]|[2-9][0-9])\.' <<< "$icarus"; then
  echo "four-state: Icarus Verilog 13 or later is needed, found: $icarus"
  exit 1
fi

rm -rf "$work"
mkdir -p "$work"

python3 tests/sim_netlist.py "$seq_models" "$work/delayed_cells.v" \
  "$port_netlist" "$work/sqm_port.v" "$top_netlist" "$work/sqm_top.v"

if ! iverilog -g2012 -o "$work/sim" -s four_state_tb tb/four_state_tb.sv "$work/delayed_cells.v" \
    "$work/sqm_port.v" "$work/sqm_top.v" "${models[@]}" > "$work/build.log" 2>&1; then
  grep -v 'sorry: ifnone' "$work/build.log" | tail -20
  echo "four-state: compile failed"
  exit 1
fi

start=$(date +%s)
status=0
timeout "$limit" vvp -n "$work/sim" > "$work/run.log" 2>&1 || status=$?
grep -v '\$finish called' "$work/run.log"
echo "four-state: simulation took $(( $(date +%s) - start )) s"
if [ "$status" = 124 ]; then
  echo "four-state: no verdict within $limit s"
  exit 1
fi
if [ "$status" != 0 ] || ! grep -Eq '^FOUR STATE (PASS|FAIL): [0-9]+ control outputs' "$work/run.log"; then
  echo "four-state: simulation ended without a verdict (status $status)"
  exit 1
fi
grep -Eq '^FOUR STATE PASS' "$work/run.log"
