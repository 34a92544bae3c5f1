# ----------------------------------------------------------------------------
# eco.mk
# Parity check ECO on the frozen lane and top
# ----------------------------------------------------------------------------

# The frozen RTL, scripts and databases stay as they are. The change is a
# patch applied to a copy, and the ECO scripts edit copies of the frozen
# final databases.
ECO_DIR        := $(BUILD)/eco
ECO_PATCHES    := eco/parity.patch $(wildcard eco/tb.patch)
ECO_LANE       := $(ECO_DIR)/msl_lane
ECO_TOP        := $(ECO_DIR)/msl_top

# Frozen database of each level; ECO_LANE_START may name a newer routed copy.
ECO_LANE_START ?= $(BUILD)/msl_lane/6_final.odb
ECO_TOP_START  ?= $(BUILD)/msl_top/6_final.odb

.PHONY: eco eco-rtl eco-synth eco-msl_lane eco-views eco-msl_top eco-signoff
eco: eco-msl_lane eco-views eco-msl_top

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------

ECO_COPIED := $(wildcard rtl/*.v doc/*.rst tb/*.sv tb/*.v designs/msl_lane.json)

eco-rtl: $(ECO_DIR)/rtl.stamp

$(ECO_DIR)/rtl.stamp: $(ECO_PATCHES) $(ECO_COPIED)
	@echo "patched sources in $(ECO_DIR)"
	@rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/doc $(ECO_DIR)/tb
	@mkdir -p $(ECO_DIR)
	@cp -r rtl doc tb $(ECO_DIR)/
	@for patch in $(ECO_PATCHES); do \
	  patch --quiet --no-backup-if-mismatch -d $(ECO_DIR) -p1 < $$patch || exit 1; \
	done
	@python3 eco/design.py designs/msl_lane.json $(ECO_DIR) > $(ECO_DIR)/msl_lane.json
	@touch $@

# ----------------------------------------------------------------------------
# Synthesis of the patched lane
# ----------------------------------------------------------------------------

ECO_LANE_SOURCES = $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(msl_lane_SOURCES))

eco-synth: $(ECO_LANE)/1_synth.v

$(ECO_LANE)/1_synth.v: $(ECO_DIR)/rtl.stamp constraints/msl_lane.func.sdc $(SYNTH_SCRIPT)
	@echo "synthesis of the ECO lane in $(ECO_LANE)"
	@mkdir -p $(ECO_LANE)
	@rm -rf $(ECO_LANE)/1_synth.stages
	@$(call synth_command,msl_lane,$(ECO_LANE),$(ECO_LANE_SOURCES),constraints/msl_lane.func.sdc,$(msl_lane_MACRO_LIBS),,$(SYNTH_PARAMETERS)) \
	  || { grep -E '^(ERROR|  at )' $(ECO_LANE)/1_synth.log; exit 1; }
	@grep -h -E '^(cells|registers|area|worst slack) ' $(ECO_LANE)/1_synth.results.txt

# ----------------------------------------------------------------------------
# Lane ECO on the frozen routed database
# ----------------------------------------------------------------------------

# $(call eco_stage,block,log,settings): one ECO session of the layout tool
eco_stage = \
  mkdir -p $(ECO_DIR)/$(1)/logs && \
  $(3) FLOW_HOME=$(FLOW_HOME) ECO_THREADS=$(THREADS) BLOCK_BUILD=$(ECO_DIR)/$(1) SDC_FILE=constraints/$(1).func.sdc \
  $(PNR_TOOL) -exit flow/$(1)/eco.tcl > $(ECO_DIR)/$(1)/logs/$(2).log 2>&1 \
  || { tail -20 $(ECO_DIR)/$(1)/logs/$(2).log; exit 1; }

eco-msl_lane: $(ECO_LANE)/6_final.odb

# The frozen DEF is kept beside the result, as the start that sign-off
# compares the ECO layout with.
$(ECO_LANE)/6_final.odb: $(ECO_LANE_START) $(ECO_LANE)/1_synth.v flow/msl_lane/eco.tcl flow/msl_lane/setup.tcl $(FLOW_LIB)
	@echo "ECO of msl_lane from $(ECO_LANE_START)"
	@mkdir -p $(ECO_LANE)/reports
	@cp $(basename $(ECO_LANE_START)).def $(ECO_LANE)/frozen.def
	@$(call eco_stage,msl_lane,6_final,ECO_START=$(ECO_LANE_START) ECO_NETLIST=$(ECO_LANE)/1_synth.v)
	@cat $(ECO_LANE)/reports/6_final_stages.rpt

$(ECO_LANE)/6_final.def $(ECO_LANE)/6_final.v: $(ECO_LANE)/6_final.odb ;

# GDS of the ECO lane, merged as the frozen one is
$(ECO_LANE)/6_final.gds: $(ECO_LANE)/6_final.odb
	@echo "GDS of the ECO lane"
	@sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(FLOW_LEFS) $(msl_lane_LEFS),<lef-files>$(lef)</lef-files>)|' \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt > $(ECO_LANE)/6_final.lyt
	@GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=msl_lane -rd in_def=$(ECO_LANE)/6_final.def \
	  -rd in_files='$(FLOW_GDS)' -rd seal_file='' -rd layer_map='' \
	  -rd tech_file=$(ECO_LANE)/6_final.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py \
	  > $(ECO_LANE)/logs/6_final_gds.log 2>&1 || { tail -20 $(ECO_LANE)/logs/6_final_gds.log; exit 1; }

# ----------------------------------------------------------------------------
# Lane views
# ----------------------------------------------------------------------------

# The ECO keeps the outline and pins, so its abstract must equal the frozen
# one. Only the timing models may change.
eco-views: $(ECO_LANE)/views/msl_lane_SS.lib

$(ECO_LANE)/views/msl_lane_SS.lib: $(ECO_LANE)/6_final.odb flow/msl_lane/views.tcl
	@echo "views of the ECO lane"
	@mkdir -p $(ECO_LANE)/views
	@for corner in $(LANE_VIEW_CORNERS); do \
	  $(call eco_view,$$corner) || exit 1; \
	done
	@cmp -s $(ECO_LANE)/views/msl_lane.lef $(BUILD)/msl_lane/views/msl_lane.lef \
	  || { echo "the ECO lane's abstract differs from the frozen one"; exit 1; }

eco_view = \
  VIEW_SOURCE=6_final VIEW_CORNER=$(1) FLOW_HOME=$(FLOW_HOME) BLOCK_BUILD=$(ECO_LANE) SDC_FILE=constraints/msl_lane.func.sdc \
  $(PNR_TOOL) -exit flow/msl_lane/views.tcl > $(ECO_LANE)/logs/views_$(1).log 2>&1 \
  || { tail -20 $(ECO_LANE)/logs/views_$(1).log; false; }

# ----------------------------------------------------------------------------
# Top on the ECO lane's timing models
# ----------------------------------------------------------------------------

eco-msl_top: $(ECO_TOP)/6_final.odb

$(ECO_TOP)/6_final.odb: $(ECO_TOP_START) $(ECO_LANE)/views/msl_lane_SS.lib flow/msl_top/eco.tcl flow/msl_top/setup.tcl $(FLOW_LIB)
	@echo "top on the ECO lane from $(ECO_TOP_START)"
	@mkdir -p $(ECO_TOP)/reports
	@cp $(basename $(ECO_TOP_START)).def $(ECO_TOP)/frozen.def
	@$(call eco_stage,msl_top,6_final,ECO_START=$(ECO_TOP_START) LANE_VIEWS=$(ECO_LANE)/views)
	@cat $(ECO_TOP)/reports/6_final_stages.rpt 2>/dev/null || true

# ----------------------------------------------------------------------------
# Sign-off of the ECO
# ----------------------------------------------------------------------------

eco-signoff: $(ECO_LANE)/6_final.gds eco-msl_top
	signoff run signoff/msl_lane_eco.toml --out $(BUILD)/signoff/msl_lane_eco
	signoff run signoff/msl_top_eco.toml --out $(BUILD)/signoff/msl_top_eco
