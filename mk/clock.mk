# Clock tree of the top: the scripted H-tree, and the flat clock report

ifeq ($(LEVEL),nrm_top)
# The H-tree runs on M6 and M7 with its own rule. The router has no layer range per net: every
# clock net that drives no register (the H-tree and the upper levels of the top's own tree) routes
# there, and the nets into registers take the signal layers.
ROUTING_LAYERS := M2-M7
CLOCK_LAYERS := M6-M7
# M6 and M7 carry the buses between partitions over them; on a copy of the tree stage the global
# route's overflow after 15 extra iterations read 1,067 with 0.10 withheld on them, 1,363 with 0.25.
LAYER_ADJUSTMENTS := M2-M5 0.25 M6-M7 0.10
# The top's registers are padded to this much under the partitions' planned latency
TOP_PAD_OFFSET := 20
export TOP_PAD_OFFSET

# From the clock tree on, the top reads the partitions' final timing views
FINAL_PARTITION_VIEWS := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/final/$(p).lef $(foreach corner,slow fast,$(BUILD)/$(p)/final/$(p).$(corner).lib))
$(OUT)/6_1_cts.odb $(OUT)/6_2_global_route.odb $(OUT)/6_3_detail_route.odb $(OUT)/6_4_eco.odb $(OUT)/6_5_patch.odb $(OUT)/6_6_balance.odb $(OUT)/6_7_fix.odb $(OUT)/6_8_close.routed.odb $(OUT)/6_8_close.odb $(OUT)/6_9_size.odb $(OUT)/6_10_slew.routed.odb $(OUT)/6_10_slew.odb $(OUT)/6_11_port.before.slow.txt $(OUT)/6_11_port.routed.odb $(OUT)/6_11_port.odb $(OUT)/6_final.odb: private export PARTITION_VIEW = final

# This recipe replaces the partitions' clock-tree stage for the top
$(OUT)/cts.hash: $(OUT)/5_detail_place.odb FORCE
	@$(STAMP) $@ $< flow/setup.tcl flow/stage_figures.tcl flow/top_clock.tcl flow/top_abstracts.tcl flow/clock_pins.tcl $(CONSTRAINTS) $(FINAL_PARTITION_VIEWS) \
	  --setting CLOCK_LATENCY=$(CLOCK_LATENCY) --setting SETUP_MARGIN=$(SETUP_MARGIN) \
	  --setting HOLD_MARGIN=$(HOLD_MARGIN) --setting ROUTING_LAYERS=$(ROUTING_LAYERS) \
	  --setting CLOCK_LAYERS=$(CLOCK_LAYERS) --setting TOP_PAD_OFFSET=$(TOP_PAD_OFFSET)

$(OUT)/6_1_cts.odb: $(OUT)/cts.hash
	$(OPENROAD) -log $(OUT)/logs/6_1_cts.log flow/top_clock.tcl
endif

# Flat clock report at SS. Each partition is timed from its netlist where it has a clock tree,
# and from its Liberty view otherwise.
CLOCK_DIR ?= $(BUILD)/nrm_top/clock
CLOCK_TOP_ODB ?= $(BUILD)/nrm_top/6_1_cts.odb
CLOCK_PARTITION_ODBS := $(foreach p,nrm_lane nrm_search,$(firstword $(wildcard $(BUILD)/$(p)/6_final.odb $(BUILD)/$(p)/6_1_cts.odb)))
CLOCK_ENV := PLATFORM_DIR=$(PLATFORM_DIR) BUILD=$(BUILD) PARTITIONS="nrm_lane nrm_search"
STA := sta -no_init -no_splash -exit -threads $(THREADS)

.PHONY: clock-report clock-report-bad clock-netlists

clock-netlists:
	@rm -rf $(CLOCK_DIR) && mkdir -p $(CLOCK_DIR)
	$(CLOCK_ENV) LEVEL=nrm_top CLOCK_DB=$(CLOCK_TOP_ODB) CLOCK_DIR=$(CLOCK_DIR) CLOCK_WIRE_LAYER=M6 \
	  $(OPENROAD) -log $(CLOCK_DIR)/nrm_top.log scripts/clock_parasitics.tcl
	$(foreach odb,$(CLOCK_PARTITION_ODBS),$(CLOCK_ENV) LEVEL=$(notdir $(patsubst %/,%,$(dir $(odb)))) \
	  CLOCK_DB=$(odb) CLOCK_DIR=$(CLOCK_DIR) CLOCK_WIRE_LAYER=M5 \
	  $(OPENROAD) -log $(CLOCK_DIR)/$(notdir $(patsubst %/,%,$(dir $(odb)))).log scripts/clock_parasitics.tcl &&) true

clock-report: clock-netlists
	$(CLOCK_ENV) CLOCK_DIR=$(CLOCK_DIR) TOP_DIR=$(CLOCK_DIR) $(STA) scripts/clock_report.tcl | tee $(CLOCK_DIR)/clock_report.txt

# A copy of the top with the tap buffer of u_lane2 moved to the west edge must fail
clock-report-bad: clock-netlists
	@mkdir -p $(CLOCK_DIR)/bad
	GOOD_ODB=$(CLOCK_TOP_ODB) BAD_ODB=$(CLOCK_DIR)/bad/nrm_top.odb $(OPENROAD) -log $(CLOCK_DIR)/bad/bad_tap.log tests/cases/bad_tap_far.tcl
	$(CLOCK_ENV) LEVEL=nrm_top CLOCK_DB=$(CLOCK_DIR)/bad/nrm_top.odb CLOCK_DIR=$(CLOCK_DIR)/bad CLOCK_WIRE_LAYER=M6 \
	  $(OPENROAD) -log $(CLOCK_DIR)/bad/nrm_top.log scripts/clock_parasitics.tcl
	$(call expect_failure,bad_tap,$(CLOCK_ENV) CLOCK_DIR=$(CLOCK_DIR) TOP_DIR=$(CLOCK_DIR)/bad $(STA) scripts/clock_report.tcl,^FAIL  tap spread)
