# CLOCK GATING TESTS
# Every run starts from the root of the tree under test, GATE_TEST_TREE. The checks and the lane
# history come from this checkout, so that a tree without them can be tested.
GATE_TEST_SELF := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
GATE_TEST_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
GATE_TEST_TREE ?= .
GATE_TEST_BUILD ?= build/gate_tests
GATE_TEST_ROOT := $(abspath $(GATE_TEST_TREE))
GATE_TEST_DIR := $(abspath $(GATE_TEST_BUILD))
GATE_TEST_THREADS ?= 2

BUILD ?= build
ifndef TB_RUNS
include $(GATE_TEST_SELF)/tb/bench.mk
endif
ifndef FAULT_CASES
include $(GATE_TEST_SELF)/tools/faults.mk
endif

GATE_TEST_POPPY = poppy sim --timescale 1ns/1ps --threads 1 --build-threads 1
GATE_TEST_BENCH_RUNS = $(TB_RUNS) $(TB_ALONE)
GATE_TEST_RANDOM_RUNS = $(foreach run,$(GATE_TEST_BENCH_RUNS),$(if $(findstring rand+reset,$(TB_ARGS_$(run))),$(run)))
GATE_TEST_HISTORIES = reset overflow

GATE_TEST_CHECK_FILES = $(addprefix $(GATE_TEST_SELF)/tests/gating/,etc_gate_check_pkg.sv etc_gate_check.sv \
  etc_gate_summary.sv etc_write_buffer_gates.sv etc_elastic_buffer_gates.sv etc_tag_queue_gates.sv \
  etc_command_issue_gates.sv etc_ecc_decoder_gates.sv etc_response_queue_gates.sv \
  etc_access_scheduler_gates.sv etc_refresh_channel_gates.sv etc_reorder_buffer_gates.sv etc_csr_gates.sv \
  etc_gate_binds.sv)
GATE_TEST_GROUPS = 23

# Judging: the simulator exits 0, the bench's own last line is BENCH PASS, nothing failed on the
# way, and with the checks bound their summary reports every group and no error.
GATE_TEST_OWN_LINES = grep -v '^- \|^poppy: \|warning:\|^GATE ' $(1) | tail -1 | grep -qx 'BENCH PASS'
GATE_TEST_CLEAN = ! grep -q 'BENCH FAIL\|ERROR\|%Error\|Assertion failed' $(1)
GATE_TEST_SUMMARY = grep -qx 'GATE CHECKS $(GATE_TEST_GROUPS) groups 0 errors' $(1)

.PHONY: gating gating-checks gate-test-files faults-after-down fault-first-lap gating-totals \
        $(addprefix gate-bench-,$(GATE_TEST_BENCH_RUNS)) $(addprefix gate-fault-,$(FAULT_CASES)) \
        $(addprefix gate-random-,$(GATE_TEST_RANDOM_RUNS)) \
        $(foreach form,$(GATE_TEST_HISTORIES),$(addprefix fault-after-$(form)-,$(FAULT_CASES))) \
        $(GATE_TEST_DIR)/random/obj/kinross_etc_tb

