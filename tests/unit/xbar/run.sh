#!/bin/sh
# Crossbar unit test at 4, 6 and 7 channels
set -e
cd "$(dirname "$0")/../../.."

out=build/xbar/unit
mkdir -p "$out"

files="rtl/xtr_pkg.sv rtl/xtr_xbar_port.sv rtl/xtr_xbar_queue.sv rtl/xtr_xbar_match.sv
  rtl/xtr_xbar_return.sv rtl/xtr_xbar.sv rtl/xtr_bank_ram.sv tb/models/fakeram_256x64.sv
  tests/unit/xbar/xtr_xbar_tb.sv"

status=0
for channels in ${CHANNELS:-4 6 7}; do
  echo "xbar: building with NUM_CHANNELS=$channels"
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -GNUM_CHANNELS=$channels -GSEED=${SEED:-1} --top-module xtr_xbar_tb --Mdir "$out/n$channels" \
      $files > "$out/build_n$channels.log" 2>&1; then
    echo "xbar: build failed, see $out/build_n$channels.log"
    status=1
    continue
  fi
  echo "xbar: running with NUM_CHANNELS=$channels"
  "$out/n$channels/Vxtr_xbar_tb" | tee "$out/run_n$channels.log"
  if ! grep -q "^PASS" "$out/run_n$channels.log" || grep -q "FAIL" "$out/run_n$channels.log"; then
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "xbar: all passed"
else
  echo "xbar: FAILED"
fi
exit $status
