LEVEL ?= nrm_search
THREADS ?= 4
BUILD ?= build
RTL_DIR ?= rtl
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# Per-level settings, cleared first so that a partition's make never inherits the top's
SYNTH_BLACKBOXES :=
PARTITIONS :=
CHANNEL_WIDTH :=
SOUTH_STRIP_HEIGHT :=
CORE_ASPECT :=
PIN_EDGE :=
include flow/levels/$(LEVEL).mk

OUT := $(BUILD)/$(LEVEL)
RTL_FILES := $(sort $(wildcard $(RTL_DIR)/*.sv))
CONSTRAINTS := constraints/$(LEVEL).func.sdc constraints/$(LEVEL).shift.sdc
STAMP := flow/stamp.py
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
$(shell mkdir -p $(OUT)/logs $(OUT)/reports)

export LEVEL THREADS OUT RTL_DIR PLATFORM_DIR BUILD
export SYNTH_BLACKBOXES CORE_UTILIZATION CORE_ASPECT PIN_EDGE PLACE_DENSITY
export CHANNEL_WIDTH SOUTH_STRIP_HEIGHT PARTITIONS

.PHONY: synth floorplan power global_place place views ci-place clean FORCE
FORCE:

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
power: $(OUT)/3_power.odb
global_place: $(OUT)/4_global_place.odb
place: $(OUT)/5_detail_place.odb
views: $(OUT)/$(LEVEL).lef $(OUT)/$(LEVEL).slow.lib $(OUT)/$(LEVEL).fast.lib

# Continuous integration stops the search partition after global placement
ci-place:
	$(MAKE) LEVEL=nrm_search global_place

clean:
	rm -rf $(OUT)

# Synthesis
$(OUT)/synth.hash: FORCE
	@$(STAMP) $@ $(RTL_FILES) flow/synth.tcl flow/synth_stats.py flow/levels/$(LEVEL).mk \
	  --setting RTL_DIR=$(RTL_DIR) --setting SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)"

$(OUT)/1_synth.v: $(OUT)/synth.hash
	yosys -q -l $(OUT)/logs/1_synth.log -c flow/synth.tcl
	flow/synth_stats.py $(OUT)/synth_stat.txt $(LEVEL) >$(OUT)/synth_stats.txt

# Floorplan, with the partitions' views at the top
FLOORPLAN_SCRIPTS := flow/setup.tcl flow/check_shift.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/check_macros.tcl flow/pins.tcl \
  $(if $(PARTITIONS),flow/top_outline.tcl flow/top_partitions.tcl)
# The top is placed against the partitions' placed-stage timing views and their final abstracts:
# the partitions' ECO stage widens their clock pins, and the top's layout must be made with the
# abstracts that it hands off. The final abstracts come from each partition's own make (as its
# final timing views do for the top's tree stage), since a make started from the top's would pass
# the top's routing settings down to it.
PARTITION_VIEWS := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/final/$(p).lef $(BUILD)/$(p)/$(p).slow.lib $(BUILD)/$(p)/$(p).fast.lib)

.PHONY: partition-views
partition-views:
	$(foreach p,$(PARTITIONS),$(MAKE) LEVEL=$(p) views &&) true

$(OUT)/floorplan.hash: $(OUT)/1_synth.v $(if $(PARTITIONS),partition-views) FORCE
	@$(STAMP) $@ $< $(FLOORPLAN_SCRIPTS) $(CONSTRAINTS) $(PARTITION_VIEWS) flow/levels/$(LEVEL).mk

$(OUT)/2_floorplan.odb: $(OUT)/floorplan.hash
	$(OPENROAD) -log $(OUT)/logs/2_shift_constraints.log flow/check_shift.tcl
	$(OPENROAD) -log $(OUT)/logs/2_floorplan.log flow/floorplan.tcl

# Power grid
$(OUT)/power.hash: $(OUT)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/setup.tcl flow/power_grid.tcl $(if $(PARTITIONS),flow/power_top.tcl)

$(OUT)/3_power.odb: $(OUT)/power.hash
	$(OPENROAD) -log $(OUT)/logs/3_power.log flow/power_grid.tcl

# Global placement
$(OUT)/global_place.hash: $(OUT)/3_power.odb FORCE
	@$(STAMP) $@ $< flow/setup.tcl flow/global_place.tcl $(CONSTRAINTS) flow/levels/$(LEVEL).mk

$(OUT)/4_global_place.odb: $(OUT)/global_place.hash
	$(OPENROAD) -log $(OUT)/logs/4_global_place.log flow/global_place.tcl

# Detailed placement and scan stitching
$(OUT)/detail_place.hash: $(OUT)/4_global_place.odb FORCE
	@$(STAMP) $@ $< flow/setup.tcl flow/detail_place.tcl flow/scan_stitch.tcl $(CONSTRAINTS)

$(OUT)/5_detail_place.odb: $(OUT)/detail_place.hash
	$(OPENROAD) -log $(OUT)/logs/5_detail_place.log flow/detail_place.tcl

# Partition views for the top, one corner a session
$(OUT)/views.hash: $(OUT)/5_detail_place.odb FORCE
	@$(STAMP) $@ $< flow/setup.tcl flow/views.tcl flow/abstract_lef.tcl $(CONSTRAINTS)

$(OUT)/$(LEVEL).lef $(OUT)/$(LEVEL).slow.lib &: $(OUT)/views.hash
	VIEW_CORNER=slow $(OPENROAD) -log $(OUT)/logs/6_views_slow.log flow/views.tcl

$(OUT)/$(LEVEL).fast.lib: $(OUT)/views.hash
	VIEW_CORNER=fast $(OPENROAD) -log $(OUT)/logs/6_views_fast.log flow/views.tcl

# Project checks and the CI entry
include mk/checks.mk
include mk/backend.mk
include mk/clock.mk
include mk/flat.mk
include mk/signoff.mk
include mk/scan.mk
