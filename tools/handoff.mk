LAYPNR ?= laypnr
PYTHON ?= python3
BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_THREADS ?= 3
# The abstract's read-back runs in a Python that has KLayout's module.
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
# A view may differ from the flat run by 10 ps at a port: a third of the setup uncertainty and
# about one gate at SS, so that no port's verdict moves by more than the margin the chip keeps.
HANDOFF_TOLERANCE_PS ?= 10
HANDOFF_STRICT_TOLERANCE_PS ?= 1

HANDOFF_LEVELS = etc_channel kinross_etc
HANDOFF_SRAMS = fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64
HANDOFF_CORNERS = slow typical fast
HANDOFF_CORNER_slow = SS
HANDOFF_CORNER_typical = TT
HANDOFF_CORNER_fast = FF

# LEVELS
# The top's views are written with the partitions timed from their own netlist and extraction.
etc_channel_HANDOFF_FINAL = $(BUILD)/etc_channel/final
etc_channel_HANDOFF_GDS = $(etc_channel_HANDOFF_FINAL)/final.gds
etc_channel_HANDOFF_SDC = constraints
etc_channel_HANDOFF_STRICT =
etc_channel_HANDOFF_NETLISTS = $(etc_channel_HANDOFF_FINAL)/final.v
etc_channel_HANDOFF_BLOCK =
etc_channel_HANDOFF_BLOCK_SPEF =
etc_channel_HANDOFF_INPUTS = $(BUILD)/etc_channel/views/etc_channel.lef \
                             $(foreach view,$(HANDOFF_CORNERS),$(BUILD)/etc_channel/views/etc_channel_$(view).lib)

# The AXI4-Lite outputs are launched by csr_clk registers alone, so their views may read no better
# than flat timing there, and worse only by the clock reconvergence credit.
kinross_etc_HANDOFF_FINAL = $(BUILD)/kinross_etc/final
kinross_etc_HANDOFF_GDS = $(kinross_etc_HANDOFF_FINAL)/final.gds
kinross_etc_HANDOFF_SDC = constraints
kinross_etc_HANDOFF_STRICT = axi_*
kinross_etc_HANDOFF_NETLISTS = $(etc_channel_HANDOFF_FINAL)/final.v $(kinross_etc_HANDOFF_FINAL)/final.v
kinross_etc_HANDOFF_BLOCK = etc_channel
kinross_etc_HANDOFF_BLOCK_SPEF = $(etc_channel_HANDOFF_FINAL)/final.spef
kinross_etc_HANDOFF_INPUTS = $(kinross_etc_HANDOFF_FINAL)/final.odb $(kinross_etc_HANDOFF_FINAL)/bumps.txt \
                             $(kinross_etc_HANDOFF_FINAL)/bump_points.txt $(etc_channel_HANDOFF_GDS) \
                             $(kinross_etc_HANDOFF_BLOCK_SPEF) flow/kinross_etc/abstract.tcl \
                             flow/kinross_etc/views.tcl flow/lib/kit.tcl

# INPUT STAMPS
# A level's hand-off is written again only when the content of what it reads changes. The layout
# files are summed in the recipe, not named as prerequisites; the handoff target brings them up
# to date first.
define handoff_stamp
	@mkdir -p $(@D)
	@for file in $(2); do test -f $$file || { echo "$$file is missing: build the layouts first"; exit 1; }; done
	@{ md5sum $(2); echo '$(1)'; } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@D): inputs changed"; fi
endef

# $(1) what is timed, $(2) corner, $(3) folder, $(4) constraints, $(5) the session's own variables
define handoff_timing
	echo "$(1) timing at $(2) in $(3)" && mkdir -p $(3) && \
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_CORNER=$(2) CHECK_DIR=$(3) CHECK_MODE=$(1) SRAMS="$(HANDOFF_SRAMS)" \
	SDC_FILE=$(4) $(5) \
	timeout 1200 $(LAYPNR) -exit -no_splash -threads $(HANDOFF_THREADS) scripts/port_slack.tcl > $(3)/$(2).log 2>&1 \
	  || { grep -i -B2 -A2 error $(3)/$(2).log | tail -20; false; }
