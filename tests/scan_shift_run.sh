#!/bin/bash
# Scan shift on the partition alone and, given the top netlist, on the top with its partitions:
# scan_shift_run.sh WORK_DIR PARTITION_NETLIST [TOP_NETLIST]
set -uo pipefail

work=$(realpath -m "$1")
port_netlist=$(realpath -m "$2")
top_netlist=${3:+$(realpath -m "$3")}
cd "$(dirname "$0")/.."
limit=${SCAN_SHIFT_TIMEOUT:-1800}

if [ -z "${FLOW_HOME:-}" ]; then
  echo "scan-shift: FLOW_HOME is not set"
  echo "SCAN SHIFT FAIL: no result"
  exit 1
fi

# Kit cell models, read in place
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
seq_models=$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v
models=(
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$seq_models"
  "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$cells/empty.v"
)
macros=(tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv)

# One level: chains from the netlist as it stands, then the shift
run_level() {
  local level=$1
  local dir=$work/$level
  local netlists=("$port_netlist")
  local copies=("$port_netlist" "$dir/sqm_port.v")
  local sources=("$dir/sqm_port.v" "${models[@]}")
  local top=0
  if [ "$level" = sqm_top ]; then
    netlists+=("$top_netlist")
    copies+=("$top_netlist" "$dir/sqm_top.v")
    sources+=("$dir/sqm_top.v" "${macros[@]}")
    top=1
  fi

  for file in "${netlists[@]}" "${models[@]}"; do
    if [ ! -f "$file" ]; then
      echo "scan-shift: missing $file"
      return 1
    fi
  done
  for tool in iverilog vvp python3 timeout; do
    if ! command -v $tool > /dev/null; then
      echo "scan-shift: $tool is not on PATH"
      return 1
    fi
  done
  # Icarus 12 leaves the kit models' delayed timing-check signals undriven
  local icarus
  icarus=$(iverilog -V 2>&1 | head -1 || true)
  if ! grep -Eq 'version (1[3-9]|[2-9][0-9])\.' <<< "$icarus"; then
    echo "scan-shift: Icarus Verilog 13 or later is needed, found: $icarus"
    return 1
  fi

  rm -rf "$dir"
  mkdir -p "$dir"
  python3 tests/scan_chains.py "${netlists[@]}" "$dir/chains.txt" || return 1
  python3 tests/sim_netlist.py --scan-flops "$seq_models" "$dir/delayed_cells.v" "${copies[@]}" || return 1

  if ! iverilog -g2012 -o "$dir/sim" -s scan_shift_tb -P scan_shift_tb.TOP=$top tb/scan_shift_tb.sv \
      tb/scan_flops.sv "$dir/delayed_cells.v" "${sources[@]}" > "$dir/build.log" 2>&1; then
    grep -v 'sorry: ifnone' "$dir/build.log" | tail -20
    echo "scan-shift: $level compile failed"
    return 1
  fi

  local start
  local status=0
  start=$(date +%s)
  timeout "$limit" vvp -n "$dir/sim" "+chains=$dir/chains.txt" > "$dir/run.log" 2>&1 || status=$?
  grep -v '\$finish called' "$dir/run.log"
  echo "scan-shift: $level simulation took $(( $(date +%s) - start )) s"
  if [ "$status" = 124 ]; then
    echo "scan-shift: $level gave no verdict within $limit s"
    return 1
  fi
  if [ "$status" != 0 ] || ! grep -Eq '^SCAN SHIFT (PASS|FAIL): [0-9]+/[0-9]+ chains' "$dir/run.log"; then
    echo "scan-shift: $level simulation ended without a verdict (status $status)"
    return 1
  fi
}

levels=(sqm_port)
if [ -n "$top_netlist" ]; then
  levels+=(sqm_top)
fi

# Figure over both levels
passed=0
total=0
failed=0
summary=()
for level in "${levels[@]}"; do
  if run_level "$level"; then
    counts=$(grep -Eo '^SCAN SHIFT (PASS|FAIL): [0-9]+/[0-9]+' "$work/$level/run.log" | grep -Eo '[0-9]+/[0-9]+')
    passed=$(( passed + ${counts%/*} ))
    total=$(( total + ${counts#*/} ))
    [ "${counts%/*}" = "${counts#*/}" ] || failed=1
    summary+=("$level $counts")
  else
    failed=1
    summary+=("$level no result")
  fi
done

result=PASS
[ "$failed" = 0 ] || result=FAIL
joined=$(printf '%s, ' "${summary[@]}")
echo "SCAN SHIFT $result: $passed/$total chains passed (${joined%, })"
[ "$failed" = 0 ]
