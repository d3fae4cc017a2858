# LANE FAULT CASES
# Each case is one four-state run of the testbench with tests/faults/etc_fault_control.sv
# as a second top, from the project root. FAULT_TREE names the tree under test.
FAULT_TREE ?= .
FAULT_BUILD ?= build/faults
FAULT_DIR := $(abspath $(FAULT_BUILD))
FAULT_ROOT := $(abspath $(FAULT_TREE))
FAULT_MAKEFILE := $(abspath $(firstword $(MAKEFILE_LIST)))

FAULT_CASES = overflow_alone overflow_all overflow_phases overflow_in_drain overflow_long \
              overflow_lane_reset overflow_core_reset read_side write_side overflow_fast_race
FAULT_SEED_overflow_alone = 21
FAULT_SEED_overflow_all = 22
FAULT_SEED_overflow_phases = 23
FAULT_SEED_overflow_in_drain = 24
FAULT_SEED_overflow_long = 25
FAULT_SEED_overflow_lane_reset = 26
FAULT_SEED_overflow_core_reset = 27
FAULT_SEED_read_side = 28
FAULT_SEED_write_side = 29
FAULT_SEED_overflow_fast_race = 30

POPPY_FLAGS = --timescale 1ns/1ps --threads 1 --build-threads 1

.PHONY: faults fault-files $(addprefix fault-,$(FAULT_CASES))

fault-files:
	@mkdir -p $(FAULT_DIR)
	@cd $(FAULT_ROOT) && { \
	  echo rtl/common/etc_pkg.sv; echo rtl/common/etc_sync.sv; echo rtl/common/etc_reset_sync.sv; echo rtl/common/etc_clock_gate.sv; \
	  ls rtl/models/*.sv rtl/channel/*.sv rtl/top/*.sv; \
	  echo tb/kinross_etc_tb_pkg.sv; echo tb/etc_tb_edram_channel.sv; echo tb/etc_tb_axi_master.sv; \
	  echo tb/kinross_etc_tb.sv; echo tests/faults/etc_fault_control.sv; } > $(FAULT_DIR)/files.f

# A case passes when the simulator exits 0, the bench's last line of its own is BENCH PASS and
# nothing failed on the way
$(addprefix fault-,$(FAULT_CASES)): fault-%: fault-files
	@cd $(FAULT_ROOT) && status=0; \
	poppy sim -f $(FAULT_DIR)/files.f --top kinross_etc_tb --top etc_fault_control $(POPPY_FLAGS) \
	  +test=faults +case=$* +seed=$(FAULT_SEED_$*) +period_ns=1 > $(FAULT_DIR)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] && grep -v '^- \|^poppy: \|warning:' $(FAULT_DIR)/$*.log | tail -1 | grep -qx 'BENCH PASS' && \
	   ! grep -q 'BENCH FAIL\|ERROR' $(FAULT_DIR)/$*.log; then \
	  echo "PASS $*"; \
	else \
	  echo "FAIL $* (exit $$status), see $(FAULT_DIR)/$*.log"; grep -m 3 'ERROR' $(FAULT_DIR)/$*.log; \
	  touch $(FAULT_DIR)/failed; \
	fi

faults: fault-files
	@rm -f $(FAULT_DIR)/failed
	@for name in $(FAULT_CASES); do $(MAKE) --no-print-directory -f $(FAULT_MAKEFILE) FAULT_TREE=$(FAULT_ROOT) \
	  FAULT_BUILD=$(FAULT_DIR) fault-$$name; done
	@test ! -e $(FAULT_DIR)/failed