endef

# $(1) level
define handoff_rules
$(1)_HANDOFF_SOURCES = $$($(1)_HANDOFF_GDS) $$($(1)_HANDOFF_FINAL)/final.v \
                       $$($(1)_HANDOFF_FINAL)/final.spef $$($(1)_HANDOFF_NETLISTS) $$($(1)_HANDOFF_INPUTS) \
                       $$($(1)_HANDOFF_SDC)/$(1).func.sdc $$($(1)_HANDOFF_SDC)/$(1).shift.sdc scripts/port_slack.tcl \
                       scripts/model_readback.py scripts/abstract_readback.py
$(1)_HANDOFF_FLAT = NETLISTS="$$($(1)_HANDOFF_NETLISTS)" DESIGN=$(1) SPEF=$$($(1)_HANDOFF_FINAL)/final.spef \
                    BLOCK=$$($(1)_HANDOFF_BLOCK) BLOCK_SPEF=$$($(1)_HANDOFF_BLOCK_SPEF)
$(1)_HANDOFF_MODEL = DESIGN=$(1) MODEL=$(HANDOFF_DIR)/$(1)/$(1)_$$$$view.lib \
                     WRAPPER=$(HANDOFF_DIR)/$(1)/readback/wrapper.v

$(HANDOFF_DIR)/$(1)/inputs.md5: FORCE
	$$(call handoff_stamp,$(HANDOFF_TOLERANCE_PS),$$($(1)_HANDOFF_SOURCES))

# LAYOUT, NETLIST, PARASITICS AND CONSTRAINTS
# The kit gives one set of extraction rules, so one SPEF serves every corner. The constraints go
# as they stand, and also as the timer read them, which needs none of the files they source.
$(HANDOFF_DIR)/$(1)/files.txt: $(HANDOFF_DIR)/$(1)/inputs.md5
	@echo "hand-off files of $(1)"
	@cp -f $$($(1)_HANDOFF_GDS) $$(@D)/$(1).gds
	@cp -f $$($(1)_HANDOFF_FINAL)/final.v $$(@D)/$(1).v
	@cp -f $$($(1)_HANDOFF_FINAL)/final.spef $$(@D)/$(1).spef
	@cp -f $$($(1)_HANDOFF_SDC)/$(1).func.sdc $$(@D)/
	@cp -f $$($(1)_HANDOFF_SDC)/$(1).shift.sdc $$(@D)/$(1).shift.sdc
	@start=$$$$(date +%s); \
	$$(call handoff_timing,flat,SS,$$(@D)/readback/shift,$$($(1)_HANDOFF_SDC)/$(1).shift.sdc,$$($(1)_HANDOFF_FLAT)) && \
	cp -f $$(@D)/readback/shift/constraints_SS.sdc $$(@D)/$(1).shift.written.sdc && \
	$$(call handoff_timing,flat,SS,$$(@D)/readback/as_is,$$($(1)_HANDOFF_SDC)/$(1).func.sdc,$$($(1)_HANDOFF_FLAT)) && \
	cp -f $$(@D)/readback/as_is/constraints_SS.sdc $$(@D)/$(1).func.written.sdc && \
	echo "files $$$$(( $$$$(date +%s) - start ))" > $$(@D)/files_time.txt
	@ls -l $$(@D)/$(1).gds $$(@D)/$(1).v $$(@D)/$(1).spef $$(@D)/$(1).*.sdc > $$@

