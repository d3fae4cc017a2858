# TESTBENCH
# The bench runs from the project root, once per run below, with +period_ns=1 last.

TB_BUILD = $(BUILD)/tb
# The runs recurse into the makefile that make was started with, whether that includes this one
# or is this one.
TB_MAKEFILE := $(firstword $(MAKEFILE_LIST))
TB_TOP = kinross_etc_tb
TB_RTL = rtl/common/etc_pkg.sv rtl/common/etc_sync.sv rtl/common/etc_reset_sync.sv rtl/common/etc_clock_gate.sv \
         $(sort $(wildcard rtl/models/*.sv)) $(sort $(wildcard rtl/channel/*.sv)) \
         $(sort $(wildcard rtl/top/*.sv))
TB_FILES = tb/kinross_etc_tb_pkg.sv tb/etc_tb_edram_channel.sv tb/etc_tb_axi_master.sv \
           tb/kinross_etc_tb.sv
TB_CASES = tests/cases/hsiao_columns.hex tests/cases/registers.hex \
           tests/cases/ordering.hex tests/cases/ordering_expected.hex \
           tests/cases/ecc.hex tests/cases/ecc_expected.hex
TB_SIM = $(TB_BUILD)/obj/$(TB_TOP)
TB_JOBS ?= 4
TB_VERILATOR_FLAGS = --binary --timing -j $(TB_JOBS) --threads 1 -Wno-fatal -Wno-lint -Wno-style \
                     --x-assign unique --x-initial unique --timescale 1ns/1ps

# RUNS
# Sign-off takes at most 12 runs, so the AXI4-Lite reset cases of release 1.1 run inside resets and
# resets_random. The csr_* runs give them alone.
TB_RUNS = workload wander order ecc backpressure sparse resets reset_all refresh credits mixed resets_random
TB_ALONE = csr_resets csr_resets_random csr_resets_capture
TB_ARGS_workload = +test=workload +seed=1
TB_ARGS_wander = +test=wander +seed=2
TB_ARGS_order = +test=order +seed=3
TB_ARGS_ecc = +test=ecc +seed=4
TB_ARGS_backpressure = +test=backpressure +seed=5
TB_ARGS_sparse = +test=sparse +seed=6
TB_ARGS_resets = +test=resets +seed=7
TB_ARGS_reset_all = +test=reset_all +seed=8 +verilator+rand+reset+2
TB_ARGS_refresh = +test=refresh +seed=9
TB_ARGS_credits = +test=credits +seed=10
TB_ARGS_mixed = +test=mixed +seed=11 +verilator+rand+reset+2
TB_ARGS_resets_random = +test=resets +seed=12 +verilator+rand+reset+2
TB_ARGS_csr_resets = +test=csr_resets +seed=13
TB_ARGS_csr_resets_random = +test=csr_resets +seed=14 +verilator+rand+reset+2
TB_ARGS_csr_resets_capture = +test=csr_resets_capture +seed=15

.PHONY: sim model-test cases $(addprefix sim-,$(TB_RUNS) $(TB_ALONE))

$(TB_SIM): $(TB_RTL) $(TB_FILES)
	@mkdir -p $(TB_BUILD)
	verilator $(TB_VERILATOR_FLAGS) --top-module $(TB_TOP) -Mdir $(TB_BUILD)/obj -o $(TB_TOP) \
	  $(TB_RTL) $(TB_FILES) > $(TB_BUILD)/build.log 2>&1 || { tail -20 $(TB_BUILD)/build.log; exit 1; }

# A run passes when its last line of its own is BENCH PASS and nothing failed on the way.
.PHONY: $(addprefix tb-run-,$(TB_RUNS) $(TB_ALONE))
$(addprefix tb-run-,$(TB_RUNS) $(TB_ALONE)): tb-run-%: $(TB_SIM) $(TB_CASES)
	@/usr/bin/time -f '%e' -o $(TB_BUILD)/$*.seconds $(TB_SIM) $(TB_ARGS_$*) +period_ns=1 \
	  > $(TB_BUILD)/$*.log 2>&1; \
	if grep -v '^- ' $(TB_BUILD)/$*.log | tail -1 | grep -qx 'BENCH PASS' && \
	   ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(TB_BUILD)/$*.log; then \
	  echo "PASS $* $$(tail -1 $(TB_BUILD)/$*.seconds) s"; \
	else \
	  echo "FAIL $* $$(tail -1 $(TB_BUILD)/$*.seconds) s, see $(TB_BUILD)/$*.log"; \
	  grep -m 3 'ERROR\|%Error' $(TB_BUILD)/$*.log; touch $(TB_BUILD)/failed; \
	fi; grep '^FIGURE' $(TB_BUILD)/$*.log | sed 's/^/  /'

$(addprefix sim-,$(TB_RUNS) $(TB_ALONE)): sim-%: $(TB_SIM) $(TB_CASES)
	@rm -f $(TB_BUILD)/failed
	@$(MAKE) --no-print-directory -f $(TB_MAKEFILE) tb-run-$*
	@test ! -e $(TB_BUILD)/failed

sim: $(TB_SIM) $(TB_CASES)
	@rm -f $(TB_BUILD)/failed
	@for run in $(TB_RUNS); do $(MAKE) --no-print-directory -f $(TB_MAKEFILE) tb-run-$$run; done
	@test ! -e $(TB_BUILD)/failed

# REFERENCE MODEL
model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/model

cases:
	$(PYTHON) model/generate_cases.py --out tests/cases

# PORT RULES
# The port testbench builds on its own, against RTL from the environment or the project's rtl/.
.PHONY: sim-ports
sim-ports:
	WORK=$(abspath $(BUILD))/ports sh tests/ports/run.sh

# THROUGHPUT WITHOUT A SCHEDULE TABLE
# Consecutive 16-byte reads after the channels' refreshes have drifted apart, right after reset and
# with a loaded table. Two runs with a corrupted beat must fail.
.PHONY: sim-drift
sim-drift:
	WORK=$(abspath $(BUILD))/drift sh tests/drift/run.sh
