EQCHECK ?= eqcheck
SIGNOFF ?= signoff
CI_THREADS ?= 4
# Mutants and coverage rerun the bench many times, so that step takes more threads.
CI_FUNCTION_THREADS ?= 8
CI = $(BUILD)/ci

comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: ci ci-flow ci-flow-top ci-eqcheck ci-early ci-floorplan ci-function \
        $(addprefix ci-early-,$(FLOW_LEVELS)) $(addprefix ci-floorplan-,$(FLOW_LEVELS)) \
        $(addprefix ci-function-,$(FLOW_LEVELS))

# ALL STEPS
# Every step runs even after one has failed, so that one run shows all faults. The run fails at
# the end if any step did.
CI_STEPS = ci-flow ci-flow-top ci-eqcheck $(addprefix ci-early-,$(FLOW_LEVELS)) \
           $(addprefix ci-floorplan-,$(FLOW_LEVELS)) $(addprefix ci-function-,$(FLOW_LEVELS)) ci-function-eco \
           model-test

ci:
	@mkdir -p $(CI)
	@rm -f $(CI)/steps.txt
	@for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=passed; else result=FAILED; fi; \
	  echo "$$step $$result $$(( $$(date +%s) - start )) s" | tee -a $(CI)/steps.txt; \
	done
	@echo "== steps"
	@cat $(CI)/steps.txt
	@echo "ci: $$(grep -c ' passed ' $(CI)/steps.txt) passed, $$(grep -c ' FAILED ' $(CI)/steps.txt) failed"
	@! grep -q ' FAILED ' $(CI)/steps.txt

# PLACEMENT GATE
# Unconstrained endpoints, constraints that match nothing, illegal cells and macros, and supply
# pins off their nets, on the placed database with the flow's constraints.
define ci_gate
	@mkdir -p $(CI)/$(1)-gate
	@echo "placement gate of $(1)"
	@PLATFORM_DIR=$(PLATFORM_DIR) INPUT_DB=$(BUILD)/$(1)/place/place.odb SDC_FILE=$($(1)_SDC) \
	MACRO_VIEWS="$($(1)_IMAGE_LEFS) $($(1)_MACROS)" GATE_DIR=$(CI)/$(1)-gate \
	$(LAYPNR) -exit -no_splash -threads $(CI_THREADS) tools/ci_gate.tcl > $(CI)/$(1)-gate/log 2>&1; \
	status=$$?; grep '^gate \|^Error' $(CI)/$(1)-gate/log; exit $$status
endef

ci-flow: etc_channel-place
	$(call ci_gate,etc_channel)

ci-flow-top: kinross_etc-place
	$(call ci_gate,kinross_etc)

# EQUIVALENCE
# The placed partition, scan flops and chains included, against its RTL. The checker refuses
# paths through links and inputs in its own folder, so it runs in the resolved folder with its
# inputs one level down.
CI_EQ = $(CI)/etc_channel-eqcheck
CI_LIBERTY = $(foreach vt,LVT RVT SLVT,\
               $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
               $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib))