# ABSTRACT READ-BACK
# KLayout reads the LEF against the GDS: outline, pins by layer and place, and obstructions.
$(HANDOFF_DIR)/$(1)/readback/abstract.pass: $(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/files.txt
	@mkdir -p $$(@D)
	@rm -f $$@
	@echo "abstract read-back of $(1)"
	@$(HANDOFF_PYTHON) -B scripts/abstract_readback.py --lef $$< --gds $$(@D)/../$(1).gds \
	  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt --report $$(@D)/abstract.txt > /dev/null; \
	status=$$$$?; tail -1 $$(@D)/abstract.txt; test $$$$status -eq 0
	@touch $$@

# TIMING READ-BACK
# The flat run times the routed netlists at SS and FF on the functional constraints as they stand,
# and writes them as read with the arrival at each reference register. The wrapper instantiates the
# block once, by its timing view at the same corner, on the same port delays with those arrivals as
# numbers, and the flat run is repeated on exactly those.
$(HANDOFF_DIR)/$(1)/readback/timing.pass: $(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/files.txt
	@mkdir -p $$(@D)
	@rm -f $$@
	@start=$$$$(date +%s); \
	for corner in SS FF; do \
	  case $$$$corner in SS) view=slow;; FF) view=fast;; esac; \
	  { test $$$$corner = SS || $$(call handoff_timing,flat,$$$$corner,$$(@D)/as_is,$$($(1)_HANDOFF_SDC)/$(1).func.sdc,$$($(1)_HANDOFF_FLAT)); } && \
	  $(PYTHON) -B scripts/model_readback.py constraints --design $(1) --netlist $$($(1)_HANDOFF_FINAL)/final.v \
	    --constraints $$(@D)/as_is/constraints_$$$$corner.sdc --references $$(@D)/as_is/references_$$$$corner.txt \
	    --wrapper $$(@D)/wrapper.v --flat-sdc $$(@D)/flat_$$$$corner.sdc --model-sdc $$(@D)/model_$$$$corner.sdc \
	    --dropped $$(@D)/dropped_$$$$corner.sdc --bounded $$(@D)/bounded.txt && \
	  $$(call handoff_timing,flat,$$$$corner,$$(@D)/flat,$$(@D)/flat_$$$$corner.sdc,$$($(1)_HANDOFF_FLAT)) && \
	  $$(call handoff_timing,model,$$$$corner,$$(@D)/model,$$(@D)/model_$$$$corner.sdc,$$($(1)_HANDOFF_MODEL)) \
	    || exit 1; \
	done; \
	echo "timing $$$$(( $$$$(date +%s) - start ))" > $$(@D)/timing_time.txt
	@$(PYTHON) -B scripts/model_readback.py compare --design $(1) --setup-corner SS --hold-corner FF \
	  --as-is-setup $$(@D)/as_is/port_slack_SS.txt --flat-setup $$(@D)/flat/port_slack_SS.txt \
	  --model-setup $$(@D)/model/port_slack_SS.txt --as-is-hold $$(@D)/as_is/port_slack_FF.txt \
	  --flat-hold $$(@D)/flat/port_slack_FF.txt --model-hold $$(@D)/model/port_slack_FF.txt \
	  --bounded $$(@D)/bounded.txt --tolerance $(HANDOFF_TOLERANCE_PS) $$(addprefix --strict ,$$($(1)_HANDOFF_STRICT)) \
	  --strict-tolerance $(HANDOFF_STRICT_TOLERANCE_PS) --report $$(@D)/timing.txt > /dev/null; \
	status=$$$$?; tail -1 $$(@D)/timing.txt; test $$$$status -eq 0
	@touch $$@

.PHONY: handoff-$(1)-views handoff-$(1)-abstract handoff-$(1)-timing
handoff-$(1)-views: $(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/files.txt
handoff-$(1)-abstract: $(HANDOFF_DIR)/$(1)/readback/abstract.pass
handoff-$(1)-timing: $(HANDOFF_DIR)/$(1)/readback/timing.pass
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level))))

# PARTITION VIEWS
# Collected from the partition's own view stage.
$(HANDOFF_DIR)/etc_channel/etc_channel.lef: $(HANDOFF_DIR)/etc_channel/inputs.md5
	@echo "views of etc_channel"
	@cp -f $(etc_channel_HANDOFF_INPUTS) $(@D)/

