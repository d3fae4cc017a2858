#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK:-$root/build/drift}
mkdir -p "$work"
cd "$root"

# BUILD
verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique --timescale 1ns/1ps \
  --top-module etc_drift_tb -Mdir "$work/obj" -o etc_drift_tb \
  rtl/common/etc_pkg.sv rtl/common/etc_sync.sv rtl/common/etc_reset_sync.sv rtl/common/etc_clock_gate.sv \
  rtl/models/*.sv rtl/channel/*.sv rtl/top/*.sv \
  tb/kinross_etc_tb_pkg.sv tb/etc_tb_edram_channel.sv tb/etc_tb_axi_master.sv \
  tests/drift/etc_drift_tb.sv > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }

# RUNS
# Four at a time. Each drift run moves the channels apart in another order and resets another lane.
run() {
  name=$1
  shift
  "$work/obj/etc_drift_tb" "$@" > "$work/$name.log" 2>&1
  echo $? > "$work/$name.status"
}

rm -f "$work"/*.status
run drift_1 +mode=drift +seed=1 +order=0123 +lane=2 &
run drift_2 +mode=drift +seed=2 +order=3210 +lane=0 &
run drift_3 +mode=drift +seed=3 +order=1302 +lane=3 &
run drift_4 +mode=drift +seed=4 +order=2031 +lane=1 &
wait
run drift_5 +mode=drift +seed=5 +order=0213 +lane=1 &
run fresh +mode=fresh +seed=6 &
run table +mode=table +seed=7 &
run corrupt_ecc +mode=fresh +seed=8 +window=600 +corrupt=1 &
wait
run corrupt_data +mode=fresh +seed=9 +window=600 +corrupt=2

# RESULTS
failed=0
for name in drift_1 drift_2 drift_3 drift_4 drift_5 fresh table; do
  if [ "$(cat "$work/$name.status")" = 0 ] && grep -qx 'BENCH PASS' "$work/$name.log"; then
    echo "PASS $name"
  else
    echo "FAIL $name, see $work/$name.log"
    grep -m 5 'ERROR\|%Error\|BENCH FAIL' "$work/$name.log"
    failed=1
  fi
  grep '^FIGURE' "$work/$name.log" | sed 's/^/  /'
done

# The corrupted runs must fail
for name in corrupt_ecc corrupt_data; do
  if [ "$(cat "$work/$name.status")" != 0 ] && grep -q '^ERROR' "$work/$name.log"; then
    echo "PASS $name rejected: $(grep -m 1 '^ERROR' "$work/$name.log" | cut -c1-120)"
  else
    echo "FAIL $name was not rejected, see $work/$name.log"
    failed=1
  fi
done

# Range over the drift runs
for figure in accepted_per_cycle responded_per_cycle refresh_spread_index refresh_spread_nearest; do
  cat "$work"/drift_*.log | awk -v key="drift_$figure" '
    $1 == "FIGURE" && $2 == key { n++; if (n == 1 || $3 < low) low = $3; if (n == 1 || $3 > high) high = $3 }
    END { if (n > 0) printf "FIGURE %s_range %s %s (%d runs)\n", key, low, high, n }'
done

exit $failed
