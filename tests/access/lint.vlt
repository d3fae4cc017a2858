`verilator_config

// Schedule-table bits at and above SUBARRAYS name no subarray.
lint_off -rule UNUSEDSIGNAL -file "*/etc_refresh_stagger.sv" -match "*'ram_read_data'*"

// The package serves every unit, so a lint of one unit leaves parts of it unused.
lint_off -rule UNUSEDPARAM -file "*/etc_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/etc_pkg.sv"
