# ----------------------------------------------------------------------------
# handoff.mk
# Hand-off views for chip integration
# ----------------------------------------------------------------------------

HANDOFF_DIR := $(BUILD)/handoff

# The top's abstract and timing models, one session a corner as for the
# lane, from the finished top with the lanes by their views
TOP_VIEW_CORNERS := SS TT FF
TOP_VIEWS := $(BUILD)/msl_top/views/msl_top.lef \
             $(foreach corner,$(TOP_VIEW_CORNERS),$(BUILD)/msl_top/views/msl_top_$(corner).lib)

.PHONY: views-msl_top
views-msl_top: $(TOP_VIEWS)

$(TOP_VIEWS) &: $(BUILD)/msl_top/6_final.odb flow/msl_top/views.tcl flow/msl_top/setup.tcl \
    constraints/msl_top.func.sdc $(BUILD)/msl_lane/views/msl_lane.lef
	@echo "views of msl_top from 6_final"
	@mkdir -p $(BUILD)/msl_top/views
	@for corner in $(TOP_VIEW_CORNERS); do \
	  $(call run_stage,msl_top,views,views_$$corner,VIEW_CORNER=$$corner); \
	done

# GDS (the top with its lanes merged, and the lane), LEF, Liberty, netlists,
# parasitics (ASAP7 has one set of extraction rules for every corner), the
# constraints of both modes with the lane's port budgets, and a manifest of
# SHA-256 sums. The files are copied from the finished stages.
.PHONY: handoff
handoff: $(BUILD)/msl_top/6_final.gds $(BUILD)/msl_lane/6_final.gds views-msl_lane $(TOP_VIEWS) \
    $(MEASURE_DIR)/msl_lane/inputs.txt $(MEASURE_DIR)/msl_top/inputs.txt
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)/gds $(HANDOFF_DIR)/lef $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/netlist \
	  $(HANDOFF_DIR)/spef $(HANDOFF_DIR)/sdc
	@cp $(BUILD)/msl_top/6_final.gds $(HANDOFF_DIR)/gds/msl_top.gds
	@cp $(BUILD)/msl_lane/6_final.gds $(HANDOFF_DIR)/gds/msl_lane.gds
	@cp $(BUILD)/msl_top/views/msl_top.lef $(BUILD)/msl_lane/views/msl_lane.lef $(HANDOFF_DIR)/lef/
	@cp $(foreach corner,$(TOP_VIEW_CORNERS),$(BUILD)/msl_top/views/msl_top_$(corner).lib) \
	  $(foreach corner,$(LANE_VIEW_CORNERS),$(BUILD)/msl_lane/views/msl_lane_$(corner).lib) $(HANDOFF_DIR)/lib/
	@cp $(MEASURE_DIR)/msl_top/netlist.v $(HANDOFF_DIR)/netlist/msl_top.v
	@cp $(MEASURE_DIR)/msl_lane/netlist.v $(HANDOFF_DIR)/netlist/msl_lane.v
	@cp $$(awk '{print $$3}' $(MEASURE_DIR)/msl_top/inputs.txt) $(HANDOFF_DIR)/spef/msl_top.spef
	@cp $$(awk '{print $$3}' $(MEASURE_DIR)/msl_lane/inputs.txt) $(HANDOFF_DIR)/spef/msl_lane.spef
	@cp constraints/msl_top.func.sdc constraints/msl_top.shift.sdc \
	  constraints/msl_lane.func.sdc constraints/msl_lane.shift.sdc $(HANDOFF_DIR)/sdc/
	@cd $(HANDOFF_DIR) && find . -type f ! -name MANIFEST | sort | xargs sha256sum > MANIFEST
	@echo "hand-off views in $(HANDOFF_DIR):"
	@cd $(HANDOFF_DIR) && cat MANIFEST | awk '{print "  " $$2}'
