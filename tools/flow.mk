GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad
KLAYOUT ?= klayout
FLOW_THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build

# LEVELS
etc_channel_RTL = rtl/common/etc_pkg.sv $(filter-out %/etc_pkg.sv,$(wildcard rtl/common/*.sv)) \
                  $(sort $(wildcard rtl/channel/*.sv))
etc_channel_SDC ?= constraints/etc_channel.flow.sdc
# The constraints reach into the elastic buffer and the lane state by flat names, so these two are
# flattened. Their registers keep their module's path in the netlist all the same.
etc_channel_KEEP ?= etc_capture etc_tag_queue etc_ecc_decoder etc_write_buffer etc_command_issue
etc_channel_MACROS =
etc_channel_BLACKBOXES =
etc_channel_PLACE_FROM = scan/scan.odb

kinross_etc_RTL = rtl/common/etc_pkg.sv $(filter-out %/etc_pkg.sv,$(wildcard rtl/common/*.sv)) \
                  $(sort $(wildcard rtl/channel/*.sv)) $(sort $(wildcard rtl/top/*.sv))
kinross_etc_SDC ?= constraints/kinross_etc.flow.sdc
# The csr clock mux is named by the constraints, and the floorplan places the AXI4-Lite
# registers, the refresh stagger and the scheduler by their cells' names.
kinross_etc_KEEP ?= etc_clock_mux etc_csr etc_refresh_stagger etc_access_scheduler
kinross_etc_MACROS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                     $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                     $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                     $(BUILD)/etc_channel/views/etc_channel_slow.lib
kinross_etc_BLACKBOXES = fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64 etc_channel
kinross_etc_PLACE_FROM = scan/scan.odb
kinross_etc_BLOCK_VIEWS = $(BUILD)/etc_channel/views/etc_channel.lef \
                          $(foreach corner,slow typical fast,$(BUILD)/etc_channel/views/etc_channel_$(corner).lib)
# The static drop estimate of the final stage takes each partition at the power of its own
# sign-off run, where one exists.
kinross_etc_FINAL_ENV = PARTITION_POWER_MW=$(shell python3 -c 'import json; \
  print(json.load(open("$(BUILD)/signoff/etc_channel-full/report.json"))["figures"]["power_mw"])' 2>/dev/null)
kinross_etc_IMAGE_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(BUILD)/etc_channel/views/etc_channel.lef

FLOW_LEVELS = etc_channel kinross_etc
SCAN_LEVELS = etc_channel kinross_etc
ROUTE_LEVELS = etc_channel kinross_etc
VIEW_LEVELS = etc_channel

# CONTENT STAMPS
# A stage reruns only when the sum over its inputs' content and settings changes, because the
# stamp file is rewritten only then and make compares its date alone. Every constraint file of
# the level counts, since the flow's SDC sources the others.
define content_stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo '$(2)'; } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@D): inputs changed"; fi
endef

define level_rules
$(1)_LAYOUT_SCRIPTS = flow/$(1)/setup.tcl $$(wildcard flow/lib/*.tcl)
$(1)_SDC_FILES = $$($(1)_SDC) $$(wildcard constraints/$(1).*.sdc)

$(BUILD)/$(1)/synth/inputs.md5: $$(filter $(BUILD)/%,$$($(1)_MACROS)) FORCE
	$$(call content_stamp,$$($(1)_RTL) $$($(1)_SDC_FILES) $$($(1)_MACROS) tools/synth.tcl,$$($(1)_KEEP) $$($(1)_BLACKBOXES))

$(BUILD)/$(1)/synth/netlist.v: $(BUILD)/$(1)/synth/inputs.md5
	@echo "synthesis of $(1)"
	@start=$$$$(date +%s); \
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_TOP=$(1) SYNTH_DIR=$$(@D) SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_FILES="$$($(1)_RTL)" SYNTH_SDC=$$($(1)_SDC) SYNTH_MACROS="$$($(1)_MACROS)" \
	SYNTH_KEEP_MODULES="$$($(1)_KEEP)" SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" \
	$(GATESYN) tools/synth.tcl > $$(@D)/log 2>&1 || { tail -20 $$(@D)/log; exit 1; }; \
	echo "run_time_s $$$$(( $$$$(date +%s) - start ))" > $$(@D)/time.txt
	@cat $$(@D)/counts.txt $$(@D)/time.txt
	@sed -n 's/.*\[FLOW-040\] /estimate: /p' $$(@D)/log

$(BUILD)/$(1)/floorplan/inputs.md5: $(BUILD)/$(1)/synth/netlist.v $$($(1)_BLOCK_VIEWS) FORCE
	$$(call content_stamp,$$< $$($(1)_SDC_FILES) $$($(1)_LAYOUT_SCRIPTS) $$($(1)_BLOCK_VIEWS) flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl,)

$(BUILD)/$(1)/floorplan/floorplan.odb: $(BUILD)/$(1)/floorplan/inputs.md5
	$$(call layout_stage,$(1),floorplan,NETLIST=$(BUILD)/$(1)/synth/netlist.v)

$(BUILD)/$(1)/place/inputs.md5: $(BUILD)/$(1)/$$($(1)_PLACE_FROM) FORCE
	$$(call content_stamp,$$< $$($(1)_SDC_FILES) $$($(1)_LAYOUT_SCRIPTS) $$($(1)_BLOCK_VIEWS) flow/$(1)/place.tcl,)

$(BUILD)/$(1)/place/place.odb: $(BUILD)/$(1)/place/inputs.md5
	$$(call layout_stage,$(1),place,INPUT_DB=$(BUILD)/$(1)/$$($(1)_PLACE_FROM))

$(BUILD)/$(1)/floorplan/layout.png: $(BUILD)/$(1)/floorplan/floorplan.odb
	$$(call layout_image,$(BUILD)/$(1)/floorplan/floorplan.def,$$($(1)_IMAGE_LEFS))

$(BUILD)/$(1)/place/layout.png: $(BUILD)/$(1)/place/place.odb
	$$(call layout_image,$(BUILD)/$(1)/place/placed.def,$$($(1)_IMAGE_LEFS))

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-images
$(1)-synth: $(BUILD)/$(1)/synth/netlist.v
$(1)-floorplan: $(BUILD)/$(1)/floorplan/floorplan.odb
$(1)-place: $(BUILD)/$(1)/place/place.odb
$(1)-images: $(BUILD)/$(1)/floorplan/layout.png $(BUILD)/$(1)/place/layout.png
endef

# SCAN
# Flops are swapped after the floorplan and chained after a first placement. The chain order
# is kept beside the database for the shift simulation.
define scan_rules
$(BUILD)/$(1)/scan/inputs.md5: $(BUILD)/$(1)/floorplan/floorplan.odb FORCE
	$$(call content_stamp,$$< $$($(1)_SDC_FILES) $$($(1)_LAYOUT_SCRIPTS) $$($(1)_BLOCK_VIEWS) flow/$(1)/scan.tcl,)

$(BUILD)/$(1)/scan/scan.odb: $(BUILD)/$(1)/scan/inputs.md5
	$$(call layout_stage,$(1),scan,INPUT_DB=$(BUILD)/$(1)/floorplan/floorplan.odb)

.PHONY: $(1)-scan
$(1)-scan: $(BUILD)/$(1)/scan/scan.odb
endef

# CLOCK TREE, ROUTING AND THE FINAL LAYOUT
# The final stage writes the database and DEF, extracts and reports. The GDS streams the DEF
# with the kit's cell layouts.
define route_rules
$(BUILD)/$(1)/cts/inputs.md5: $(BUILD)/$(1)/place/place.odb FORCE
	$$(call content_stamp,$$< $$($(1)_SDC_FILES) $$($(1)_LAYOUT_SCRIPTS) $$($(1)_BLOCK_VIEWS) flow/$(1)/clock.tcl,)

$(BUILD)/$(1)/cts/cts.odb: $(BUILD)/$(1)/cts/inputs.md5
	$$(call layout_stage,$(1),clock,INPUT_DB=$(BUILD)/$(1)/place/place.odb)

$(BUILD)/$(1)/route/inputs.md5: $(BUILD)/$(1)/cts/cts.odb FORCE
	$$(call content_stamp,$$< $$($(1)_SDC_FILES) $$($(1)_LAYOUT_SCRIPTS) $$($(1)_BLOCK_VIEWS) flow/$(1)/route.tcl,)

$(BUILD)/$(1)/route/route.odb: $(BUILD)/$(1)/route/inputs.md5
	$$(call layout_stage,$(1),route,INPUT_DB=$(BUILD)/$(1)/cts/cts.odb)

$(BUILD)/$(1)/final/inputs.md5: $(BUILD)/$(1)/route/route.odb FORCE
	$$(call content_stamp,$$< $$($(1)_SDC_FILES) $$($(1)_LAYOUT_SCRIPTS) $$($(1)_BLOCK_VIEWS) flow/$(1)/final.tcl,$$($(1)_FINAL_ENV))

$(BUILD)/$(1)/final/final.odb: $(BUILD)/$(1)/final/inputs.md5
	$$(call layout_stage,$(1),final,INPUT_DB=$(BUILD)/$(1)/route/route.odb $$($(1)_FINAL_ENV))

$(BUILD)/$(1)/final/final.def $(BUILD)/$(1)/final/final.spef: $(BUILD)/$(1)/final/final.odb ;

$(BUILD)/$(1)/final/stream.md5: $(BUILD)/$(1)/final/final.def $$(filter $(BUILD)/%,$$($(1)_STREAM_GDS)) FORCE
	$$(call content_stamp,$$< flow/lib/stream.py $$(KIT_LEFS) $$(KIT_GDS) $$($(1)_STREAM_LEFS) $$($(1)_STREAM_GDS),$$($(1)_EMPTY_CELLS))

$(BUILD)/$(1)/final/final.gds: $(BUILD)/$(1)/final/stream.md5
	$$(call stream_gds,$(1),$(BUILD)/$(1)/final/final.def)

$(BUILD)/$(1)/final/layout.png: $(BUILD)/$(1)/final/final.odb
	$$(call layout_image,$(BUILD)/$(1)/final/final.def,$$($(1)_IMAGE_LEFS))

.PHONY: $(1)-cts $(1)-route $(1)-final $(1)-gds
$(1)-cts: $(BUILD)/$(1)/cts/cts.odb
$(1)-route: $(BUILD)/$(1)/route/route.odb
$(1)-final: $(BUILD)/$(1)/final/final.odb
$(1)-gds: $(BUILD)/$(1)/final/final.gds
$(1)-images: $(BUILD)/$(1)/final/layout.png
endef

KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
           $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The top takes the partition's GDS. The kit has no layout of the SRAM models, so their cells
# stay empty in the GDS, as the stock flow leaves them, and only those may.
kinross_etc_STREAM_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                          $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(BUILD)/etc_channel/views/etc_channel.lef
kinross_etc_STREAM_GDS = $(BUILD)/etc_channel/final/final.gds
kinross_etc_EMPTY_CELLS = fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64

# BUMP FEED POINTS
# The top's final stage lists each bump's feed points on its M9 strap, and sign-off takes them
# as the [power] sources of its configuration.
.PHONY: kinross_etc-power-sources
kinross_etc-power-sources: $(BUILD)/kinross_etc/final/final.odb
	$(PYTHON) flow/lib/power_sources.py $(BUILD)/kinross_etc/final/bump_points.txt signoff/kinross_etc.toml

# $(1) level, $(2) the DEF to stream
define stream_gds
	@echo "GDS of $(1)"
	@$(KLAYOUT) -zz -rd technology=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(KIT_LEFS) $($(1)_STREAM_LEFS)" \
	  -rd gds="$(KIT_GDS)" -rd blocks="$($(1)_STREAM_GDS)" -rd empty_cells="$($(1)_EMPTY_CELLS)" \
	  -rd def_file=$(2) -rd top_cell=$(1) -rd output=$@ \
	  -r flow/lib/stream.py > $(@D)/stream.log 2>&1 || { tail -5 $(@D)/stream.log; rm -f $@; exit 1; }
	@tail -1 $(@D)/stream.log
endef

# VIEWS
# The abstract and one timing view a corner, each in a session of its own, from the routed
# partition and its extracted parasitics. The constraints lose their driving cells, whose
# delay would count into every arc, and leave the scan pins free as the partition's own flow
# does in the functional mode.
define view_rules
$(BUILD)/$(1)/views/inputs.md5: $(BUILD)/$(1)/final/final.odb FORCE
	$$(call content_stamp,$$< $$($(1)_SDC_FILES) $$($(1)_LAYOUT_SCRIPTS) flow/$(1)/abstract.tcl flow/$(1)/views.tcl,)

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views/inputs.md5
	@grep -v '^ *set_driving_cell' constraints/$(1).func.sdc > $$(@D)/$(1).func.sdc
	@printf 'set ::scan_pins_free 1\nsource [file join [file dirname [info script]] $(1).func.sdc]\n' \
	  > $$(@D)/$(1).views.sdc
	@start=$$$$(date +%s); \
	$$(call view_session,$(1),abstract,abstract,SS) && \
	$$(call view_session,$(1),views,slow,SS) && \
	$$(call view_session,$(1),views,typical,TT) && \
	$$(call view_session,$(1),views,fast,FF) && \
	echo "run_time_s $$$$(( $$$$(date +%s) - start ))" > $$(@D)/time.txt
	@cat $$(@D)/time.txt

$(BUILD)/$(1)/views/$(1)_slow.lib $(BUILD)/$(1)/views/$(1)_typical.lib $(BUILD)/$(1)/views/$(1)_fast.lib: \
  $(BUILD)/$(1)/views/$(1).lef ;

.PHONY: $(1)-views
$(1)-views: $(BUILD)/$(1)/views/$(1).lef
endef

# $(1) level, $(2) script, $(3) view, $(4) corner
define view_session
	echo "$(3) view of $(1)" && \
	PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(@D)/$(1).views.sdc INPUT_DB=$(BUILD)/$(1)/final/final.odb \
	SPEF_FILE=$(BUILD)/$(1)/final/final.spef STAGE_DIR=$(@D) VIEW_NAME=$(3) VIEW_CORNER=$(4) \
	$(LAYPNR) -exit -no_splash -threads $(FLOW_THREADS) flow/$(1)/$(2).tcl > $(@D)/$(3).log 2>&1 \
	  || { grep -B2 -A2 ERROR $(@D)/$(3).log | tail -20; false; }
endef

# $(1) level, $(2) stage, $(3) the stage's input
define layout_stage
	@echo "$(2) of $(1)"
	@start=$$(date +%s); \
	PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$($(1)_SDC) STAGE_DIR=$(@D) BLOCK_VIEWS="$($(1)_BLOCK_VIEWS)" $(3) \
	$(LAYPNR) -exit -no_splash -threads $(FLOW_THREADS) flow/$(1)/$(2).tcl > $(@D)/log 2>&1 \
	  || { grep -B2 -A2 ERROR $(@D)/log | tail -20; exit 1; }; \
	echo "run_time_s $$(( $$(date +%s) - start ))" > $(@D)/time.txt
	@sed -n '1,/^$$/p' $(@D)/report.txt
	@cat $(@D)/time.txt
endef

# $(1) the DEF to draw, $(2) the LEFs of its macros
define layout_image
	PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_LEFS="$(2)" IMAGE_DEF=$(1) IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -exit -no_splash -threads $(FLOW_THREADS) flow/lib/image.tcl > $(@D)/image.log 2>&1
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(SCAN_LEVELS),$(eval $(call scan_rules,$(level))))
$(foreach level,$(ROUTE_LEVELS),$(eval $(call route_rules,$(level))))
$(foreach level,$(VIEW_LEVELS),$(eval $(call view_rules,$(level))))

.PHONY: FORCE
FORCE:
