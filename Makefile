# rohcd build

SHELL := /bin/bash
export TMPDIR := /tmp
export FLOW_HOME ?= /opt/orfs/flow

YOSYS ?= yosys
OPENROAD ?= openroad -exit -no_init -threads 8
BUILD := build
LANE_LEVEL := rohcd_lane
TOP_LEVEL := rohcd

.DELETE_ON_ERROR:
.PHONY: all lane top FORCE

all: top

-include mk/model.mk
include mk/ci.mk
include mk/signoff.mk
include mk/netlist.mk
include mk/power.mk
include mk/proof.mk

# RTL, packages first
rtl_files = $(sort $(wildcard $(1:%=rtl/%/*_pkg.sv))) $(filter-out %_pkg.sv,$(sort $(wildcard $(1:%=rtl/%/*.sv))))
RTL_rohcd_lane ?= $(call rtl_files,common lane)
RTL_rohcd ?= $(call rtl_files,common top)

# Scripts read by every stage of a level
SESSION := flow/open.tcl flow/kit.tcl
level_inputs = flow/$(1).cfg.tcl flow/sdc/$(1)_func.sdc

# Lane views for the top, from the routed lane (cts or place to start the top early)
LANE_VIEW_STAGE ?= final
LANE_VIEWS := $(BUILD)/$(LANE_LEVEL)/views/$(LANE_LEVEL).lef $(foreach corner,SS TT FF,$(BUILD)/$(LANE_LEVEL)/views/$(LANE_LEVEL)_$(corner).lib)

# Rewrite a key only when the content hash of its inputs changes, so that dates never start a stage
define write_key
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi
endef

define run_openroad
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1): $(2), log in $(BUILD)/$(1)/logs/$(or $(4),$(2)).log"
	@DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) $(3) $(OPENROAD) flow/$(2).tcl > $(BUILD)/$(1)/logs/$(or $(4),$(2)).log 2>&1 \
	  || (grep -E "ERROR|Error" $(BUILD)/$(1)/logs/$(or $(4),$(2)).log | head -20; exit 1)
endef

# Synthesis
define synth_rules
$(BUILD)/$(1)/synth.key: $$(RTL_$(1)) $(2) flow/synth.tcl flow/kit.tcl flow/$(1).cfg.tcl FORCE
	$$(write_key)

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.key
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1): synth, log in $(BUILD)/$(1)/logs/synth.log"
	@DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) RTL_FILES="$$(RTL_$(1))" $(YOSYS) -c flow/synth.tcl > $(BUILD)/$(1)/logs/synth.log 2>&1 \
	  || (grep -E "ERROR|error" $(BUILD)/$(1)/logs/synth.log | head -20; exit 1)
	@grep -m1 "cells$$$$" $(BUILD)/$(1)/reports/synth_stat.txt || true
endef

# One stage: its key hashes the stage before, its own scripts and the level's settings
define stage_rules
$(BUILD)/$(1)/$(2).key: $(3) flow/$(2).tcl $(4) $(SESSION) $$(call level_inputs,$(1)) FORCE
	$$(write_key)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).key
	$$(call run_openroad,$(1),$(2))
endef

# The last stage writes the GDS beside its database, from the routed database or from its ECO
define final_rules
$(BUILD)/$(1)/final.key: $(BUILD)/$(1)/$(3).odb flow/finish.tcl flow/gds.py $(2) $(SESSION) $$(call level_inputs,$(1)) FORCE
	$$(write_key)

$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.gds &: $(BUILD)/$(1)/final.key
	$$(call run_openroad,$(1),finish,FINISH_FROM=$(3))
endef

# Post-route fixes on a routed stage (2) as the stage (3), with the level's post-route settings and those of the stage
define postroute_rules
$(BUILD)/$(1)/$(3).key: $(BUILD)/$(1)/$(2).odb flow/postroute.tcl flow/post_edit.tcl $(sort flow/$(1).postroute.tcl flow/$(1).$(3).tcl) $(SESSION) $$(call level_inputs,$(1)) FORCE
	$$(write_key)

$(BUILD)/$(1)/$(3).odb: $(BUILD)/$(1)/$(3).key
	$$(call run_openroad,$(1),postroute,POSTROUTE_FROM=$(2) POSTROUTE_TO=$(3),$(3))
endef

# Post-route patch on the post-route database, with the level's own settings
define patch_rules
$(BUILD)/$(1)/patch.key: $(BUILD)/$(1)/postroute.odb flow/patch.tcl flow/post_edit.tcl flow/patch_clock.tcl flow/patch_timing.tcl flow/channel_snap.tcl flow/$(1).patch.tcl $(SESSION) $$(call level_inputs,$(1)) FORCE
	$$(write_key)

$(BUILD)/$(1)/patch.odb: $(BUILD)/$(1)/patch.key
	$$(call run_openroad,$(1),patch,PATCH_FROM=postroute)
endef

define level_rules
$(call synth_rules,$(1),$(4))
$(call stage_rules,$(1),floorplan,$(BUILD)/$(1)/synth.v,flow/$(1).floorplan.tcl $(2))
$(call stage_rules,$(1),pdn,$(BUILD)/$(1)/floorplan.odb,flow/$(1).pdn.tcl)
$(call stage_rules,$(1),scan,$(BUILD)/$(1)/pdn.odb,$(wildcard flow/$(1).regions.tcl))
$(call stage_rules,$(1),place,$(BUILD)/$(1)/scan.odb,)
$(call stage_rules,$(1),cts,$(BUILD)/$(1)/place.odb,flow/hold_repair.tcl)
$(call stage_rules,$(1),groute,$(BUILD)/$(1)/cts.odb,flow/channel_snap.tcl flow/hold_repair.tcl $(wildcard flow/$(1).route.tcl))
$(call stage_rules,$(1),route,$(BUILD)/$(1)/groute.odb,$(wildcard flow/$(1).route.tcl))
$(call stage_rules,$(1),eco,$(BUILD)/$(1)/route.odb,flow/post_edit.tcl)
$(call final_rules,$(1),$(3),$(5))
endef

# The lane is finished from the post-route fixes on its timing ECO. The top is finished from the flavour swaps on its
# post-route patch, which edits the layout of the post-route fixes on its routed database and routes every net
# again (run 34).
$(eval $(call postroute_rules,$(LANE_LEVEL),eco,postroute))
$(eval $(call level_rules,$(LANE_LEVEL),,,,postroute))
$(eval $(call postroute_rules,$(TOP_LEVEL),route,postroute))
$(eval $(call patch_rules,$(TOP_LEVEL)))
# Flavour swaps on the post-route patch's layout, by the post-route stage's script with the level's trim settings
$(eval $(call postroute_rules,$(TOP_LEVEL),patch,trim))
$(eval $(call level_rules,$(TOP_LEVEL),$(LANE_VIEWS),$(BUILD)/$(LANE_LEVEL)/final.gds,$(BUILD)/$(LANE_LEVEL)/synth.v,trim))

# Lane views: abstract LEF once, and each corner's timing model in a session of its own
$(BUILD)/$(LANE_LEVEL)/views.key: $(BUILD)/$(LANE_LEVEL)/$(LANE_VIEW_STAGE).odb flow/views.tcl $(SESSION) $(call level_inputs,$(LANE_LEVEL)) FORCE
	$(write_key)

$(BUILD)/$(LANE_LEVEL)/views/$(LANE_LEVEL).lef: $(BUILD)/$(LANE_LEVEL)/views.key
	$(call run_openroad,$(LANE_LEVEL),views,VIEW=lef VIEW_STAGE=$(LANE_VIEW_STAGE),views_lef)

$(BUILD)/$(LANE_LEVEL)/views/$(LANE_LEVEL)_%.lib: $(BUILD)/$(LANE_LEVEL)/views.key
	$(call run_openroad,$(LANE_LEVEL),views,VIEW=$* VIEW_STAGE=$(LANE_VIEW_STAGE),views_$*)

# Stage targets, for example make lane-place or make top-floorplan
# The post-route patch and its flavour swaps are the top's alone
STAGES := synth floorplan pdn scan place cts groute route eco postroute final
TOP_STAGES := $(STAGES) patch trim
stage_file = $(if $(filter synth,$(2)),$(BUILD)/$(1)/synth.v,$(BUILD)/$(1)/$(2).odb)
$(foreach stage,$(STAGES),$(eval .PHONY: lane-$(stage)))
$(foreach stage,$(TOP_STAGES),$(eval .PHONY: top-$(stage)))
$(foreach stage,$(STAGES),$(eval lane-$(stage): $(call stage_file,$(LANE_LEVEL),$(stage))))
$(foreach stage,$(TOP_STAGES),$(eval top-$(stage): $(call stage_file,$(TOP_LEVEL),$(stage))))

.PHONY: lane-views
lane-views: $(LANE_VIEWS)

lane: lane-final lane-views
top: top-final

FORCE:
