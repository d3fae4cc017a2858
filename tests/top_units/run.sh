#!/usr/bin/env bash
# Usage: tests/top_units/run.sh [RTL_DIR]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-$root/rtl}
build=${TOP_UNITS_BUILD:-$root/build/top/units}
jobs=${JOBS:-4}

common=("$rtl/common/etc_pkg.sv" "$rtl/common/etc_clock_gate.sv" "$rtl/models/ICGx1_ASAP7_75t_R.sv")
csr_sources=("$rtl/common/etc_reset_sync.sv" "$rtl/top/etc_clock_divider.sv" "$rtl/top/etc_clock_mux.sv"
             "$rtl/top/etc_clocking.sv" "$rtl/top/etc_csr.sv")
reorder_sources=("$rtl/top/etc_regfile_64x64.sv" "$rtl/models/fakeregfile_64x64.sv"
                 "$rtl/top/etc_return_crossbar.sv" "$rtl/top/etc_response_queue.sv"
                 "$rtl/top/etc_reorder_buffer.sv")

passed=0
failed=0

run_bench() {
  local name=$1
  shift
  local dir=$build/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! verilator --binary --timing --assert --timescale 1ps/1ps -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
       --top-module "$name" -Mdir "$dir" -o "$name" "${common[@]}" "$@" \
       "$root/tests/top_units/$name.sv" > "$dir/build.log" 2>&1; then
    echo "FAIL $name: build failed, see $dir/build.log"
    failed=$((failed + 1))
    return
  fi
  if timeout 300 "$dir/$name" > "$dir/run.log" 2>&1 && grep -q "^PASS $name" "$dir/run.log"; then
    grep -E "^(PASS|phase|latency|peak|hold)" "$dir/run.log"
    passed=$((passed + 1))
  else
    grep -E "^(FAIL|%Error|phase|latency|peak)" "$dir/run.log" | head -20
    echo "FAIL $name, see $dir/run.log"
    failed=$((failed + 1))
  fi
}

# The csr testbench also runs in four states, so that a flop left unknown by the power-up
# reset is seen.
run_four_state() {
  local name=$1
  shift
  local dir=$build/${name}_four_state
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! iverilog -g2012 -s "$name" -o "$dir/$name.vvp" "${common[@]}" "$root/tests/top_units/$name.sv" "$@" \
       > "$dir/build.log" 2>&1; then
    echo "FAIL $name in four states: build failed, see $dir/build.log"
    failed=$((failed + 1))
    return
  fi
  if timeout 300 vvp -n "$dir/$name.vvp" > "$dir/run.log" 2>&1 && grep -q "^PASS $name" "$dir/run.log"; then
    echo "$(grep "^PASS $name" "$dir/run.log") (four-state)"
    passed=$((passed + 1))
  else
    grep -E "^(FAIL|FATAL)" "$dir/run.log" | head -20
    echo "FAIL $name in four states, see $dir/run.log"
    failed=$((failed + 1))
  fi
}

run_bench tb_etc_csr "${csr_sources[@]}"
run_four_state tb_etc_csr "${csr_sources[@]}"
run_bench tb_etc_reorder_buffer "${reorder_sources[@]}"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
