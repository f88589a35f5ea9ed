# Flat timing of the assembled design, from every level's final netlist and parasitics

FLAT_DIR ?= $(BUILD)/flat
FLAT_ENV = BUILD=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR)
.PHONY: flat-timing flat-timing-bad

# Every mode at SS and FF. Each run prints its verdict lines, and all four run before the verdict.
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@status=0; for mode in func shift; do for corner in slow fast; do \
	  $(FLAT_ENV) FLAT_DIR=$(FLAT_DIR) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	    $(STA) scripts/flat_timing.tcl >$(FLAT_DIR)/flat.$$mode.$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL)  ' $(FLAT_DIR)/flat.$$mode.$$corner.log || { echo "FAIL  flat $$mode $$corner: no verdict, see $(FLAT_DIR)/flat.$$mode.$$corner.log"; status=1; }; \
	done; done; exit $$status

# A copy of the design whose lane parasitics carry fifty times their capacitance must fail setup
flat-timing-bad:
	@rm -rf $(FLAT_DIR)/bad && mkdir -p $(FLAT_DIR)/bad
	@for level in nrm_search nrm_top; do mkdir -p $(FLAT_DIR)/bad/build/$$level && \
	  ln -sfn $(abspath $(BUILD)/$$level/final) $(FLAT_DIR)/bad/build/$$level/final; done
	@mkdir -p $(FLAT_DIR)/bad/build/nrm_lane/final
	@ln -sfn $(abspath $(BUILD)/nrm_lane/final/nrm_lane.v) $(FLAT_DIR)/bad/build/nrm_lane/final/nrm_lane.v
	tests/cases/bad_spef.py $(BUILD)/nrm_lane/final/nrm_lane.slow.spef $(FLAT_DIR)/bad/build/nrm_lane/final/nrm_lane.slow.spef 50
	$(call expect_failure,bad_flat_spef,BUILD=$(FLAT_DIR)/bad/build PLATFORM_DIR=$(PLATFORM_DIR) FLAT_DIR=$(FLAT_DIR)/bad FLAT_MODE=func FLAT_CORNER=slow $(STA) scripts/flat_timing.tcl,^FAIL  flat func at SS: setup WNS -)

# Ahead of the top's routing: its netlist and estimated parasitics from its latest database
FLAT_TOP_ODB ?= $(lastword $(wildcard $(BUILD)/nrm_top/5_detail_place.odb $(BUILD)/nrm_top/6_1_cts.odb $(BUILD)/nrm_top/6_2_global_route.odb))

.PHONY: flat-timing-estimated
flat-timing-estimated:
	@mkdir -p $(FLAT_DIR)
	LEVEL=nrm_top OUT=$(FLAT_DIR) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) BUILD=$(BUILD) \
	  PARTITIONS="nrm_lane nrm_search" PARTITION_VIEW=final FLAT_TOP_ODB=$(FLAT_TOP_ODB) FLAT_DIR=$(FLAT_DIR) \
	  $(OPENROAD) -log $(FLAT_DIR)/top_estimated_views.log scripts/top_estimated_views.tcl
	$(MAKE) flat-timing FLAT_TOP_NETLIST=$(abspath $(FLAT_DIR)/top/nrm_top.v) FLAT_TOP_SPEF_DIR=$(abspath $(FLAT_DIR)/top)
