GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad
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

kinross_etc_RTL = rtl/common/etc_pkg.sv $(filter-out %/etc_pkg.sv,$(wildcard rtl/common/*.sv)) \
                  $(sort $(wildcard rtl/channel/*.sv)) $(sort $(wildcard rtl/top/*.sv))
kinross_etc_SDC ?= constraints/kinross_etc.flow.sdc
kinross_etc_KEEP ?=
kinross_etc_MACROS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                     $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                     $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                     $(BUILD)/etc_channel/views/etc_channel_slow.lib
kinross_etc_BLACKBOXES = fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64 etc_channel

FLOW_LEVELS = etc_channel kinross_etc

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

$(BUILD)/$(1)/synth/inputs.md5: FORCE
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

$(BUILD)/$(1)/floorplan/inputs.md5: $(BUILD)/$(1)/synth/netlist.v FORCE
	$$(call content_stamp,$$< $$($(1)_SDC_FILES) $$($(1)_LAYOUT_SCRIPTS) flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl,)

$(BUILD)/$(1)/floorplan/floorplan.odb: $(BUILD)/$(1)/floorplan/inputs.md5
	$$(call layout_stage,$(1),floorplan,NETLIST=$(BUILD)/$(1)/synth/netlist.v)

$(BUILD)/$(1)/place/inputs.md5: $(BUILD)/$(1)/floorplan/floorplan.odb FORCE
	$$(call content_stamp,$$< $$($(1)_SDC_FILES) $$($(1)_LAYOUT_SCRIPTS) flow/$(1)/place.tcl,)

$(BUILD)/$(1)/place/place.odb: $(BUILD)/$(1)/place/inputs.md5
	$$(call layout_stage,$(1),place,INPUT_DB=$(BUILD)/$(1)/floorplan/floorplan.odb)

$(BUILD)/$(1)/floorplan/layout.png: $(BUILD)/$(1)/floorplan/floorplan.odb
	$$(call layout_image,$(BUILD)/$(1)/floorplan/floorplan.def)

$(BUILD)/$(1)/place/layout.png: $(BUILD)/$(1)/place/place.odb
	$$(call layout_image,$(BUILD)/$(1)/place/placed.def)

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-images
$(1)-synth: $(BUILD)/$(1)/synth/netlist.v
$(1)-floorplan: $(BUILD)/$(1)/floorplan/floorplan.odb
$(1)-place: $(BUILD)/$(1)/place/place.odb
$(1)-images: $(BUILD)/$(1)/floorplan/layout.png $(BUILD)/$(1)/place/layout.png
endef

# $(1) level, $(2) stage, $(3) the stage's input
define layout_stage
	@echo "$(2) of $(1)"
	@start=$$(date +%s); \
	PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$($(1)_SDC) STAGE_DIR=$(@D) $(3) \
	$(LAYPNR) -exit -no_splash -threads $(FLOW_THREADS) flow/$(1)/$(2).tcl > $(@D)/log 2>&1 \
	  || { grep -B2 -A2 ERROR $(@D)/log | tail -20; exit 1; }; \
	echo "run_time_s $$(( $$(date +%s) - start ))" > $(@D)/time.txt
	@sed -n '1,/^$$/p' $(@D)/report.txt
	@cat $(@D)/time.txt
endef

# $(1) the DEF to draw
define layout_image
	PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_LEFS= IMAGE_DEF=$(1) IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -exit -no_splash -threads $(FLOW_THREADS) flow/lib/image.tcl > $(@D)/image.log 2>&1
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call level_rules,$(level))))

.PHONY: FORCE
FORCE:
