#!/bin/sh
# Top-level smoke test at 4, 6 and 7 channels
set -e
cd "$(dirname "$0")/../../.."

out=build/ctrl/top
mkdir -p "$out"

# take the design's files unless a list is given
if [ -z "$FILES" ]; then
  FILES=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
fi

status=0
for channels in 4 6 7; do
  echo "top: building with NUM_CHANNELS=$channels"
  verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -GNUM_CHANNELS=$channels --top-module xtr_top_tb --Mdir "$out/n$channels" \
    $FILES tb/models/*.sv tests/unit/top/xtr_top_tb.sv > "$out/build_n$channels.log" 2>&1 || {
      echo "top: build failed, see $out/build_n$channels.log"
      status=1
      continue
    }
  echo "top: running with NUM_CHANNELS=$channels"
  "$out/n$channels/Vxtr_top_tb" | tee "$out/run_n$channels.log"
  grep -q "^PASS" "$out/run_n$channels.log" || status=1
done

if [ $status -eq 0 ]; then
  echo "top: all passed"
else
  echo "top: FAILED"
fi
exit $status
