# Every level to GDS, with sign-off and the project's own checks. Runs for hours, outside CI.

.PHONY: signoff signoff-checks

signoff:
	rm -rf $(BUILD)/signoff_all
	BUILD=$(BUILD) scripts/signoff_all.sh

signoff-checks:
	rm -rf $(BUILD)/signoff_all
	BUILD=$(BUILD) scripts/signoff_all.sh checks

# The top's bump feed points for the IR-drop check, from its power grid
.PHONY: bumps
bumps: $(BUILD)/nrm_top/3_power.odb
	BUMP_ODB=$< BUMP_TOML=signoff/nrm_top.bumps.toml $(OPENROAD_SCRIPT) scripts/bump_sources.tcl

# Static IR drop at the top with each partition's current along its straps, after sign-off's power
# check has written the top's instance power and each partition's own run its total
IR_TOP_ODB ?= $(BUILD)/nrm_top/6_final.odb
IR_SIGNOFF ?= $(BUILD)/signoff
IR_ARGS = --odb $(IR_TOP_ODB) --power $(IR_SIGNOFF)/nrm_top/power/instances.tsv \
  --partition nrm_lane=$(IR_SIGNOFF)/nrm_lane/report.json \
  --partition nrm_search=$(IR_SIGNOFF)/nrm_search/report.json --threads $(THREADS)

.PHONY: ir-report ir-report-bad
ir-report:
	scripts/ir_top.py $(IR_ARGS) --out $(BUILD)/ir_top

ir-report-bad:
	$(call expect_failure,ir_one_bump,scripts/ir_top.py $(IR_ARGS) --sources tests/cases/ir_one_bump.toml --out $(CHECK_SCRATCH)/ir_one_bump,^FAIL  VDD)
