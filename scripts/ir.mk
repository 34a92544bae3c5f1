# ----------------------------------------------------------------------------
# ir.mk
# Top static drop with the lanes drawn at their feeds
# ----------------------------------------------------------------------------

# The sign-off command draws each lane's whole current at the lane's centre,
# so this solves the top's grid with every lane's power spread over the top's
# M7 crossings with its M6 pins and adds the lane's own drop from its run.
OPENROAD           ?= openroad
TOP_IR_DIR         ?= $(BUILD)/top_ir
TOP_IR_ODB         ?= $(BUILD)/signoff/msl_top/layout/final.odb
TOP_IR_POWER       ?= $(BUILD)/signoff/msl_top/power/instances.tsv
TOP_IR_SOURCES     ?= signoff/msl_top.sources.toml
TOP_IR_SETTINGS    ?= signoff/msl_top.toml signoff/msl_top.limits.toml
TOP_IR_LANE_REPORT ?= $(BUILD)/signoff/msl_lane/report.json
TOP_IR_LANE_MASTER ?= msl_lane
# Supply of the typical corner, as the command solves it
TOP_IR_VOLTS       ?= 0.7

.PHONY: top-ir
top-ir:
	@mkdir -p $(TOP_IR_DIR)
	TOP_IR_ODB=$(TOP_IR_ODB) TOP_IR_POWER=$(TOP_IR_POWER) TOP_IR_SOURCES=$(TOP_IR_SOURCES) \
	  TOP_IR_SETTINGS='$(TOP_IR_SETTINGS)' TOP_IR_LANE_REPORT=$(TOP_IR_LANE_REPORT) \
	  TOP_IR_LANE_MASTER=$(TOP_IR_LANE_MASTER) TOP_IR_VOLTS=$(TOP_IR_VOLTS) TOP_IR_DIR=$(TOP_IR_DIR) \
	  $(OPENROAD) -no_splash -no_init -threads $(THREADS) -exit scripts/top_ir.tcl > $(TOP_IR_DIR)/top_ir.log 2>&1; \
	  status=$$?; grep -E '^(FIGURE|PASS|FAIL|rail|VDD|VSS)' $(TOP_IR_DIR)/top_ir.log; exit $$status
	@! grep -q '^\[ERROR' $(TOP_IR_DIR)/top_ir.log || { echo "FAIL top_ir: the log has errors"; exit 1; }
