#!/bin/sh
# Builds and runs the access-control unit testbench in Verilator, with the SRAM wrappers and our
# macro models. RTL may name a modified copy of the unit's sources, PACKAGE a package with other
# sizes and TB a modified testbench.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL:-$root/rtl/top}
package=${PACKAGE:-$root/rtl/common/etc_pkg.sv}
work=${WORK:-$root/build/access/sim}
mkdir -p "$work"

verilator --binary --timing --assert -j 4 --top-module tb_access_control \
  -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  --Mdir "$work" -o tb_access_control \
  "$package" \
  "$root/rtl/common/etc_clock_gate.sv" \
  "$root/rtl/models/ICGx1_ASAP7_75t_R.sv" \
  "$root/rtl/models/fakeregfile_128x64.sv" \
  "$root/rtl/models/fakeram_256x64.sv" \
  "$root/rtl/top/etc_regfile_128x64.sv" \
  "$root/rtl/top/etc_ram_256x64.sv" \
  "$rtl/etc_access_input.sv" \
  "$rtl/etc_access_scheduler.sv" \
  "$rtl/etc_refresh_channel.sv" \
  "$rtl/etc_refresh_stagger.sv" \
  "$rtl/etc_conflict_table.sv" \
  "$rtl/etc_access_control.sv" \
  "${TB:-$root/tests/access/tb_access_control.sv}" > "$work/build.log"

"$work/tb_access_control" "$@"
