#!/bin/sh
# Builds and runs the access-control unit testbench in Verilator. WRAPPERS names the folder that
# holds behavioural etc_regfile_128x64.sv and etc_ram_256x64.sv, and RTL may name a modified copy
# of the unit's sources and PACKAGE a package with other sizes.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
wrappers=${WRAPPERS:-$root/build/access/wrappers}
rtl=${RTL:-$root/rtl/top}
package=${PACKAGE:-$root/rtl/common/etc_pkg.sv}
work=${WORK:-$root/build/access/sim}
mkdir -p "$work"

verilator --binary --timing --assert -j 4 --top-module tb_access_control \
  -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  --Mdir "$work" -o tb_access_control \
  "$package" \
  "$wrappers/etc_regfile_128x64.sv" \
  "$wrappers/etc_ram_256x64.sv" \
  "$rtl/etc_access_input.sv" \
  "$rtl/etc_access_scheduler.sv" \
  "$rtl/etc_refresh_channel.sv" \
  "$rtl/etc_refresh_stagger.sv" \
  "$rtl/etc_conflict_table.sv" \
  "$rtl/etc_access_control.sv" \
  "$root/tests/access/tb_access_control.sv" > "$work/build.log"

"$work/tb_access_control" "$@"
