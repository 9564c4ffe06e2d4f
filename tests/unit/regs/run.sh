#!/bin/sh
# Register block unit test: a cfg reset in every cycle of a write, and core resets across a
# write and a read, and core resets while the master still holds reg_req after its acknowledge
set -e
cd "$(dirname "$0")/../../.."

out=${OUT:-build/regs/unit}
phases=${PHASES:-0 300 600 900}

echo "regs: building xtr_regs_tb in $out"
mkdir -p "$out"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module xtr_regs_tb -Mdir "$out" -o xtr_regs_tb \
  rtl/xtr_pkg.sv tb/models/DFFHQNx1_ASAP7_75t_L.sv rtl/xtr_sync2.sv rtl/xtr_reset_sync.sv \
  rtl/xtr_reset.sv rtl/xtr_reset_copy.sv rtl/xtr_perf.sv rtl/xtr_regs_port.sv \
  rtl/xtr_regs_bridge.sv rtl/xtr_regs_file.sv rtl/xtr_regs.sv \
  tests/unit/regs/xtr_regs_tb.sv > "$out/build.log" 2>&1 || {
  tail -40 "$out/build.log"
  exit 1
}

failed=0

# A forced second start must fail, or the count proves nothing.
echo "regs: running the forced double write, which must fail"
"$out/xtr_regs_tb" +access=restart +no_sweep +inject_double 2>&1 | tee "$out/inject_double.log" |
  grep --line-buffered -v "^    "
if grep -q "^BENCH FAIL" "$out/inject_double.log"; then
  echo "  forced double write caught"
else
  echo "  forced double write not caught"
  failed=1
fi

for access in restart ucode; do
  for phase in $phases; do
    log="$out/${access}_phase$phase.log"
    echo "regs: running $access with core_clk $phase ps after cfg_clk"
    "$out/xtr_regs_tb" +access=$access +phase_ps=$phase $ARGS 2>&1 | tee "$log" |
      grep --line-buffered -v "^    "
    if ! grep -q "^BENCH PASS" "$log"; then
      failed=1
    fi
  done
done

for test in core_cut core_sweep core_held; do
  for phase in $phases; do
    log="$out/${test}_phase$phase.log"
    echo "regs: running $test with core_clk $phase ps after cfg_clk"
    "$out/xtr_regs_tb" +test=$test +phase_ps=$phase $ARGS 2>&1 | tee "$log" |
      grep --line-buffered -v "^    "
    if ! grep -q "^BENCH PASS" "$log"; then
      failed=1
    fi
  done
done

if [ $failed -ne 0 ]; then
  echo "regs unit tests: FAIL"
  exit 1
fi
echo "regs unit tests: PASS"
