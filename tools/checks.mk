BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
POPPY ?= poppy
LAYPNR ?= laypnr
SIGNOFF ?= signoff
PYTHON ?= python3
CHECK_PYTHON = $(PYTHON) -B
CHECK_THREADS ?= 4
CHECKS = $(BUILD)/checks

CHECK_TOP = kinross_etc
CHECK_PARTITION = etc_channel
CHECK_SRAMS = fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64
CHECK_TOP_FINAL ?= $(BUILD)/$(CHECK_TOP)/final
CHECK_TOP_SDC ?= constraints/$(CHECK_TOP).func.sdc
CHECK_RTL_TREE ?= .
CHECK_PARTITION_FINAL ?= $(BUILD)/$(CHECK_PARTITION)/final
CHECK_PARTITION_CHAINS ?= $(BUILD)/$(CHECK_PARTITION)/scan/chains.txt
CHECK_PARTITION_LEF ?= $(BUILD)/$(CHECK_PARTITION)/views/$(CHECK_PARTITION).lef
CHECK_LIMITS = checks/limits.toml checks/common.py

CHECK_STEPS = check-flat-timing check-clock-tree check-gray-pointers check-floorplan check-scan-shift \
              check-reset-known check-reset-values check-csr-reset

.PHONY: signoff checks $(CHECK_STEPS) FORCE
FORCE:

# INPUT STAMPS
# A run starts again only when the content of what it reads changes. The files are summed in the
# recipe, not named as prerequisites, so that a check never starts a rebuild of the layout.
define check_stamp
	@mkdir -p $(@D)
	@{ md5sum $(1) || echo missing; } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# FLAT TIMING
# One laypnr session a corner, on the final netlists and extractions of both levels. Each session
# also measures the clock trees, and the slow one the Gray pointer buses.
CHECK_TIMING_INPUTS = $(CHECK_TOP_FINAL)/final.v $(CHECK_TOP_FINAL)/final.spef $(CHECK_PARTITION_FINAL)/final.v \
                      $(CHECK_PARTITION_FINAL)/final.spef $(CHECK_TOP_SDC) checks/flat_timing.tcl \
                      $(CHECK_LIMITS)

$(CHECKS)/timing/inputs.md5: FORCE
	$(call check_stamp,$(CHECK_TIMING_INPUTS))