ci-eqcheck: etc_channel-place
	@rm -rf $(CI_EQ)
	@mkdir -p $(CI_EQ)/in
	@echo "placed netlist of etc_channel"
	@PLATFORM_DIR=$(PLATFORM_DIR) INPUT_DB=$(BUILD)/etc_channel/place/place.odb \
	NETLIST=$(CI_EQ)/placed_full.v EQUIVALENCE_NETLIST=$(CI_EQ)/in/placed.v REMOVED_PORTS=scan_out \
	$(LAYPNR) -exit -no_splash -threads $(CI_THREADS) tools/ci_netlist.tcl > $(CI_EQ)/netlist.log 2>&1 \
	  || { tail -20 $(CI_EQ)/netlist.log; exit 1; }
	@echo "reference of etc_channel"
	@$(GATESYN) ref --top etc_channel $(addprefix --lib ,$(CI_LIBERTY)) --remove-port scan_out \
	  --findings $(CI_EQ)/in/reference.findings -o $(CI_EQ)/in/reference.v $(etc_channel_RTL) \
	  > $(CI_EQ)/reference.log 2>&1 || { tail -20 $(CI_EQ)/reference.log; exit 1; }
	@cp -r $(BUILD)/etc_channel/synth/stages $(CI_EQ)/in/stages
	@{ cat tools/etc_channel.eqcheck.yaml; \
	   echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(foreach lib,$(CI_LIBERTY),'$(realpath $(lib))')))]"; \
	 } > $(CI_EQ)/job.yaml
	@echo "equivalence of etc_channel"
	@cd $$(realpath $(CI_EQ)) && start=$$(date +%s) && \
	$(EQCHECK) --config job.yaml > run.log 2>&1; \
	status=$$?; echo "run_time_s $$(( $$(date +%s) - start ))" > time.txt; \
	grep 'Verdict:' run.log || tail -5 run.log; cat time.txt; exit $$status

# EARLY SIGN-OFF
# Constraints and taps of each level on its placed DEF. The best verdict is SIGNOFF PARTIAL.
ci-early: $(addprefix ci-early-,$(FLOW_LEVELS))

$(addprefix ci-early-,$(FLOW_LEVELS)): ci-early-%: $(BUILD)/%/place/place.odb
	@mkdir -p $(CI)
	@echo "early sign-off of $*"
	@$(SIGNOFF) run signoff/$*.toml -j $(CI_THREADS) --early $(BUILD)/$*/place/placed.def \
	  --out $(CI)/$*-early > $(CI)/$*-early.log 2>&1; \
	status=$$?; grep -E '^(FAIL|ERROR) |^ +fail ' $(CI)/$*-early.log | head -20; \
	tail -1 $(CI)/$*-early.log; \
	test $$status -eq 0 && tail -1 $(CI)/$*-early.log | grep -q '^SIGNOFF PARTIAL'

# FLOORPLAN AND SCAN TARGETS
ci-floorplan: $(addprefix ci-floorplan-,$(FLOW_LEVELS))

$(addprefix ci-floorplan-,$(FLOW_LEVELS)): ci-floorplan-%: $(BUILD)/%/place/place.odb
	$(PYTHON) scripts/check_floorplan.py $* $(BUILD)/$*/place/placed.def --platform $(PLATFORM_DIR) \
	  $(addprefix --lef ,$(filter $(BUILD)/%,$($*_IMAGE_LEFS))) --chains $(BUILD)/$*/scan/chains.txt

# FUNCTION
# The released top's RTL and bench are locked, so its mutants and coverage stay as released and the
# ECO's patched RTL and bench take them on.
CI_FUNCTION_etc_channel = lock,design,bench,mutants,coverage
CI_FUNCTION_kinross_etc = lock,design,bench
CI_FUNCTION_kinross_etc_eco = lock,design,bench,mutants,coverage

ci-function: $(addprefix ci-function-,$(FLOW_LEVELS)) ci-function-eco

# $(1) configuration
define ci_function
	@mkdir -p $(CI)
	@echo "function checks of $(1)"
	@$(SIGNOFF) run signoff/$(1).toml -j $(CI_FUNCTION_THREADS) --only $(CI_FUNCTION_$(1)) \
	  --out $(CI)/$(1)-function > $(CI)/$(1)-function.log 2>&1; \
	status=$$?; grep -E '^(FAIL|ERROR) |^ +fail ' $(CI)/$(1)-function.log | head -20; \
	tail -1 $(CI)/$(1)-function.log; \
	test $$status -eq 0 && tail -1 $(CI)/$(1)-function.log | grep -q '^SIGNOFF PARTIAL'
endef

$(addprefix ci-function-,$(FLOW_LEVELS)): ci-function-%:
	$(call ci_function,$*)

ci-function-eco: eco-synth
	$(call ci_function,kinross_etc_eco)
