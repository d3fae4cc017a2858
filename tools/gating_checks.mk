BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
POPPY ?= poppy
GATING_PYTHON = $(PYTHON) -B
GATING_THREADS ?= 2

# GATING_TREE holds the RTL under test, GATING_REFERENCE the RTL without clock gates that the
# list of reset values comes from: the committed list was made from the rtl folder of commit
# 5b7c684, release 1.2's function before the gates, with tests/cases/reset_values_reference.patch
# applied (the core's timing copies and the port fixes of 90fa0c5). The testbench and the tests
# are always this tree's own.
GATING_TREE ?= .
GATING_REFERENCE ?= .
GATING_REFERENCE_LABEL ?= release 1.2 without clock gates
GATING_BUILD ?= $(BUILD)/gating
GATING_DIR := $(abspath $(GATING_BUILD))
GATING_LIST ?= tests/cases/reset_values.txt
GATING_TOP_NETLIST ?= $(BUILD)/kinross_etc/final/final.v
GATING_PARTITION_NETLIST ?= $(BUILD)/etc_channel/final/final.v
GATING_DESIGNS ?= rtl netlist

.PHONY: reset-values-list check-reset-values check-csr-reset gating-files

# $(1) tree
gating_rtl = $(1)/rtl/common/etc_pkg.sv $(filter-out %/etc_pkg.sv,$(sort $(wildcard $(1)/rtl/common/*.sv))) \
             $(sort $(wildcard $(1)/rtl/models/*.sv)) $(sort $(wildcard $(1)/rtl/channel/*.sv)) \
             $(sort $(wildcard $(1)/rtl/top/*.sv))
GATING_BENCH = tb/kinross_etc_tb_pkg.sv tb/etc_tb_edram_channel.sv tb/etc_tb_axi_master.sv tb/kinross_etc_tb.sv

# LIST OF RESET VALUES
# Four-state and random-start runs of the reference RTL with one reset held, one after the
# other, then the list from their dumps. The RTL runs without its assertions, which fire from
# an unknown state.
reset-values-list:
	@mkdir -p $(GATING_DIR)/list
	@$(GATING_PYTHON) checks/reset_values.py runs --dir $(GATING_DIR)/list
	@printf '%s\n' $(call gating_rtl,$(abspath $(GATING_REFERENCE))) > $(GATING_DIR)/list/rtl.f
	@while read name start arguments; do \
	  if [ "$$start" = unknown ]; then state=""; else state="--two-state=$$start --two-state-module kinross_etc"; fi; \
	  timeout 300 $(POPPY) sim --no-assert --threads 1 --build-threads 1 $$state --top reset_values_tb \
	    -f $(GATING_DIR)/list/rtl.f checks/reset_values_tb.sv +vcd_arrays $$arguments \
	    > $(GATING_DIR)/list/$$name.log 2>&1 || { echo "run $$name failed"; tail -5 $(GATING_DIR)/list/$$name.log; exit 1; }; \
	done < $(GATING_DIR)/list/runs.txt
	@$(GATING_PYTHON) checks/reset_values.py derive --dir $(GATING_DIR)/list --rtl $(GATING_REFERENCE)/rtl \
	  --out $(GATING_LIST) --label "$(GATING_REFERENCE_LABEL)" > $(GATING_DIR)/list/derive.txt; \
	status=$$?; cat $(GATING_DIR)/list/derive.txt; exit $$status

# GATE-LEVEL MODELS
$(GATING_DIR)/cells/cells.f: checks/cell_models.py
	@$(GATING_PYTHON) checks/cell_models.py --kit $(PLATFORM_DIR)/verilog/stdcell --out $(@D)

# FILE LISTS
# One list a design: the RTL of GATING_TREE, or the kit's cells, the SRAM models and both
# netlists. The reset lengths come from the check limits.
gating-files:
	@mkdir -p $(GATING_DIR)
	@$(GATING_PYTHON) checks/reset_check.py arguments --out $(GATING_DIR)/plusargs.f
	@printf '%s\n' $(call gating_rtl,$(abspath $(GATING_TREE))) $(GATING_BENCH) > $(GATING_DIR)/rtl.f
	@if echo "$(GATING_DESIGNS)" | grep -qw netlist; then \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(GATING_DIR)/cells/cells.f && \
	  { cat $(GATING_DIR)/cells/cells.f; \
	    printf '%s\n' $(sort $(wildcard $(GATING_TREE)/rtl/models/fake*.sv)) $(GATING_TREE)/rtl/common/etc_pkg.sv \
	      $(GATING_PARTITION_NETLIST) $(GATING_TOP_NETLIST) $(GATING_BENCH); } > $(GATING_DIR)/netlist.f; \
	fi

# $(1) run name, $(2) second top, $(3) more files and tops, $(4) seed; the shell gives the design
define gating_run
echo "$(1) run on the $$design"; \
if [ $$design = netlist ]; then timing=-nospecify; else timing=; fi; \
status=0; timeout 1800 $(POPPY) sim $$timing --threads $(GATING_THREADS) --build-threads $(GATING_THREADS) \
  --timescale 1ns/1ps --top kinross_etc_tb --top $(2) -f $(GATING_DIR)/$$design.f tests/gating/$(2).sv $(3) \
  -f $(GATING_DIR)/plusargs.f +test=faults +seed=$(4) +period_ns=1 > $(GATING_DIR)/$(1)_$$design.log 2>&1 \
  || status=$$?; \
echo "simulator exit $$status" >> $(GATING_DIR)/$(1)_$$design.log
endef

# RESET VALUES
# Each reset alone at its minimum length in mid-traffic, with every listed register compared
# where it ends. The watcher is written from the list for each design.
check-reset-values: gating-files
	@for design in $(GATING_DESIGNS); do \
	  $(GATING_PYTHON) checks/reset_check.py watcher --list $(GATING_LIST) --design $$design \
	    --top-netlist $(GATING_TOP_NETLIST) --partition-netlist $(GATING_PARTITION_NETLIST) \
	    --out $(GATING_DIR)/reset_values_watch_$$design.sv || exit 2; \
	  $(call gating_run,reset_values,etc_reset_values_control,$(GATING_DIR)/reset_values_watch_$$design.sv \
	    --top reset_values_watch,31); \
	done
	@$(GATING_PYTHON) checks/reset_check.py judge --list $(GATING_LIST) \
	  $(foreach design,$(GATING_DESIGNS),--log $(design)=$(GATING_DIR)/reset_values_$(design).log) \
	  $(if $(filter netlist,$(GATING_DESIGNS)),--build $(GATING_TOP_NETLIST) --build $(GATING_PARTITION_NETLIST)) \
	  > $(GATING_DIR)/reset_values.txt; status=$$?; cat $(GATING_DIR)/reset_values.txt; exit $$status

# CSR RESET
# Every register written away from its reset value and read back, a csr reset alone at its
# minimum length, and every register read at its reset value.
check-csr-reset: gating-files
	@for design in $(GATING_DESIGNS); do \
	  $(call gating_run,csr_reset,etc_csr_reset_control,,32); \
	done
	@$(GATING_PYTHON) checks/reset_check.py judge-csr \
	  $(foreach design,$(GATING_DESIGNS),--log $(design)=$(GATING_DIR)/csr_reset_$(design).log) \
	  $(if $(filter netlist,$(GATING_DESIGNS)),--build $(GATING_TOP_NETLIST) --build $(GATING_PARTITION_NETLIST)) \
	  > $(GATING_DIR)/csr_reset.txt; status=$$?; cat $(GATING_DIR)/csr_reset.txt; exit $$status
