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