# $(1) corner
define flat_session
	@rm -f $(CHECKS)/timing/*_$(1).txt $(CHECKS)/timing/flat_$(1)_paths.txt
	@echo "flat timing session at $(1)"
	@$(CHECK_PYTHON) checks/common.py tcl $(CHECKS)/timing/limits.tcl
	@PLATFORM_DIR=$(PLATFORM_DIR) CHECK_CORNER=$(1) CHECK_DIR=$(CHECKS)/timing LIMITS_TCL=$(CHECKS)/timing/limits.tcl \
	SRAMS="$(CHECK_SRAMS)" TOP=$(CHECK_TOP) PARTITION=$(CHECK_PARTITION) \
	TOP_NETLIST=$(CHECK_TOP_FINAL)/final.v TOP_SPEF=$(CHECK_TOP_FINAL)/final.spef \
	PARTITION_NETLIST=$(CHECK_PARTITION_FINAL)/final.v PARTITION_SPEF=$(CHECK_PARTITION_FINAL)/final.spef \
	SDC_FILE=$(CHECK_TOP_SDC) \
	timeout 1200 $(LAYPNR) -exit -no_splash -threads $(CHECK_THREADS) checks/flat_timing.tcl \
	  > $(CHECKS)/timing/$(1).log 2>&1 \
	  || { grep -i -B2 -A2 'error' $(CHECKS)/timing/$(1).log | tail -20; rm -f $(CHECKS)/timing/*_$(1).txt; exit 1; }
endef

$(CHECKS)/timing/flat_SS.txt: $(CHECKS)/timing/inputs.md5
	$(call flat_session,SS)

# The sessions run one after the other.
$(CHECKS)/timing/flat_FF.txt: $(CHECKS)/timing/inputs.md5 $(CHECKS)/timing/flat_SS.txt
	$(call flat_session,FF)

CHECK_NETLISTS = --top $(CHECK_TOP_FINAL)/final.v --partition $(CHECK_PARTITION_FINAL)/final.v

check-flat-timing: $(CHECKS)/timing/flat_SS.txt $(CHECKS)/timing/flat_FF.txt
	@$(CHECK_PYTHON) checks/flat_timing.py --dir $(CHECKS)/timing $(CHECK_NETLISTS) > $(CHECKS)/flat_timing.txt; \
	status=$$?; cat $(CHECKS)/flat_timing.txt; exit $$status

check-clock-tree: $(CHECKS)/timing/flat_SS.txt $(CHECKS)/timing/flat_FF.txt
	@$(CHECK_PYTHON) checks/clock_tree.py --dir $(CHECKS)/timing $(CHECK_NETLISTS) > $(CHECKS)/clock_tree.txt; \
	status=$$?; cat $(CHECKS)/clock_tree.txt; exit $$status

check-gray-pointers: $(CHECKS)/timing/flat_SS.txt $(CHECKS)/timing/flat_FF.txt
	@$(CHECK_PYTHON) checks/gray_pointers.py --dir $(CHECKS)/timing $(CHECK_NETLISTS) \
	  --spef $(CHECK_PARTITION_FINAL)/final.spef --package $(CHECK_RTL_TREE)/rtl/common/etc_pkg.sv \
	  --report $(CHECKS)/gray_pointers.rst > $(CHECKS)/gray_pointers.txt; \
	status=$$?; cat $(CHECKS)/gray_pointers.txt; exit $$status

# FLOORPLAN
CHECK_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(foreach macro,$(CHECK_SRAMS),$(PLATFORM_DIR)/lef/$(macro).lef) \
             $(CHECK_PARTITION_LEF)

check-floorplan:
	@mkdir -p $(CHECKS)
	@$(CHECK_PYTHON) checks/floorplan.py --top $(CHECK_TOP_FINAL)/final.def --partition $(CHECK_PARTITION_FINAL)/final.def \
	  --placed $(BUILD)/$(CHECK_PARTITION)/place/placed.def --name $(CHECK_PARTITION) \
	  $(addprefix --lef ,$(CHECK_LEFS)) > $(CHECKS)/floorplan.txt; \
	status=$$?; cat $(CHECKS)/floorplan.txt; exit $$status

# GATE-LEVEL MODELS
# The kit's RVT models, also written under the LVT and SLVT names, outside the repository.
$(CHECKS)/cells/cells.f: checks/cell_models.py
	@$(CHECK_PYTHON) checks/cell_models.py --kit $(PLATFORM_DIR)/verilog/stdcell --out $(@D)

CHECK_SRAM_MODELS = $(sort $(wildcard rtl/models/fake*.sv))
CHECK_GATE_FILES = $(CHECK_SRAM_MODELS) rtl/common/etc_pkg.sv $(CHECK_PARTITION_FINAL)/final.v \
                   $(CHECK_TOP_FINAL)/final.v

# SCAN SHIFT
# Poppy runs the top's final netlist with the partitions' from unknown state, with the kit's cell
# models and without their timing (-nospecify). The run judges the chains' order and length, while
# their hold margins are timed by the sign-off runs in the shift mode.
CHECK_CHAINS = --top-netlist $(CHECK_TOP_FINAL)/final.v --partition-netlist $(CHECK_PARTITION_FINAL)/final.v \
               --partition $(CHECK_PARTITION) --top-chains $(BUILD)/$(CHECK_TOP)/scan/chains.txt \
               --partition-chains $(CHECK_PARTITION_CHAINS)

$(CHECKS)/scan/inputs.md5: FORCE
	$(call check_stamp,$(CHECK_GATE_FILES) $(BUILD)/$(CHECK_TOP)/scan/chains.txt \
	  $(CHECK_PARTITION_CHAINS) checks/scan_shift_tb.sv checks/scan_shift.py $(CHECK_LIMITS))

$(CHECKS)/scan/shift.log: $(CHECKS)/scan/inputs.md5 $(CHECKS)/cells/cells.f
	@rm -f $@
	@echo "scan shift simulation"
	@$(CHECK_PYTHON) checks/scan_shift.py arguments $(CHECK_CHAINS) --arguments $(@D)/plusargs.f
	@printf '%s\n' $(CHECK_GATE_FILES) checks/scan_shift_tb.sv > $(@D)/files.f
	@timeout 1800 $(POPPY) sim -nospecify --threads $(CHECK_THREADS) --top scan_shift_tb \
	  -f $(CHECKS)/cells/cells.f -f $(@D)/files.f -f $(@D)/plusargs.f > $@.run 2>&1 \
	  || { tail -20 $@.run; exit 1; }
	@mv $@.run $@

check-scan-shift: $(CHECKS)/scan/shift.log
	@$(CHECK_PYTHON) checks/scan_shift.py judge $(CHECK_CHAINS) --log $< > $(CHECKS)/scan_shift.txt; \
	status=$$?; cat $(CHECKS)/scan_shift.txt; exit $$status

# FOUR-STATE RESET
# The RTL runs without its assertions: from unknown state the core reset is itself unknown until
# its synchronizer has filled, and every assertion that it disables would fire. The testbench
# runs them from a defined start.
CHECK_RTL = $(CHECK_RTL_TREE)/rtl
CHECK_RTL_FILES = $(CHECK_RTL)/common/etc_pkg.sv $(filter-out %/etc_pkg.sv,$(sort $(wildcard $(CHECK_RTL)/common/*.sv))) \
                  $(sort $(wildcard $(CHECK_RTL)/channel/*.sv)) $(sort $(wildcard $(CHECK_RTL)/top/*.sv)) \
                  $(sort $(wildcard $(CHECK_RTL)/models/*.sv))

$(CHECKS)/reset/inputs.md5: FORCE
	$(call check_stamp,$(CHECK_RTL_FILES) $(CHECK_GATE_FILES) checks/reset_known_tb.sv checks/reset_known.py \
	  $(CHECK_LIMITS))

$(CHECKS)/reset/rtl.log: $(CHECKS)/reset/inputs.md5
	@rm -f $@
	@echo "four-state reset run of the RTL"
	@$(CHECK_PYTHON) checks/reset_known.py arguments --arguments $(@D)/plusargs.f
	@printf '%s\n' $(CHECK_RTL_FILES) checks/reset_known_tb.sv > $(@D)/rtl.f
	@timeout 600 $(POPPY) sim --no-assert --threads $(CHECK_THREADS) --top reset_known_tb \
	  -f $(@D)/rtl.f -f $(@D)/plusargs.f > $@.run 2>&1 || { tail -20 $@.run; exit 1; }
	@mv $@.run $@

$(CHECKS)/reset/netlist.log: $(CHECKS)/reset/inputs.md5 $(CHECKS)/cells/cells.f $(CHECKS)/reset/rtl.log
	@rm -f $@
	@echo "four-state reset run of the final netlists"
	@printf '%s\n' $(CHECK_GATE_FILES) checks/reset_known_tb.sv > $(@D)/netlist.f
	@timeout 1200 $(POPPY) sim -nospecify --threads $(CHECK_THREADS) --top reset_known_tb \
	  -f $(CHECKS)/cells/cells.f -f $(@D)/netlist.f -f $(@D)/plusargs.f > $@.run 2>&1 || { tail -20 $@.run; exit 1; }
	@mv $@.run $@

check-reset-known: $(CHECKS)/reset/rtl.log $(CHECKS)/reset/netlist.log
	@$(CHECK_PYTHON) checks/reset_known.py judge --log RTL=$(CHECKS)/reset/rtl.log \
	  --log netlist=$(CHECKS)/reset/netlist.log --build $(CHECK_TOP_FINAL)/final.v \
	  --build $(CHECK_PARTITION_FINAL)/final.v > $(CHECKS)/reset_known.txt; \
	status=$$?; cat $(CHECKS)/reset_known.txt; exit $$status

# ALL CHECKS
# Every check runs even after one has failed, so that one run shows every miss.
checks:
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/steps.txt
	@for step in $(CHECK_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then result=passed; else result=FAILED; fi; \
	  echo "$$step $$result" >> $(CHECKS)/steps.txt; \
	done
	@echo "== checks"
	@cat $(CHECKS)/steps.txt
	@echo "checks: $$(grep -c ' passed' $(CHECKS)/steps.txt) passed, $$(grep -c ' FAILED' $(CHECKS)/steps.txt) failed"
	@! grep -q ' FAILED' $(CHECKS)/steps.txt

# SIGN-OFF
# Both levels to GDS from whatever the build folder holds, a sign-off run of each into its own
# folder, then the checks above. The partition's run comes before the top's layout, whose drop
# estimate takes the partition's power from it. Only a broken build stops the sequence.
# $(1) configuration
define signoff_run
	echo "== sign-off of $(1)"; \
	$(SIGNOFF) run signoff/$(1).toml -j $(CHECK_THREADS) --out $(BUILD)/signoff/$(1)-full \
	  > $(BUILD)/signoff/$(1)-full.log 2>&1; \
	verdict=$$(tail -1 $(BUILD)/signoff/$(1)-full.log); echo "$$verdict"; \
	echo "$(1) $$verdict" >> $(CHECKS)/signoff.txt
endef

SIGNOFF_CONFIGS = $(CHECK_PARTITION) $(CHECK_TOP)

signoff:
	@mkdir -p $(CHECKS) $(BUILD)/signoff
	@rm -f $(CHECKS)/signoff.txt
	@$(MAKE) --no-print-directory $(CHECK_PARTITION)-views $(CHECK_PARTITION)-gds
	@$(call signoff_run,$(CHECK_PARTITION))
	@$(MAKE) --no-print-directory $(CHECK_TOP)-gds
	@$(call signoff_run,$(CHECK_TOP))
	@if $(MAKE) --no-print-directory checks; then echo "checks PASS" >> $(CHECKS)/signoff.txt; \
	else echo "checks FAIL" >> $(CHECKS)/signoff.txt; fi
	@echo "== sign-off"
	@cat $(CHECKS)/signoff.txt
	@test $$(grep -c 'SIGNOFF PASS\|checks PASS' $(CHECKS)/signoff.txt) -eq $(words $(SIGNOFF_CONFIGS) checks)
