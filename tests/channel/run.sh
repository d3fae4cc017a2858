#!/bin/sh
# Builds the channel unit testbench and runs it once per seed in SEEDS. RANDOM_START=1 also runs
# each seed from a random power-up state. OUT names the build folder.
set -e
cd "$(dirname "$0")/../.."
out=${OUT:-build/channel/unit}
mkdir -p "$(dirname "$out")"
verilator --binary --timing --assert --timescale 1ps/1ps --no-sched-zero-delay --x-initial unique -j 4 \
  -Mdir "$out" --top-module etc_channel_unit_tb -Irtl/common \
  rtl/common/etc_pkg.sv rtl/common/etc_sync.sv rtl/common/etc_reset_sync.sv rtl/common/etc_clock_gate.sv \
  rtl/models/ICGx1_ASAP7_75t_R.sv rtl/channel/*.sv tests/channel/etc_channel_unit_tb.sv > "$out.build.log" 2>&1 \
  || { tail -20 "$out.build.log"; exit 1; }
for seed in ${SEEDS:-1 2 3}; do
  "$out/Vetc_channel_unit_tb" +verilator+seed+"$seed" | tee "$out/run_$seed.log"
  grep -q '^BENCH PASS$' "$out/run_$seed.log"
  if [ "${RANDOM_START:-0}" = 1 ]; then
    "$out/Vetc_channel_unit_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$out/random_$seed.log" 2>&1 || true
    grep -q '^BENCH PASS$' "$out/random_$seed.log" || { grep -m 5 'ERROR\|%Error' "$out/random_$seed.log"; exit 1; }
    echo "seed $seed from a random start: PASS"
  fi
done
