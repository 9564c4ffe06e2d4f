#!/bin/sh
# Build and run the channel unit testbench with Verilator.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/chan/unit"
mkdir -p "$out"
cd "$root"
echo "building channel unit testbench"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module chan_tb \
  --Mdir "$out/obj" -o chan_tb \
  rtl/xtr_pkg.sv tb/models/ICGx1_ASAP7_75t_R.sv tb/models/DFFHQNx1_ASAP7_75t_L.sv rtl/xtr_reset_copy.sv tb/models/fakeram7_256x32.sv \
  rtl/xtr_clock_gate.sv rtl/xtr_xbar_port.sv rtl/xtr_ucode_ram.sv \
  rtl/xtr_chan_window.sv rtl/xtr_chan_fetch.sv rtl/xtr_chan_decode.sv rtl/xtr_chan_regfile.sv \
  rtl/xtr_chan_execute.sv rtl/xtr_chan_memory.sv rtl/xtr_chan_loads.sv rtl/xtr_chan_record.sv \
  rtl/xtr_chan_drive.sv rtl/xtr_chan_sample.sv rtl/xtr_chan_bfm.sv rtl/xtr_chan_control.sv \
  rtl/xtr_chan.sv tests/unit/chan/chan_tb.sv > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
status=0
for args in "+seed=1" "+seed=2 +gate_open" "+seed=3" "+seed=4 +gate_open"; do
  echo "run $args"
  "$out/obj/chan_tb" $args > "$out/run.log" 2>&1 || true
  cat "$out/run.log"
  grep -q "^CHAN TB PASS" "$out/run.log" || status=1
done
exit $status
