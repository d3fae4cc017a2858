`verilator_config

// Schedule-table bits at and above SUBARRAYS name no subarray.
lint_off -rule UNUSEDSIGNAL -file "*/etc_refresh_stagger.sv" -match "*'ram_read_data'*"

// The package serves every unit, so a lint of one unit leaves parts of it unused.
lint_off -rule UNUSEDPARAM -file "*/etc_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/etc_pkg.sv"

// The partitions time tRFC themselves, and the deadline is compared in 16-cycle ticks.
lint_off -rule UNUSEDSIGNAL -file "*/etc_access_control.sv" -match "*'cfg_trfc'*"
lint_off -rule UNUSEDSIGNAL -file "*/etc_refresh_channel.sv" -match "*'cfg_ref_deadline'*"
