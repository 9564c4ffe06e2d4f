#!/bin/sh
# Egress rate of mixed record lengths
set -e
cd "$(dirname "$0")/.."

out=${OUT:-build/checks/egress_mixed}
mkdir -p "$out"

# build the top-level bench on the RTL
files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
echo "egress_mixed: building the bench in $out"
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --x-initial unique --x-assign unique --top-module xtr_tb --Mdir "$out/obj" -Itb -Irtl \
  tb/models/*.sv $files > "$out/build.log" 2>&1 || {
    tail -20 "$out/build.log"
    echo "egress_mixed: FAIL, the bench did not build"
    exit 1
  }

# every case held to 95%, one channel alone too
echo "egress_mixed: running test=egress_mixed with +strict_rate"
"$out/obj/Vxtr_tb" +verilator+seed+1 +test=egress_mixed +strict_rate > "$out/run.log" 2>&1 || true
grep -E "egress rate" "$out/run.log" | sed 's/^/egress_mixed: /'
if grep -q "^BENCH PASS" "$out/run.log"; then
  echo "egress_mixed: PASS"
else
  echo "egress_mixed: FAIL, see $out/run.log"
  exit 1
fi
