#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
out=build/channel/unit
verilator --binary --timing --assert --timescale 1ps/1ps --no-sched-zero-delay -j 4 -Mdir "$out" \
  --top-module etc_channel_unit_tb -Irtl/common \
  rtl/common/etc_pkg.sv rtl/common/etc_sync.sv rtl/common/etc_reset_sync.sv \
  rtl/channel/*.sv tests/channel/etc_channel_unit_tb.sv
for seed in ${SEEDS:-1 2 3}; do
  "$out/Vetc_channel_unit_tb" +verilator+seed+"$seed" | tee "$out/run_$seed.log"
  grep -q '^PASS$' "$out/run_$seed.log"
done
