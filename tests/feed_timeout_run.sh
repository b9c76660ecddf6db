#!/bin/bash
# Release 1.1's feed-order timeout cases on release 1.0's RTL, one run per case and rate:
# feed_timeout_run.sh WORK_DIR "CASES THAT MUST FAIL" "CASES THAT MUST PASS"
set -euo pipefail

work=$(realpath -m "$1")
must_fail=($2)
must_pass=($3)
cd "$(dirname "$0")/.."
limit=${FEED_TIMEOUT_TIMEOUT:-120}

rm -rf "$work"
mkdir -p "$work/src"
cp -r tb model "$work/src/"
(cd "$work/src" && patch -p1 --quiet --no-backup-if-mismatch < "$OLDPWD/eco/bench_feed_timeout.patch")

mapfile -t sources < <(python3 -c '
import json
for name in json.load(open("designs/sqm_top.json"))["files"]:
    print(name)
')
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --Mdir "$work/obj" -Ieco/tb \
    --top-module sqm_tb -o bench tb/models/icg_cell.sv tb/models/fakeram_256x64.sv \
    tb/models/fakeregfile_128x64.sv "${sources[@]}" "$work/src/model/sqm_model.sv" "$work/src/tb/sqm_tb.sv" \
    > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "feed-timeout: build failed"
  exit 1
fi

# Release 1.0 has neither FEED_HOLD nor FEED_TIMEOUTS, so every case fails on their accesses. An
# error counts as behaviour only when it names neither register nor the APB error they give.
status=0
summary=$work/summary.txt
printf '%-16s %-5s %7s %10s\n' case rate errors behaviour > "$summary"
for rate in fast slow; do
  for name in "${must_fail[@]}" "${must_pass[@]}"; do
    log=$work/${rate}_$name.log
    timeout "$limit" "$work/obj/bench" +verilator+seed+1 +test=feed_timeout "+rate=$rate" "+case=$name" \
      +period_ns=1.0667 > "$log" 2>&1 || true
    # A case either ends with its CASE line or stops on the bench's error limit
    if ! grep -Eq '^CASE |^BENCH FAIL .*stopped after' "$log"; then
      echo "feed-timeout: $name at $rate ended without a verdict"
      status=1
      continue
    fi
    errors=$(grep -c ' ERROR ' "$log" || true)
    behaviour=$(grep ' ERROR ' "$log" | grep -Evc 'pslverr|FEED_TIMEOUTS|FEED_HOLD' || true)
    printf '%-16s %-5s %7s %10s\n' "$name" "$rate" "$errors" "$behaviour" >> "$summary"
    if [[ " ${must_fail[*]} " == *" $name "* ]]; then
      [ "$behaviour" -gt 0 ] || { echo "feed-timeout: $name at $rate passed on release 1.0"; status=1; }
    else
      [ "$behaviour" -eq 0 ] || { echo "feed-timeout: $name at $rate failed on release 1.0 beyond the registers"; status=1; }
    fi
  done
done
cat "$summary"
exit $status