# FILE LISTS
gate-test-files:
	@mkdir -p $(GATE_TEST_DIR)/logs
	@cd $(GATE_TEST_ROOT) && { \
	  echo rtl/common/etc_pkg.sv; echo rtl/common/etc_sync.sv; echo rtl/common/etc_reset_sync.sv; echo rtl/common/etc_clock_gate.sv; \
	  ls rtl/models/*.sv rtl/channel/*.sv rtl/top/*.sv; \
	  echo tb/kinross_etc_tb_pkg.sv; echo tb/etc_tb_edram_channel.sv; echo tb/etc_tb_axi_master.sv; \
	  echo tb/kinross_etc_tb.sv; } > $(GATE_TEST_DIR)/design.f
	@cp $(GATE_TEST_DIR)/design.f $(GATE_TEST_DIR)/checks.f
	@for file in $(GATE_TEST_CHECK_FILES); do echo $$file; done >> $(GATE_TEST_DIR)/checks.f

# The lane history runs inside the locked fault control: a copy of it in the build folder calls
# the history once, right after the run has started and the channels are preloaded.
$(GATE_TEST_DIR)/history/etc_fault_control.sv: $(GATE_TEST_ROOT)/tests/faults/etc_fault_control.sv
	@mkdir -p $(dir $@)
	@anchor='^    kinross_etc_tb.preload_range(0, 2048);$$'; \
	if [ "$$(grep -c "$$anchor" $<)" != 1 ]; then echo "FAIL history: the fault control has no single start of its run"; exit 1; fi; \
	sed "s/$$anchor/&\n    etc_lane_history.take_lanes_down();/" $< > $@

# CHECKS DURING THE TESTBENCH RUNS
$(addprefix gate-bench-,$(GATE_TEST_BENCH_RUNS)): gate-bench-%: gate-test-files
	@cd $(GATE_TEST_ROOT) && status=0; log=$(GATE_TEST_DIR)/logs/bench_$*.log; \
	/usr/bin/time -f '%e' -o $(GATE_TEST_DIR)/logs/bench_$*.seconds \
	  $(GATE_TEST_POPPY) -f $(GATE_TEST_DIR)/checks.f --top kinross_etc_tb $(TB_ARGS_$*) +period_ns=1 > $$log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] && $(call GATE_TEST_OWN_LINES,$$log) && $(call GATE_TEST_CLEAN,$$log) && $(call GATE_TEST_SUMMARY,$$log); then \
	  echo "PASS gate-bench-$* $$(tail -1 $(GATE_TEST_DIR)/logs/bench_$*.seconds) s" | tee -a $(GATE_TEST_DIR)/verdicts.txt; \
	else \
	  echo "FAIL gate-bench-$* (exit $$status), see $$log" | tee -a $(GATE_TEST_DIR)/verdicts.txt; grep -m 5 'gate check\|ERROR\|Error' $$log; exit 1; \
	fi

$(addprefix gate-fault-,$(FAULT_CASES)): gate-fault-%: gate-test-files
	@cd $(GATE_TEST_ROOT) && status=0; log=$(GATE_TEST_DIR)/logs/fault_$*.log; \
	/usr/bin/time -f '%e' -o $(GATE_TEST_DIR)/logs/fault_$*.seconds \
	  $(GATE_TEST_POPPY) -f $(GATE_TEST_DIR)/checks.f tests/faults/etc_fault_control.sv --top kinross_etc_tb --top etc_fault_control \
	  +test=faults +case=$* +seed=$(FAULT_SEED_$*) +period_ns=1 > $$log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] && $(call GATE_TEST_OWN_LINES,$$log) && $(call GATE_TEST_CLEAN,$$log) && $(call GATE_TEST_SUMMARY,$$log); then \
	  echo "PASS gate-fault-$* $$(tail -1 $(GATE_TEST_DIR)/logs/fault_$*.seconds) s" | tee -a $(GATE_TEST_DIR)/verdicts.txt; \
	else \
	  echo "FAIL gate-fault-$* (exit $$status), see $$log" | tee -a $(GATE_TEST_DIR)/verdicts.txt; grep -m 5 'gate check\|ERROR\|Error' $$log; exit 1; \
	fi

# The runs that the testbench takes from a random start need Verilator's random initial state
$(GATE_TEST_DIR)/random/obj/kinross_etc_tb: gate-test-files
	@mkdir -p $(GATE_TEST_DIR)/random
	@cd $(GATE_TEST_ROOT) && sources="$$(cat $(GATE_TEST_DIR)/checks.f)"; \
	sum=$$(cat $$sources | md5sum | cut -c1-32); \
	if [ -x $@ ] && [ "$$(cat $(GATE_TEST_DIR)/random/sources.md5 2>/dev/null)" = "$$sum" ]; then exit 0; fi; \
	rm -f $(GATE_TEST_DIR)/random/sources.md5; \
	verilator $(subst -j $(TB_JOBS),-j $(GATE_TEST_THREADS),$(TB_VERILATOR_FLAGS)) --top-module kinross_etc_tb -Mdir $(GATE_TEST_DIR)/random/obj \
	  -o kinross_etc_tb $$sources > $(GATE_TEST_DIR)/random/build.log 2>&1 \
	  || { echo "FAIL random-start build, see $(GATE_TEST_DIR)/random/build.log" | tee -a $(GATE_TEST_DIR)/verdicts.txt; exit 1; }; \
	echo $$sum > $(GATE_TEST_DIR)/random/sources.md5

$(addprefix gate-random-,$(GATE_TEST_RANDOM_RUNS)): gate-random-%: $(GATE_TEST_DIR)/random/obj/kinross_etc_tb
	@cd $(GATE_TEST_ROOT) && status=0; log=$(GATE_TEST_DIR)/logs/random_$*.log; \
	/usr/bin/time -f '%e' -o $(GATE_TEST_DIR)/logs/random_$*.seconds \
	  $(GATE_TEST_DIR)/random/obj/kinross_etc_tb $(TB_ARGS_$*) +period_ns=1 > $$log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] && $(call GATE_TEST_OWN_LINES,$$log) && $(call GATE_TEST_CLEAN,$$log) && $(call GATE_TEST_SUMMARY,$$log); then \
	  echo "PASS gate-random-$* $$(tail -1 $(GATE_TEST_DIR)/logs/random_$*.seconds) s" | tee -a $(GATE_TEST_DIR)/verdicts.txt; \
	else \
	  echo "FAIL gate-random-$* (exit $$status), see $$log" | tee -a $(GATE_TEST_DIR)/verdicts.txt; grep -m 5 'gate check\|ERROR\|Error' $$log; exit 1; \
	fi

# Every group must have loaded, loaded in the first cycle after its condition rose, seen its
# domain's reset end and, where it has a reset value, been cleared by a reset
gating-totals:
	@if python3 $(GATE_TEST_SELF)/tests/gating/gate_totals.py --groups $(GATE_TEST_GROUPS) $(GATE_TEST_DIR)/logs/*.log \
	  > $(GATE_TEST_DIR)/totals.txt; then verdict=PASS; else verdict=FAIL; fi; cat $(GATE_TEST_DIR)/totals.txt; \
	echo "$$verdict gating-totals" | tee -a $(GATE_TEST_DIR)/verdicts.txt; [ $$verdict = PASS ]

gating-checks: gate-test-files
	@rm -f $(GATE_TEST_DIR)/verdicts.txt $(GATE_TEST_DIR)/logs/*.log
	@for run in $(addprefix gate-bench-,$(GATE_TEST_BENCH_RUNS)) $(addprefix gate-fault-,$(FAULT_CASES)) \
	  $(addprefix gate-random-,$(GATE_TEST_RANDOM_RUNS)) gating-totals; do \
	  $(MAKE) --no-print-directory -f $(GATE_TEST_MAKEFILE) GATE_TEST_TREE=$(GATE_TEST_ROOT) GATE_TEST_BUILD=$(GATE_TEST_DIR) $$run || true; done
	@passed=$$(grep -c '^PASS' $(GATE_TEST_DIR)/verdicts.txt); failed=$$(grep -c '^FAIL' $(GATE_TEST_DIR)/verdicts.txt); \
	echo "gating-checks: $$passed passed, $$failed failed"; \
	expected=$(words $(GATE_TEST_BENCH_RUNS) $(FAULT_CASES) $(GATE_TEST_RANDOM_RUNS) totals); \
	if [ $$failed -eq 0 ] && [ $$passed -eq $$expected ]; then echo "PASS gating-checks"; else echo "FAIL gating-checks"; exit 1; fi

# LANE FAULTS AFTER A LANE DOWN
# Judged as in tools/faults.mk, and the lane history must have finished before the case began.
# A target is fault-after-FORM-CASE, with FORM reset or overflow.
GATE_TEST_HISTORY_FILES = $(GATE_TEST_DIR)/history/etc_fault_control.sv $(GATE_TEST_SELF)/tests/gating/etc_lane_history.sv
GATE_TEST_HISTORY_RUNS = $(foreach form,$(GATE_TEST_HISTORIES),$(addprefix fault-after-$(form)-,$(FAULT_CASES)))
GATE_TEST_FAULT_JUDGE = [ $$status -eq 0 ] && grep -v '^- \|^poppy: \|warning:' $$log | tail -1 | grep -qx 'BENCH PASS' && \
                     ! grep -q 'BENCH FAIL\|ERROR' $$log

$(GATE_TEST_HISTORY_RUNS): fault-after-%: gate-test-files $(GATE_TEST_DIR)/history/etc_fault_control.sv
	@cd $(GATE_TEST_ROOT) && status=0; log=$(GATE_TEST_DIR)/history/$*.log; \
	/usr/bin/time -f '%e' -o $(GATE_TEST_DIR)/history/$*.seconds \
	  $(GATE_TEST_POPPY) -f $(GATE_TEST_DIR)/design.f $(GATE_TEST_HISTORY_FILES) \
	  --top kinross_etc_tb --top etc_fault_control --top etc_lane_history \
	  +test=faults +case=$(word 2,$(subst -, ,$*)) +seed=$(FAULT_SEED_$(word 2,$(subst -, ,$*))) \
	  +history=$(firstword $(subst -, ,$*)) +period_ns=1 > $$log 2>&1 || status=$$?; \
	if $(GATE_TEST_FAULT_JUDGE) && grep -q '^lane history done' $$log; then \
	  echo "PASS fault-after-$* $$(tail -1 $(GATE_TEST_DIR)/history/$*.seconds) s" | tee -a $(GATE_TEST_DIR)/history/verdicts.txt; \
	else \
	  echo "FAIL fault-after-$* (exit $$status), see $$log" | tee -a $(GATE_TEST_DIR)/history/verdicts.txt; grep -m 3 'ERROR' $$log; exit 1; \
	fi

# The first lap after each lane's reset, with the reader shown a pointer one ahead, then the
# read-side case
fault-first-lap: gate-test-files $(GATE_TEST_DIR)/history/etc_fault_control.sv
	@cd $(GATE_TEST_ROOT) && status=0; log=$(GATE_TEST_DIR)/history/first_lap.log; \
	/usr/bin/time -f '%e' -o $(GATE_TEST_DIR)/history/first_lap.seconds \
	  $(GATE_TEST_POPPY) -f $(GATE_TEST_DIR)/design.f $(GATE_TEST_HISTORY_FILES) \
	  --top kinross_etc_tb --top etc_fault_control --top etc_lane_history \
	  +test=faults +case=read_side +seed=$(FAULT_SEED_read_side) +history=reset +first_lap +period_ns=1 > $$log 2>&1 || status=$$?; \
	if $(GATE_TEST_FAULT_JUDGE) && [ $$(grep -c 'before any word of the new lap, lane [0-3]: checked' $$log) -eq 4 ]; then \
	  echo "PASS fault-first-lap $$(tail -1 $(GATE_TEST_DIR)/history/first_lap.seconds) s" | tee -a $(GATE_TEST_DIR)/history/verdicts.txt; \
	else \
	  echo "FAIL fault-first-lap (exit $$status), see $$log" | tee -a $(GATE_TEST_DIR)/history/verdicts.txt; grep -m 3 'ERROR' $$log; exit 1; \
	fi

faults-after-down: gate-test-files $(GATE_TEST_DIR)/history/etc_fault_control.sv
	@rm -f $(GATE_TEST_DIR)/history/verdicts.txt $(GATE_TEST_DIR)/history/*.log
	@for run in $(GATE_TEST_HISTORY_RUNS) fault-first-lap; do \
	  $(MAKE) --no-print-directory -f $(GATE_TEST_MAKEFILE) GATE_TEST_TREE=$(GATE_TEST_ROOT) GATE_TEST_BUILD=$(GATE_TEST_DIR) $$run || true; done
	@passed=$$(grep -c '^PASS' $(GATE_TEST_DIR)/history/verdicts.txt); failed=$$(grep -c '^FAIL' $(GATE_TEST_DIR)/history/verdicts.txt); \
	echo "faults-after-down: $$passed passed, $$failed failed"; \
	if [ $$failed -eq 0 ] && [ $$passed -eq $(words $(GATE_TEST_HISTORY_RUNS) fault-first-lap) ]; then \
	  echo "PASS faults-after-down"; else echo "FAIL faults-after-down"; exit 1; fi

gating:
	@status=0; \
	$(MAKE) --no-print-directory -f $(GATE_TEST_MAKEFILE) GATE_TEST_TREE=$(GATE_TEST_ROOT) GATE_TEST_BUILD=$(GATE_TEST_DIR) faults-after-down || status=1; \
	$(MAKE) --no-print-directory -f $(GATE_TEST_MAKEFILE) GATE_TEST_TREE=$(GATE_TEST_ROOT) GATE_TEST_BUILD=$(GATE_TEST_DIR) gating-checks || status=1; \
	if [ $$status -eq 0 ]; then echo "PASS gating"; else echo "FAIL gating"; exit 1; fi
