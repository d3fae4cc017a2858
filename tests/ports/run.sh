#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)

# RTL names another tree to test, WORK the build folder
rtl=${RTL:-$root/rtl}
work=${WORK:-$root/build/ports}
jobs=${JOBS:-4}
mkdir -p "$work"

verilator --binary --timing -j "$jobs" --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique --timescale 1ns/1ps \
  --top-module etc_ports_tb -Mdir "$work/obj" -o etc_ports_tb \
  "$rtl/common/etc_pkg.sv" "$rtl/common/etc_sync.sv" "$rtl/common/etc_reset_sync.sv" \
  "$rtl/common/etc_clock_gate.sv" "$rtl"/models/*.sv "$rtl"/channel/*.sv "$rtl"/top/*.sv \
  "$root/tb/kinross_etc_tb_pkg.sv" "$root/tb/etc_tb_edram_channel.sv" "$root/tb/etc_tb_axi_master.sv" \
  "$root/tests/ports/etc_ports_tb.sv" > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; echo "FAIL build of $rtl"; exit 1; }

# The die models read their code table relative to the project root
cd "$root"
failed=0
for test in csr_timing core_reset write_credits write_buffer lane_reset timing_raise timing_changes; do
  "$work/obj/etc_ports_tb" +test=$test > "$work/$test.log" 2>&1
  status=$?
  grep -E '^(csr_timing|core_reset|core reset|write_credits|write_buffer|lane_reset|timing_raise|timing_changes|  violation|ERROR|PASS|FAIL|%)' "$work/$test.log"
  if [ $status -ne 0 ] || ! grep -qx "PASS $test" "$work/$test.log"; then
    echo "FAIL $test, see $work/$test.log"
    failed=$((failed + 1))
  fi
done
[ $failed -eq 0 ]
