#!/bin/sh
# Egress rate of records of varying lengths
set -e
cd "$(dirname "$0")/.."

out=${OUT:-build/checks/egress_mixed}
channels=${CHANNELS:-4 5 6 7}
files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

# Build the bench at each channel count side by side, one job each, because
# one large bench file takes most of each build.
for n in $channels; do
  mkdir -p "$out/n$n"
  rm -f "$out/n$n/obj/Vxtr_tb"
  echo "egress_mixed: building the bench at N = $n in $out/n$n"
  verilator --binary --timing -j 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique --top-module xtr_tb -GNUM_CHANNELS=$n -DXTR_TB_CHANNELS \
    --Mdir "$out/n$n/obj" -Itb -Irtl tb/models/*.sv $files > "$out/n$n/build.log" 2>&1 &
done
wait

# every case held to 95% at each channel count
failed=""
for n in $channels; do
  if [ ! -x "$out/n$n/obj/Vxtr_tb" ]; then
    tail -20 "$out/n$n/build.log"
    echo "egress_mixed: N = $n FAIL, the bench did not build"
    failed="$failed $n"
    continue
  fi
  echo "egress_mixed: running test=egress_mixed at N = $n"
  "$out/n$n/obj/Vxtr_tb" +verilator+seed+1 +test=egress_mixed > "$out/n$n/run.log" 2>&1 || true
  grep -E "egress rate|ERROR" "$out/n$n/run.log" | sed "s/^\[[0-9]*\] egress_mixed: /N = $n, /;s/^/egress_mixed: /"
  if grep -q "^BENCH PASS" "$out/n$n/run.log"; then
    echo "egress_mixed: N = $n PASS"
  else
    echo "egress_mixed: N = $n FAIL, see $out/n$n/run.log"
    failed="$failed $n"
  fi
done

if [ -n "$failed" ]; then
  echo "egress_mixed: FAIL at N =$failed"
  exit 1
fi
echo "egress_mixed: PASS at N = $channels"
