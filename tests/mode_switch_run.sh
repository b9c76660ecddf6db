#!/bin/bash
# Rate-switch bench on a partition netlist:
# mode_switch_run.sh [--fault] [--late-rise PS] [--sdf SDF] NETLIST WORK_DIR
set -euo pipefail

fault=0
late_rise=""
sdf=""
while [ "${1:-}" = "--fault" ] || [ "${1:-}" = "--late-rise" ] || [ "${1:-}" = "--sdf" ]; do
  if [ "$1" = "--fault" ]; then
    fault=1
    shift
  elif [ "$1" = "--late-rise" ]; then
    late_rise=$2
    shift 2
  else
    sdf=$(realpath -m "$2")
    shift 2
  fi
done
netlist=$(realpath -m "$1")
work=$(realpath -m "$2")
cd "$(dirname "$0")/.."
seed=${MODE_SWITCH_SEED:-1}
limit=${MODE_SWITCH_TIMEOUT:-300}
: "${FLOW_HOME:?FLOW_HOME is not set}"

# Kit cell models, read in place
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
models=(
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$cells/empty.v"
)
for file in "$netlist" "${models[@]}" ${sdf:+"$sdf"}; do
  if [ ! -f "$file" ]; then
    echo "mode-switch: missing $file"
    exit 1
  fi
done

# Icarus 12 leaves the kit models' delayed timing-check signals undriven
icarus=$(iverilog -V 2>&1 | head -1 || true)
if ! grep -Eq 'version (1[3-9]|[2-9][0-9])\.' <<< "$icarus"; then
  echo "mode-switch: Icarus Verilog 13 or later is needed, found: $icarus"
  exit 1
fi

rm -rf "$work"
mkdir -p "$work"

# The kit ships Verilog for the R flavour only. L and SL cells have the same functions, so the
# netlist copy names their R twins.
sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' "$netlist" > "$work/sqm_port.v"
if [ "$fault" = 1 ]; then
  python3 tests/mode_switch_fault.py "$work/sqm_port.v" "$work/sqm_port_fault.v"
  mv "$work/sqm_port_fault.v" "$work/sqm_port.v"
fi
python3 tests/mode_switch_powerup.py "$work/sqm_port.v" "$work/powerup.v" --seed "$seed"

# Timed run: plain instance names, the SDF as Icarus reads it and model copies in ps
# Each SDF value holds the early and the late delay of one corner, and -Tmax takes the late one.
timing=()
if [ -n "$sdf" ]; then
  mkdir -p "$work/timed"
  python3 tests/mode_switch_sdf.py --sdf "$sdf" --netlist "$work/sqm_port.v" --powerup "$work/powerup.v" \
    --models "${models[@]}" --out "$work/timed" > "$work/sdf.log"
  cat "$work/sdf.log"
  mv "$work/timed/sqm_port.v" "$work/timed/powerup.v" "$work/"
  mapfile -t models < "$work/timed/models.txt"
  timing=(-gspecify -ginterconnect -Tmax "-DMODE_SWITCH_SDF=\"$work/timed/sqm_port.sdf\"")
fi
python3 tests/mode_switch_probe.py "$work/sqm_port.v" "$work/mode_switch_probe.vh"

# The late rise goes in after the probe has found the mux output, so that the bench watches the
# delayed net there rather than the new one behind it.
if [ -n "$late_rise" ]; then
  python3 tests/mode_switch_rise_fault.py --delay "$late_rise" "$work/sqm_port.v" "$work/sqm_port_fault.v"
  mv "$work/sqm_port_fault.v" "$work/sqm_port.v"
fi

# Icarus, because Verilator lets one sequential UDP see another's new output on the same edge
if ! iverilog -g2012 "${timing[@]}" -I tb -I "$work" -o "$work/sim" -s mode_switch_tb -s mode_switch_powerup \
    tb/mode_switch_tb.sv "$work/powerup.v" "$work/sqm_port.v" "${models[@]}" > "$work/build.log" 2>&1; then
  grep -v -e 'sorry: ifnone' -e 'Timing checks are not supported' "$work/build.log" | tail -20
  echo "mode-switch: compile failed"
  exit 1
fi

start=$(date +%s)
status=0
# vvp acts on the time-out's signal only once $sdf_annotate has returned, so a kill follows
timeout -k 30 "$limit" vvp -n "$work/sim" "+seed=$seed" > "$work/run.log" 2>&1 || status=$?
cat "$work/run.log"
echo "mode-switch: simulation took $(( $(date +%s) - start )) s"
if [ "$status" = 124 ] || [ "$status" = 137 ]; then
  echo "mode-switch: no verdict within $limit s"
  exit 1
fi
if [ "$status" != 0 ] || ! grep -Eq '^MODE SWITCH (PASS|FAIL)' "$work/run.log"; then
  echo "mode-switch: simulation ended without a verdict (status $status)"
  exit 1
fi

# Annotation and timing checks of the timed run
# Icarus evaluates no timing check ($setuphold, $width): it says so once for each check at
# compile time and reads the delayed signals as plain copies, so it prints no violation. The
# count below stays as a guard for a simulator that does print them. A violation at a
# synchronizer's first stage (meta, stages[0]) is expected on the asynchronous crossings, and any
# other one fails.
if [ -n "$sdf" ]; then
  sdf_messages=$(grep -c '^SDF \(ERROR\|WARNING\)' "$work/run.log" || true)
  if [ "$sdf_messages" != 0 ]; then
    grep -m 10 '^SDF \(ERROR\|WARNING\)' "$work/run.log"
    echo "mode-switch: the SDF did not annotate cleanly ($sdf_messages messages)"
    exit 1
  fi
  unchecked=$(grep -c 'Timing checks are not supported' "$work/build.log" || true)
  violations=$(grep -Ei 'timing violation|\$(setup|hold|setuphold|width|recovery|removal|recrem|period)\b' "$work/run.log" || true)
  expected=$(grep -Ec '(meta|stages\[0\])' <<< "$violations" || true)
  total=$(grep -c . <<< "$violations" || true)
  echo "mode-switch: timing checks: $unchecked in the cell models, not evaluated by Icarus; $total violation messages, $expected of them at a synchronizer's first stage"
  if [ "$total" != "$expected" ]; then
    grep -Ev '(meta|stages\[0\])' <<< "$violations" | head -10
    echo "mode-switch: timing-check violations outside the synchronizers' first stages"
    exit 1
  fi
fi
