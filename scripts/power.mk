# ----------------------------------------------------------------------------
# power.mk
# Top supply feed points from the assumed bumps
# ----------------------------------------------------------------------------

# The points where each bump's pad covers an M9 strap of its rail, from the
# top's floorplan. The committed copy must equal the one built here.
.PHONY: top-power-sources
top-power-sources: $(BUILD)/msl_top/sources.toml
	cp $< signoff/msl_top.sources.toml

$(BUILD)/msl_top/sources.toml: scripts/top_power_sources.py $(BUILD)/msl_top/2_floorplan.odb
	python3 scripts/top_power_sources.py $(BUILD)/msl_top/2_floorplan.def > $@
