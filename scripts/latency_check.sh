#!/bin/bash
# Builds the RTL at the smallest and the largest sizing and runs the workload there. The testbench checks that every
# residual comes exactly L cycles after its pair, that L is at most 128 and that II and L equal the schedule table.
set -u
cd "$(dirname "$0")/.."

design=${BENCH_DESIGN:-design.json}
period=0.889
status=0

if [ ! -f "$design" ]; then
  echo "latency check: $design is missing"
  exit 1
fi
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
if ! echo " $rtl " | grep -q " rtl/gae.sv "; then
  echo "latency check: $design does not list rtl/gae.sv"
  exit 1
fi

for size in 12 22; do
  folder=build/latency/n$size
  mkdir -p "$folder"

  # copy of the top with another default size, since the testbench sets no parameter
  sed -E "s/(parameter +int +MULTIPLIERS += *)[0-9]+/\1$size/" rtl/gae.sv > "$folder/gae.sv"
  if ! grep -Eq "parameter +int +MULTIPLIERS += *$size\b" "$folder/gae.sv"; then
    echo "latency check: MULTIPLIERS not found in rtl/gae.sv"
    exit 1
  fi
  files=$(echo " $rtl " | sed "s| rtl/gae.sv | $folder/gae.sv |")

  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
      -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module gae_tb --Mdir "$folder/obj" -o gae_tb \
      $files sim/models/*.v tb/*.sv > "$folder/build.log" 2>&1; then
    echo "N = $size: the build failed, see $folder/build.log"
    status=1
    continue
  fi

  "$folder/obj/gae_tb" +test=workload +period_ns=$period > "$folder/workload.log" 2>&1
  id=$(grep -m 1 '^ID ' "$folder/workload.log")
  last=$(sed '/^- .*Verilog \$finish/,$d' "$folder/workload.log" | grep -v '^FIGURE \|^- \|^ *$' | tail -1)
  interval=$(grep -m 1 '^FIGURE pair_interval_cycles' "$folder/workload.log" | awk '{print $3}')
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$folder/workload.log" && [ -n "$id" ]; then
    echo "N = $size: pass, $id, measured interval $interval"
  else
    echo "N = $size: FAIL, $(grep -m 1 'ERROR\|BENCH FAIL\|%Error' "$folder/workload.log"), see $folder/workload.log"
    status=1
  fi
done
exit $status
