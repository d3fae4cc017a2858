`verilator_config

// Top scan chains 12 to 15 are stitched through the top's flops after placement, so their
// inputs have no load in the RTL.
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/kinross_etc.sv" -match "*'scan_in'[15:12]*"

// The field functions of the shared package read only their own bits of the argument, and
// units linted alone use only part of the package.
lint_off -rule UNUSEDSIGNAL -file "*rtl/common/etc_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/common/etc_pkg.sv"

// A schedule-table word has a mark bit for each of the SUBARRAYS subarrays, and the rest of
// the word is unused.
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/etc_refresh_stagger.sv" -match "*'ram_read_data'*"

// The partitions time tRFC themselves.
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/etc_access_control.sv" -match "*'cfg_trfc'*"

// The refresh deadline is compared in whole 16-cycle ticks.
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/etc_refresh_channel.sv" -match "*'cfg_ref_deadline'*"

// The csr_clk divider uses a blocking assignment so that simulated core-to-csr paths are
// sampled as in silicon. Its output is read only as a clock.
lint_off -rule BLKSEQ -file "*rtl/top/etc_clock_divider.sv"
