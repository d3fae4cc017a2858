EQCHECK ?= eqcheck
SIGNOFF ?= signoff
CI_THREADS ?= 4
# Mutants and coverage rerun the bench many times, so those lanes take more threads.
CI_PARTITION_THREADS ?= 5
CI_TOP_THREADS ?= 6
CI = $(BUILD)/ci

comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: ci ci-flow ci-flow-top ci-eqcheck ci-early ci-floorplan ci-function ci-faults \
        $(addprefix ci-early-,$(FLOW_LEVELS)) $(addprefix ci-floorplan-,$(FLOW_LEVELS)) \
        $(addprefix ci-function-,$(CI_FUNCTION_CONFIGS)) $(addprefix ci-lane-,$(CI_LANES))

# LANES
# Three lanes of steps run side by side, and the steps of a lane one after the other. They share
# no build target: the flow lane builds the layouts, and the two function lanes read only sources.
# Every step runs even after one has failed, so that
# one run shows all faults, and the run fails at the end if any step did. Each step's time goes
# into the record.
CI_LANES = flow partition top
CI_LANE_flow = ci-flow ci-eqcheck ci-early-etc_channel ci-floorplan-etc_channel ci-flow-top \
               ci-early-kinross_etc ci-floorplan-kinross_etc
CI_LANE_partition = ci-function-etc_channel
CI_LANE_top = model-test sim-ports ci-faults ci-function-kinross_etc

ci:
	@mkdir -p $(CI)
	@rm -f $(CI)/steps.txt $(CI)/lane-*.txt
	@start=$$(date +%s); \
	for lane in $(CI_LANES); do \
	  $(MAKE) --no-print-directory ci-lane-$$lane > $(CI)/lane-$$lane.log 2>&1 & \
	done; \
	wait; \
	echo "ci_time_s $$(( $$(date +%s) - start ))" > $(CI)/time.txt
	@for lane in $(CI_LANES); do echo "== lane $$lane"; cat $(CI)/lane-$$lane.log; done
	@echo "== steps"
	@cat $(CI)/lane-*.txt | tee $(CI)/steps.txt
	@cat $(CI)/time.txt
	@echo "ci: $$(grep -c ' passed ' $(CI)/steps.txt) passed, $$(grep -c ' FAILED ' $(CI)/steps.txt) failed"
	@test $$(wc -l < $(CI)/steps.txt) -eq $(words $(foreach lane,$(CI_LANES),$(CI_LANE_$(lane))))
	@! grep -q ' FAILED ' $(CI)/steps.txt

$(addprefix ci-lane-,$(CI_LANES)): ci-lane-%:
	@for step in $(CI_LANE_$*); do \
	  echo "== $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=passed; else result=FAILED; fi; \
	  echo "$$step $$result $$(( $$(date +%s) - start )) s lane $*" >> $(CI)/lane-$*.txt; \
	done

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
CI_FUNCTION_CONFIGS = etc_channel kinross_etc
CI_FUNCTION_etc_channel = lock,design,bench,mutants,coverage
CI_FUNCTION_kinross_etc = lock,design,bench,mutants,coverage
CI_THREADS_etc_channel = $(CI_PARTITION_THREADS)
CI_THREADS_kinross_etc = $(CI_TOP_THREADS)

ci-function: $(addprefix ci-function-,$(CI_FUNCTION_CONFIGS))

$(addprefix ci-function-,$(CI_FUNCTION_CONFIGS)): ci-function-%:
	@mkdir -p $(CI)
	@echo "function checks of $*"
	@$(SIGNOFF) run signoff/$*.toml -j $(CI_THREADS_$*) --only $(CI_FUNCTION_$*) \
	  --out $(CI)/$*-function > $(CI)/$*-function.log 2>&1; \
	status=$$?; grep -E '^(FAIL|ERROR) |^ +fail ' $(CI)/$*-function.log | head -20; \
	tail -1 $(CI)/$*-function.log; \
	test $$status -eq 0 && tail -1 $(CI)/$*-function.log | grep -q '^SIGNOFF PARTIAL'

# FAULT TESTS
# The out-of-specification strobe cases.
ci-faults:
	@$(MAKE) --no-print-directory faults FAULT_BUILD=$(CI)/faults