# TOP VIEWS
# The abstract and one timing view a corner, each in a session of its own. The timing views are of
# the functional mode: the constraints hold the scan pins, and lose their driving cells, whose
# delay would count into every arc.
# $(1) script, $(2) view, $(3) corner, $(4) the session's own variables
define handoff_view
	echo "$(2) view of kinross_etc" && \
	PLATFORM_DIR=$(PLATFORM_DIR) STAGE_DIR=$(@D) VIEW_NAME=$(2) VIEW_CORNER=$(3) $(4) \
	$(LAYPNR) -exit -no_splash -threads $(HANDOFF_THREADS) flow/kinross_etc/$(1).tcl > $(@D)/views/$(2).log 2>&1 \
	  || { grep -B2 -A2 ERROR $(@D)/views/$(2).log | tail -20; false; }
endef

HANDOFF_TOP_FLAT = TOP_NETLIST=$(kinross_etc_HANDOFF_FINAL)/final.v TOP_SPEF=$(kinross_etc_HANDOFF_FINAL)/final.spef \
                   PARTITION_NETLIST=$(etc_channel_HANDOFF_FINAL)/final.v \
                   PARTITION_SPEF=$(etc_channel_HANDOFF_FINAL)/final.spef SDC_FILE=$(HANDOFF_DIR)/kinross_etc/views/views.sdc

$(HANDOFF_DIR)/kinross_etc/kinross_etc.lef: $(HANDOFF_DIR)/kinross_etc/inputs.md5
	@mkdir -p $(@D)/views
	@grep -v '^ *set_driving_cell' $(kinross_etc_HANDOFF_SDC)/kinross_etc.func.sdc > $(@D)/views/kinross_etc.func.sdc
	@printf 'source [file join [file dirname [info script]] kinross_etc.func.sdc]\n' > $(@D)/views/views.sdc
	@start=$$(date +%s); \
	$(call handoff_view,abstract,abstract,SS,INPUT_DB=$(kinross_etc_HANDOFF_FINAL)/final.odb \
	  BUMPS_FILE=$(kinross_etc_HANDOFF_FINAL)/bumps.txt BUMP_POINTS_FILE=$(kinross_etc_HANDOFF_FINAL)/bump_points.txt) && \
	$(foreach view,$(HANDOFF_CORNERS),$(call handoff_view,views,$(view),$(HANDOFF_CORNER_$(view)),$(HANDOFF_TOP_FLAT)) &&) \
	echo "views $$(( $$(date +%s) - start ))" > $(@D)/views_time.txt
	@grep -h 'supply pins' $(@D)/views/abstract.log

$(foreach view,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/etc_channel/etc_channel_$(view).lib): $(HANDOFF_DIR)/etc_channel/etc_channel.lef ;
$(foreach view,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/kinross_etc/kinross_etc_$(view).lib): $(HANDOFF_DIR)/kinross_etc/kinross_etc.lef ;

# ALL LEVELS
# The layouts are brought up to date first, which rebuilds nothing whose inputs are unchanged. Every
# step runs even after one has failed, one session at a time, so that one run shows every
# miss. The list of files with their sizes comes last.
HANDOFF_STEPS = $(foreach level,$(HANDOFF_LEVELS),handoff-$(level)-views handoff-$(level)-abstract handoff-$(level)-timing)

.PHONY: handoff
handoff:
	@$(MAKE) --no-print-directory etc_channel-views etc_channel-gds kinross_etc-gds
	@mkdir -p $(HANDOFF_DIR)
	@rm -f $(HANDOFF_DIR)/steps.txt
	@for step in $(HANDOFF_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j1 $$step; then result=passed; else result=FAILED; fi; \
	  echo "$$step $$result" >> $(HANDOFF_DIR)/steps.txt; \
	done
	@cd $(HANDOFF_DIR) && ls -l $(foreach level,$(HANDOFF_LEVELS),$(level)/$(level).* $(level)/$(level)_*.lib) \
	  2>/dev/null | awk '{print $$5, $$9}' > files.txt
	@echo "== hand-off"
	@cat $(HANDOFF_DIR)/files.txt $(HANDOFF_DIR)/steps.txt
	@! grep -q ' FAILED' $(HANDOFF_DIR)/steps.txt

.PHONY: FORCE
FORCE:
