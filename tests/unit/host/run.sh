#!/bin/sh
# Build and run the host unit testbench
set -e
cd "$(dirname "$0")/../../.."

out=${OUT:-build/host/unit}
tests="basic rate host_reset core_reset order ready sweep reset_window limit_rise"

echo "building xtr_host_tb in $out"
mkdir -p "$out"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module xtr_host_tb -Mdir "$out" -o xtr_host_tb \
  rtl/xtr_pkg.sv tb/models/DFFHQNx1_ASAP7_75t_L.sv rtl/xtr_reset_copy.sv rtl/xtr_sync2.sv rtl/xtr_reset_sync.sv rtl/xtr_reset.sv rtl/xtr_xbar_port.sv \
  rtl/xtr_host_link.sv rtl/xtr_host_ingress.sv rtl/xtr_host_egress.sv \
  rtl/xtr_host_drain.sv rtl/xtr_host_config.sv rtl/xtr_host_gray_step.sv \
  rtl/xtr_host_write.sv rtl/xtr_host_read.sv rtl/xtr_host.sv \
  tests/unit/host/xtr_host_tb.sv > "$out/build.log" 2>&1 || {
  tail -40 "$out/build.log"
  exit 1
}

failed=0
for test in $tests; do
  echo "running $test"
  "$out/xtr_host_tb" "+test=$test" > "$out/$test.log" 2>&1 || true
  grep -v "^- " "$out/$test.log" | grep -v "^$" | sed 's/^/  /' | tail -12
  if ! grep -q "^BENCH PASS" "$out/$test.log"; then
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "host unit tests: FAIL"
  exit 1
fi
echo "host unit tests: PASS"
