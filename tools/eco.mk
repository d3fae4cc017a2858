# RELEASE 1.1 ECO
# The released RTL, bench and tests stay as they are. The ECO's changes are a patch that is
# applied to a copy of them under build/eco/src, whose RTL is synthesized again. The layout stage
# starts from the routed 1.0 top and copies the changed cones into it.
ECO = $(BUILD)/eco
ECO_SRC = $(ECO)/src
ECO_PATCH = eco/kinross_etc_1.1.patch
ECO_TREES = rtl tb tests model
ECO_TREE_FILES = $(sort $(shell find $(ECO_TREES) -type f -not -name '*.pyc'))
ECO_START = $(BUILD)/kinross_etc/final
ECO_SDC = eco/constraints/kinross_etc.flow.sdc
ECO_SDC_FILES = $(wildcard eco/constraints/*.sdc)
ECO_THREADS ?= $(FLOW_THREADS)

.PHONY: eco eco-src eco-synth eco-layout eco-gds

# PATCHED SOURCES
$(ECO_SRC)/inputs.md5: FORCE
	$(call content_stamp,$(ECO_PATCH) $(ECO_TREE_FILES),)

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.md5
	@echo "patch of release 1.0"
	@rm -rf $(ECO_SRC)/tree && mkdir -p $(ECO_SRC)/tree
	@cp -r $(ECO_TREES) $(ECO_SRC)/tree/
	@patch -p1 -s -d $(ECO_SRC)/tree < $(ECO_PATCH) || { echo "$(ECO_PATCH) does not apply"; exit 1; }
	@find $(ECO_SRC)/tree -name '*.orig' -delete
	@touch $@

eco-src: $(ECO_SRC)/applied

ECO_TREE = $(ECO_SRC)/tree
eco_rtl = $(ECO_TREE)/rtl/common/etc_pkg.sv \
          $(filter-out %/etc_pkg.sv,$(sort $(wildcard $(ECO_TREE)/rtl/common/*.sv))) \
          $(sort $(wildcard $(ECO_TREE)/rtl/channel/*.sv)) $(sort $(wildcard $(ECO_TREE)/rtl/top/*.sv))

# SYNTHESIS OF THE PATCHED RTL
# The same script and settings as the released top, so that registers keep their names.
$(ECO)/synth/inputs.md5: $(ECO_SRC)/applied FORCE
	$(call content_stamp,$(ECO_SRC)/inputs.md5 $(ECO_SDC_FILES) $(kinross_etc_MACROS) tools/synth.tcl,$(kinross_etc_KEEP) $(kinross_etc_BLACKBOXES))

$(ECO)/synth/netlist.v: $(ECO)/synth/inputs.md5
	@echo "synthesis of the patched top"
	@start=$$(date +%s); \
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_TOP=kinross_etc SYNTH_DIR=$(@D) SYNTH_THREADS=$(ECO_THREADS) \
	SYNTH_FILES="$(call eco_rtl)" SYNTH_SDC=$(ECO_SDC) SYNTH_MACROS="$(kinross_etc_MACROS)" \
	SYNTH_KEEP_MODULES="$(kinross_etc_KEEP)" SYNTH_BLACKBOXES="$(kinross_etc_BLACKBOXES)" \
	$(GATESYN) tools/synth.tcl > $(@D)/log 2>&1 || { tail -20 $(@D)/log; exit 1; }; \
	echo "run_time_s $$(( $$(date +%s) - start ))" > $(@D)/time.txt
	@cat $(@D)/counts.txt $(@D)/time.txt

eco-synth: $(ECO)/synth/netlist.v

# CHANGED CONES
# The five AXI4-Lite ready and valid outputs and the port's new clock gate, whose clock is what
# drives csr_clk_out in the released layout.
ECO_PORTS = axi_awready axi_wready axi_bvalid axi_arready axi_rvalid
ECO_CELLS = u_clocking.u_csr_port_gate.u_cell
ECO_SPLICES = u_clocking.u_csr_port_gate.u_cell/CLK=csr_clk_out
ECO_REPAIR_PORTS = axi_*
ECO_LEFS = $(KIT_LEFS) $(kinross_etc_STREAM_LEFS)

$(ECO)/layout/edits.txt: $(ECO)/synth/netlist.v scripts/eco_cones.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_cones.py --netlist $< $(addprefix --lef ,$(ECO_LEFS)) \
	  $(addprefix --port ,$(ECO_PORTS)) $(addprefix --cell ,$(ECO_CELLS)) \
	  $(addprefix --splice ,$(ECO_SPLICES)) --out $@ > $(@D)/cones.txt
	@head -1 $(@D)/cones.txt

# LAYOUT
# The routed top of release 1.0 is the start. The partitions' views are those it was built with.
$(ECO)/layout/inputs.md5: $(ECO)/layout/edits.txt $(ECO_START)/final.odb FORCE
	$(call content_stamp,$(ECO)/layout/edits.txt $(ECO_START)/final.odb $(ECO_START)/final.spef $(ECO_SDC_FILES) \
	  $(kinross_etc_LAYOUT_SCRIPTS) $(kinross_etc_BLOCK_VIEWS) flow/kinross_etc/eco.tcl,$(ECO_REPAIR_PORTS))

$(ECO)/layout/eco.odb: $(ECO)/layout/inputs.md5
	@echo "ECO of kinross_etc"
	@start=$$(date +%s); \
	PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(ECO_SDC) STAGE_DIR=$(@D) BLOCK_VIEWS="$(kinross_etc_BLOCK_VIEWS)" \
	INPUT_DB=$(ECO_START)/final.odb START_SPEF=$(ECO_START)/final.spef ECO_EDITS=$(ECO)/layout/edits.txt \
	ECO_REPAIR_PORTS="$(ECO_REPAIR_PORTS)" \
	$(LAYPNR) -exit -no_splash -threads $(ECO_THREADS) flow/kinross_etc/eco.tcl > $(@D)/log 2>&1 \
	  || { grep -B2 -A2 ERROR $(@D)/log | tail -20; exit 1; }; \
	echo "run_time_s $$(( $$(date +%s) - start ))" > $(@D)/time.txt
	@grep '^cells_\|^nets_' $(@D)/changes.txt
	@cat $(@D)/time.txt

# FINAL LAYOUT AND GDS
# The released final stage extracts, reports and places the bumps on the ECO's database.
$(ECO)/final/inputs.md5: $(ECO)/layout/eco.odb FORCE
	$(call content_stamp,$< $(ECO_SDC_FILES) $(kinross_etc_LAYOUT_SCRIPTS) $(kinross_etc_BLOCK_VIEWS) \
	  flow/kinross_etc/final.tcl,$(kinross_etc_FINAL_ENV))

$(ECO)/final/final.odb: $(ECO)/final/inputs.md5
	@echo "final stage of the ECO"
	@start=$$(date +%s); \
	PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(ECO_SDC) STAGE_DIR=$(@D) BLOCK_VIEWS="$(kinross_etc_BLOCK_VIEWS)" \
	INPUT_DB=$(ECO)/layout/eco.odb $(kinross_etc_FINAL_ENV) \
	$(LAYPNR) -exit -no_splash -threads $(ECO_THREADS) flow/kinross_etc/final.tcl > $(@D)/log 2>&1 \
	  || { grep -B2 -A2 ERROR $(@D)/log | tail -20; exit 1; }; \
	echo "run_time_s $$(( $$(date +%s) - start ))" > $(@D)/time.txt
	@sed -n '1,/^$$/p' $(@D)/report.txt
	@cat $(@D)/time.txt

$(ECO)/final/final.def $(ECO)/final/final.spef $(ECO)/final/final.v: $(ECO)/final/final.odb ;

$(ECO)/final/stream.md5: $(ECO)/final/final.def $(kinross_etc_STREAM_GDS) FORCE
	$(call content_stamp,$< flow/lib/stream.py $(KIT_LEFS) $(KIT_GDS) $(kinross_etc_STREAM_LEFS) \
	  $(kinross_etc_STREAM_GDS),$(kinross_etc_EMPTY_CELLS))

$(ECO)/final/final.gds: $(ECO)/final/stream.md5
	$(call stream_gds,kinross_etc,$(ECO)/final/final.def)

$(ECO)/final/layout.png: $(ECO)/final/final.odb
	$(call layout_image,$(ECO)/final/final.def,$(kinross_etc_IMAGE_LEFS))

eco-layout: $(ECO)/final/final.odb
eco-gds: $(ECO)/final/final.gds
eco: eco-gds

# BEFORE AND AFTER
# The worst setup and hold of the AXI4-Lite outputs and of the clocking unit's paths, on the
# released top and on the ECO's, for the ECO's record.
# $(1) layout folder, $(2) constraints, $(3) report
define eco_endpoint_slack
	PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_VIEWS="$(kinross_etc_BLOCK_VIEWS)" INPUT_DB=$(1)/final.odb SPEF=$(1)/final.spef \
	SDC_FILE=$(2) REPORT=$(3) $(LAYPNR) -exit -no_splash -threads $(ECO_THREADS) scripts/endpoint_slack.tcl \
	  > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }
endef

.PHONY: eco-compare
eco-compare: $(ECO)/final/final.odb
	@mkdir -p $(ECO)/compare
	@$(call eco_endpoint_slack,$(ECO_START),$(kinross_etc_SDC),$(ECO)/compare/release_1_0.txt)
	@$(call eco_endpoint_slack,$(ECO)/final,$(ECO_SDC),$(ECO)/compare/release_1_1.txt)
	@cat $(ECO)/compare/release_1_0.txt $(ECO)/compare/release_1_1.txt

# PATCHED TESTBENCH
.PHONY: eco-sim
eco-sim: $(ECO_SRC)/applied
	@$(MAKE) --no-print-directory -C $(ECO_TREE) -f tb/bench.mk BUILD=$(abspath $(ECO)) PYTHON=$(PYTHON) sim
