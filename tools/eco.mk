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
ECO_SDC_FILES = $(wildcard eco/constraints/kinross_etc.*.sdc)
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
$(ECO)/synth/inputs.md5: $(ECO_SRC)/applied $(filter $(BUILD)/%,$(kinross_etc_MACROS)) FORCE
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
	  $(kinross_etc_LAYOUT_SCRIPTS) $(kinross_etc_BLOCK_VIEWS) flow/kinross_etc/eco.tcl flow/eco/edits.tcl,$(ECO_REPAIR_PORTS))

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

# RELEASE 1.2 ECO
# The channel partition's change is a second patch, applied after the 1.1 patch to another copy of
# the released trees. The layout stage starts from the routed 1.0 partition and gives the changed
# registers the cones of a resynthesis with the released script. The 1.2 top is the 1.1 top's
# layout with the new partition's views and GDS.
ECO2 = $(BUILD)/eco2
ECO2_SRC = $(ECO2)/src
ECO2_PATCH = eco/etc_channel_1.2.patch
ECO2_START = $(BUILD)/etc_channel/final
ECO2_SDC = eco/constraints/etc_channel.flow.sdc
ECO2_SDC_FILES = $(wildcard eco/constraints/etc_channel.*.sdc)

.PHONY: eco2 eco2-src eco2-synth eco2-layout eco2-gds eco2-views eco2-top

# PATCHED SOURCES
$(ECO2_SRC)/inputs.md5: FORCE
	$(call content_stamp,$(ECO_PATCH) $(ECO2_PATCH) $(ECO_TREE_FILES),)

$(ECO2_SRC)/applied: $(ECO2_SRC)/inputs.md5
	@echo "patches of releases 1.1 and 1.2"
	@rm -rf $(ECO2_SRC)/tree && mkdir -p $(ECO2_SRC)/tree
	@cp -r $(ECO_TREES) $(ECO2_SRC)/tree/
	@patch -p1 -s -d $(ECO2_SRC)/tree < $(ECO_PATCH) || { echo "$(ECO_PATCH) does not apply"; exit 1; }
	@patch -p1 -s -d $(ECO2_SRC)/tree < $(ECO2_PATCH) || { echo "$(ECO2_PATCH) does not apply"; exit 1; }
	@find $(ECO2_SRC)/tree -name '*.orig' -delete
	@touch $@

eco2-src: $(ECO2_SRC)/applied

