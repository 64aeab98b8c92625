#!/usr/bin/env bash
# Testbench build and runs
set -uo pipefail

cd "$(dirname "$0")/.."
out=${TB_OUT:-build/tb}
period_ns=0.68
mkdir -p "$out"

# every RTL file but the MAC stub must be in the file list
missing=0
for file in rtl/*.sv; do
  [ "$file" = rtl/rx_mac_quad.sv ] && continue
  if ! grep -qx "$file" tb/bench.f; then
    echo "tb/bench.f lacks $file"
    missing=1
  fi
done
[ "$missing" = 0 ] || exit 1

# build once
echo "building the testbench in $out/obj with ${THREADS:-4} threads"
start=$(date +%s)
if ! verilator --binary --timing -j "${THREADS:-4}" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module txd_tb -f tb/bench.f -Mdir "$out/obj" -o txd_tb > "$out/build.log" 2>&1; then
  grep -m 20 '%Error' "$out/build.log"
  echo "build failed, see $out/build.log"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# run every entry, each with any extra arguments given to this script
passed=0
failed=0
total_start=$(date +%s%N)
while read -r plusargs; do
  case "$plusargs" in
    '' | '#'*) continue ;;
  esac
  name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g')
  log="$out/$name.log"
  run_start=$(date +%s%N)
  timeout 300 "$out/obj/txd_tb" $plusargs "$@" +period_ns=$period_ns > "$log" 2>&1
  status=$?
  milliseconds=$(( ($(date +%s%N) - run_start) / 1000000 ))
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  if [ "$status" = 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e '^%Error' -e 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf 'PASS %-28s %6d ms  %s\n' "$name" "$milliseconds" "$figures"
  else
    failed=$((failed + 1))
    reason=$(grep -m 1 -e 'MISMATCH' -e '%Error' "$log" | cut -c 1-160)
    printf 'FAIL %-28s %6d ms  %s\n' "$name" "$milliseconds" "${reason:-exit $status, last line: $last}"
  fi
done < tb/runs.txt
echo "all runs: $(( ($(date +%s%N) - total_start) / 1000000 )) ms"
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
