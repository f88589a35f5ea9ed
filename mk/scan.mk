# Scan shift simulation

# The routed database where there is one, else the placed one
scan_database = $(firstword $(wildcard $(BUILD)/$(1)/6_final.odb) $(BUILD)/$(1)/5_detail_place.odb)

SCAN_ODB ?= $(call scan_database,$(LEVEL))
SCAN_REPORT ?= $(BUILD)/$(LEVEL)/reports/scan_chains.txt
SCAN_OUT = $(BUILD)/scan/$(LEVEL)
SCAN_BAD_CHAIN ?= 1

# At the top each partition instance takes the slice of the scan bus that starts at this bit.
SCAN_INSTANCES := u_search=nrm_search:16 u_lane0=nrm_lane:24 u_lane1=nrm_lane:34 u_lane2=nrm_lane:44 u_lane3=nrm_lane:54

SCAN_ARGUMENTS = --level $(LEVEL) --report $(SCAN_REPORT) \
  $(foreach p,$(PARTITIONS),--partition $(p)=$(call scan_database,$(p)):$(BUILD)/$(p)/reports/scan_chains.txt) \
  $(if $(PARTITIONS),$(foreach i,$(SCAN_INSTANCES),--instance $(i)))

.PHONY: scan-shift scan-shift-bad

scan-shift:
	scripts/scan_shift.py $(SCAN_ODB) $(SCAN_ARGUMENTS) --out $(SCAN_OUT)

# One chain left open and one wired past a flop, in copies of the database
scan-shift-bad: CHECK_SCRATCH = $(BUILD)/scan/bad
scan-shift-bad:
	@mkdir -p $(CHECK_SCRATCH)
	@for mode in open skip; do \
	  BREAK=$$mode CHAIN=$(SCAN_BAD_CHAIN) GOOD_ODB=$(SCAN_ODB) SCAN_REPORT=$(SCAN_REPORT) \
	    BAD_ODB=$(CHECK_SCRATCH)/$(LEVEL).$$mode.odb $(OPENROAD_SCRIPT) tests/cases/bad_scan_chain.tcl \
	    >$(CHECK_SCRATCH)/$(LEVEL).$$mode.tcl.log 2>&1 || { echo "FAIL  cannot break chain $(SCAN_BAD_CHAIN), see $(CHECK_SCRATCH)/$(LEVEL).$$mode.tcl.log"; exit 1; }; \
	done
	$(call expect_failure,scan_open_$(LEVEL),scripts/scan_shift.py $(CHECK_SCRATCH)/$(LEVEL).open.odb $(SCAN_ARGUMENTS) --out $(CHECK_SCRATCH)/$(LEVEL).open,^FAIL  chain $(SCAN_BAD_CHAIN)( \(.*\))?: .*X on scan_out\[$(SCAN_BAD_CHAIN)\] after the flush)
	$(call expect_failure,scan_skip_$(LEVEL),scripts/scan_shift.py $(CHECK_SCRATCH)/$(LEVEL).skip.odb $(SCAN_ARGUMENTS) --out $(CHECK_SCRATCH)/$(LEVEL).skip,^FAIL  chain $(SCAN_BAD_CHAIN)( \(.*\))?: .*[0-9]+ of [0-9]+ bits differ)