ECO2_TREE = $(ECO2_SRC)/tree
ECO2_CHANNEL_RTL = $(ECO2_TREE)/rtl/common/etc_pkg.sv \
                   $(filter-out %/etc_pkg.sv,$(sort $(wildcard $(ECO2_TREE)/rtl/common/*.sv))) \
                   $(sort $(wildcard $(ECO2_TREE)/rtl/channel/*.sv))

# SYNTHESIS OF THE PATCHED PARTITION
$(ECO2)/synth/inputs.md5: $(ECO2_SRC)/applied FORCE
	$(call content_stamp,$(ECO2_SRC)/inputs.md5 $(ECO2_SDC_FILES) tools/synth.tcl,$(etc_channel_KEEP))

$(ECO2)/synth/netlist.v: $(ECO2)/synth/inputs.md5
	@echo "synthesis of the patched partition"
	@start=$$(date +%s); \
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_TOP=etc_channel SYNTH_DIR=$(@D) SYNTH_THREADS=$(ECO_THREADS) \
	SYNTH_FILES="$(ECO2_CHANNEL_RTL)" SYNTH_SDC=$(ECO2_SDC) SYNTH_MACROS="" \
	SYNTH_KEEP_MODULES="$(etc_channel_KEEP)" SYNTH_BLACKBOXES="" \
	$(GATESYN) tools/synth.tcl > $(@D)/log 2>&1 || { tail -20 $(@D)/log; exit 1; }; \
	echo "run_time_s $$(( $$(date +%s) - start ))" > $(@D)/time.txt
	@cat $(@D)/counts.txt $(@D)/time.txt

eco2-synth: $(ECO2)/synth/netlist.v

# CHANGED REGISTERS
# The elastic buffer's stop flag, lap bits and lap samples, its read-valid, stop, recheck and
# status registers, the decoder's error output, and the lane state's fault request, registered
# reset, release and lane-up. The toggle flop and its last value keep their places under their
# new names, and a few registers of unchanged function take the flop kind that the resynthesis
# inferred for them.
ECO2_REGISTERS = u_elastic_buffer.write_stopped u_elastic_buffer.entry_lap* u_elastic_buffer.lap_next \
                 u_elastic_buffer.read_valid u_elastic_buffer.read_stopped u_elastic_buffer.late_flush \
                 u_elastic_buffer.underflow u_elastic_buffer.overflow u_elastic_buffer.u_overflow_sync.stage1 \
                 u_ecc_decoder.ret_error u_lane_state.fault_down u_lane_state.core_reset_launch \
                 u_lane_state.read_release u_lane_state.lane_up
ECO2_RENAMES = u_elastic_buffer.overflow_toggle=u_elastic_buffer.write_stopped \
               u_elastic_buffer.overflow_toggle_last=u_elastic_buffer.overflow_last
# The stop flag closes the write enable of the pointer and of all 1,728 entry registers. One gate on
# the captured valid does that for every one of their cones, which the layout keeps, in place of a
# copy of each cone.
ECO2_GATES = '{eco_write_open} AND2x2_ASAP7_75t_R {after_inverter {u_capture.beat_valid$$_DFF_P_} QN} A B {pin {u_elastic_buffer.write_stopped$$_DFFE_PP_} QN} Y'

$(ECO2)/layout/edits.txt: $(ECO2)/synth/netlist.v $(ECO2_START)/final.def scripts/eco_cones.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_cones.py --netlist $< $(addprefix --lef ,$(KIT_LEFS)) --layout $(ECO2_START)/final.def \
	  $(addprefix --rename ,$(ECO2_RENAMES)) $(foreach register,$(ECO2_REGISTERS),--register '$(register)') \
	  --gate $(ECO2_GATES) --out $@ > $(@D)/cones.txt
	@head -2 $(@D)/cones.txt

# LAYOUT
$(ECO2)/layout/inputs.md5: $(ECO2)/layout/edits.txt $(ECO2_START)/final.odb FORCE
	$(call content_stamp,$(ECO2)/layout/edits.txt $(ECO2_START)/final.odb $(ECO2_START)/final.spef $(ECO2_SDC_FILES) \
	  $(etc_channel_LAYOUT_SCRIPTS) flow/etc_channel/eco.tcl flow/eco/edits.tcl,)

$(ECO2)/layout/eco.odb: $(ECO2)/layout/inputs.md5
	@echo "ECO of etc_channel"
	@start=$$(date +%s); \
	PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(ECO2_SDC) STAGE_DIR=$(@D) \
	INPUT_DB=$(ECO2_START)/final.odb START_SPEF=$(ECO2_START)/final.spef ECO_EDITS=$(ECO2)/layout/edits.txt \
	$(LAYPNR) -exit -no_splash -threads $(ECO_THREADS) flow/etc_channel/eco.tcl > $(@D)/log 2>&1 \
	  || { grep -B2 -A2 ERROR $(@D)/log | tail -20; exit 1; }; \
	echo "run_time_s $$(( $$(date +%s) - start ))" > $(@D)/time.txt
	@grep '^cells_\|^nets_' $(@D)/changes.txt
	@cat $(@D)/time.txt

# FINAL LAYOUT, GDS AND VIEWS
$(ECO2)/final/inputs.md5: $(ECO2)/layout/eco.odb FORCE
	$(call content_stamp,$< $(ECO2_SDC_FILES) $(etc_channel_LAYOUT_SCRIPTS) flow/etc_channel/final.tcl,)

$(ECO2)/final/final.odb: $(ECO2)/final/inputs.md5
	@echo "final stage of the partition's ECO"
	@start=$$(date +%s); \
	PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(ECO2_SDC) STAGE_DIR=$(@D) INPUT_DB=$(ECO2)/layout/eco.odb \
	$(LAYPNR) -exit -no_splash -threads $(ECO_THREADS) flow/etc_channel/final.tcl > $(@D)/log 2>&1 \
	  || { grep -B2 -A2 ERROR $(@D)/log | tail -20; exit 1; }; \
	echo "run_time_s $$(( $$(date +%s) - start ))" > $(@D)/time.txt
	@sed -n '1,/^$$/p' $(@D)/report.txt
	@cat $(@D)/time.txt

$(ECO2)/final/final.def $(ECO2)/final/final.spef $(ECO2)/final/final.v: $(ECO2)/final/final.odb ;

$(ECO2)/final/stream.md5: $(ECO2)/final/final.def FORCE
	$(call content_stamp,$< flow/lib/stream.py $(KIT_LEFS) $(KIT_GDS),)

$(ECO2)/final/final.gds: $(ECO2)/final/stream.md5
	$(call stream_gds,etc_channel,$(ECO2)/final/final.def)

$(ECO2)/final/layout.png: $(ECO2)/final/final.odb
	$(call layout_image,$(ECO2)/final/final.def,)

# The abstract and one timing view a corner, each in a session of its own, as for the release.
$(ECO2)/views/inputs.md5: $(ECO2)/final/final.odb FORCE
	$(call content_stamp,$< $(ECO2_SDC_FILES) $(etc_channel_LAYOUT_SCRIPTS) flow/etc_channel/abstract.tcl \
	  flow/etc_channel/views.tcl,)

$(ECO2)/views/etc_channel.lef: $(ECO2)/views/inputs.md5 $(BUILD)/etc_channel/views/etc_channel.lef
	@grep -v '^ *set_driving_cell' eco/constraints/etc_channel.func.sdc > $(@D)/etc_channel.func.sdc
	@printf 'set ::scan_pins_free 1\nsource [file join [file dirname [info script]] etc_channel.func.sdc]\n' \
	  > $(@D)/etc_channel.views.sdc
	@start=$$(date +%s); \
	$(call eco2_view_session,abstract,abstract,SS) && \
	$(call eco2_view_session,views,slow,SS) && \
	$(call eco2_view_session,views,typical,TT) && \
	$(call eco2_view_session,views,fast,FF) && \
	echo "run_time_s $$(( $$(date +%s) - start ))" > $(@D)/time.txt
	@cat $(@D)/time.txt
	@if diff -q $(BUILD)/etc_channel/views/etc_channel.lef $@ > /dev/null; then \
	  echo "LEF of release 1.2: identical to release 1.0's" | tee $(@D)/lef_compare.txt; \
	else \
	  { echo "LEF of release 1.2: differs from release 1.0's"; diff $(BUILD)/etc_channel/views/etc_channel.lef $@; } \
	    > $(@D)/lef_compare.txt; head -20 $(@D)/lef_compare.txt; \
	fi

$(ECO2)/views/etc_channel_slow.lib $(ECO2)/views/etc_channel_typical.lib $(ECO2)/views/etc_channel_fast.lib: \
  $(ECO2)/views/etc_channel.lef ;

# $(1) script, $(2) view, $(3) corner
define eco2_view_session
	echo "$(2) view of the partition's ECO" && \
	PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(@D)/etc_channel.views.sdc INPUT_DB=$(ECO2)/final/final.odb \
	SPEF_FILE=$(ECO2)/final/final.spef STAGE_DIR=$(@D) VIEW_NAME=$(2) VIEW_CORNER=$(3) \
	$(LAYPNR) -exit -no_splash -threads $(ECO_THREADS) flow/etc_channel/$(1).tcl > $(@D)/$(2).log 2>&1 \
	  || { grep -B2 -A2 ERROR $(@D)/$(2).log | tail -20; false; }
endef

eco2-layout: $(ECO2)/final/final.odb
eco2-gds: $(ECO2)/final/final.gds
eco2-views: $(ECO2)/views/etc_channel.lef

# TOP OF RELEASE 1.2
# The 1.1 top's layout with the new partition's views, timed at its boundary and written again,
# then streamed with the new partition's abstract and GDS.
ECO2_TOP_VIEWS = $(ECO2)/views/etc_channel.lef \
                 $(foreach corner,slow typical fast,$(ECO2)/views/etc_channel_$(corner).lib)
ECO2_TOP_STREAM_LEFS = $(filter-out %/etc_channel.lef,$(kinross_etc_STREAM_LEFS)) $(ECO2)/views/etc_channel.lef

$(ECO2)/top/inputs.md5: $(ECO)/final/final.odb $(ECO2)/views/etc_channel.lef FORCE
	$(call content_stamp,$(ECO)/final/final.odb $(ECO)/final/final.spef $(ECO2_TOP_VIEWS) $(ECO_SDC_FILES) \
	  $(kinross_etc_LAYOUT_SCRIPTS) flow/kinross_etc/partition_views.tcl,)

$(ECO2)/top/final.odb: $(ECO2)/top/inputs.md5
	@echo "1.2 top on the new partition views"
	@start=$$(date +%s); \
	PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(ECO_SDC) STAGE_DIR=$(@D) BLOCK_VIEWS="$(ECO2_TOP_VIEWS)" \
	INPUT_DB=$(ECO)/final/final.odb START_SPEF=$(ECO)/final/final.spef \
	$(LAYPNR) -exit -no_splash -threads $(ECO_THREADS) flow/kinross_etc/partition_views.tcl > $(@D)/log 2>&1 \
	  || { grep -B2 -A2 ERROR $(@D)/log | tail -20; exit 1; }; \
	echo "run_time_s $$(( $$(date +%s) - start ))" > $(@D)/time.txt
	@cat $(@D)/boundary.txt $(@D)/time.txt

$(ECO2)/top/final.def $(ECO2)/top/final.v $(ECO2)/top/final.spef: $(ECO2)/top/final.odb ;

$(ECO2)/top/stream.md5: $(ECO2)/top/final.def $(ECO2)/final/final.gds FORCE
	$(call content_stamp,$< flow/lib/stream.py $(KIT_LEFS) $(KIT_GDS) $(ECO2_TOP_STREAM_LEFS) $(ECO2)/final/final.gds,$(kinross_etc_EMPTY_CELLS))

$(ECO2)/top/final.gds: $(ECO2)/top/stream.md5
	@echo "GDS of the 1.2 top"
	@$(KLAYOUT) -zz -rd technology=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(KIT_LEFS) $(ECO2_TOP_STREAM_LEFS)" \
	  -rd gds="$(KIT_GDS)" -rd blocks="$(ECO2)/final/final.gds" -rd empty_cells="$(kinross_etc_EMPTY_CELLS)" \
	  -rd def_file=$(ECO2)/top/final.def -rd top_cell=kinross_etc -rd output=$@ \
	  -r flow/lib/stream.py > $(@D)/stream.log 2>&1 || { tail -5 $(@D)/stream.log; rm -f $@; exit 1; }
	@tail -1 $(@D)/stream.log

$(ECO2)/top/layout.png: $(ECO2)/top/final.odb
	$(call layout_image,$(ECO2)/top/final.def,$(ECO2_TOP_STREAM_LEFS))

eco2-top: $(ECO2)/top/final.gds
eco2: eco2-gds eco2-views eco2-top

# PATCHED TESTBENCH
.PHONY: eco2-sim
eco2-sim: $(ECO2_SRC)/applied
	@$(MAKE) --no-print-directory -C $(ECO2_TREE) -f tb/bench.mk BUILD=$(abspath $(ECO2)) PYTHON=$(PYTHON) sim

# SCAN CHAINS
# The partition's chains as the released scan stage stitched them, under the names that the ECO
# gave some of their registers.
$(ECO2)/layout/chains.txt: $(ECO2)/layout/edits.txt $(BUILD)/etc_channel/scan/chains.txt scripts/eco_chains.py
	@$(PYTHON) scripts/eco_chains.py --chains $(BUILD)/etc_channel/scan/chains.txt --edits $< --out $@

# BEFORE AND AFTER
# The worst setup and hold of the partition's port groups and of the changed registers, on the
# released partition and on the ECO's, for the ECO's record.
# $(1) layout folder, $(2) constraints, $(3) report
define eco2_endpoint_slack
	PLATFORM_DIR=$(PLATFORM_DIR) INPUT_DB=$(1)/final.odb SPEF=$(1)/final.spef SDC_FILE=$(2) REPORT=$(3) \
	$(LAYPNR) -exit -no_splash -threads $(ECO_THREADS) scripts/partition_slack.tcl > $(3).log 2>&1 \
	  || { tail -20 $(3).log; exit 1; }
endef

.PHONY: eco2-compare
eco2-compare: $(ECO2)/final/final.odb
	@mkdir -p $(ECO2)/compare
	@$(call eco2_endpoint_slack,$(ECO2_START),$(etc_channel_SDC),$(ECO2)/compare/release_1_0.txt)
	@$(call eco2_endpoint_slack,$(ECO2)/final,$(ECO2_SDC),$(ECO2)/compare/release_1_2.txt)
	@cat $(ECO2)/compare/release_1_0.txt $(ECO2)/compare/release_1_2.txt
