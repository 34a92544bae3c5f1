# ----------------------------------------------------------------------------
# flow.mk
# Layout stages of the lane and the top
# ----------------------------------------------------------------------------

# Pictures and the floorplan check read DEF in the open tool, which
# tools/tools.mk does not name.
OPENROAD ?= openroad

FLOW_LIB     := $(wildcard flow/lib/*.tcl) $(PNR_HOOKS)
FLOW_STAGES  := floorplan place cts route finish

# Stage outputs, inputs and scripts
stage_floorplan := 2_floorplan
stage_place     := 3_place
stage_cts       := 4_cts
stage_route     := 5_route
stage_finish    := 6_final

script_floorplan := floorplan pdn
script_place     := place
script_cts       := clock
script_route     := route
script_finish    := finish

input_place  := 2_floorplan
input_cts    := 3_place
input_route  := 4_cts
input_finish := 5_route

# The top places the lane's abstract and times it by its views at every
# stage, so that new views redo every stage, even where the abstract and
# thus the floorplan come out the same.
msl_top_VIEWS := $(BUILD)/msl_lane/views/msl_lane.lef $(BUILD)/msl_lane/views/msl_lane_SS.lib \
                 $(BUILD)/msl_lane/views/msl_lane_FF.lib $(BUILD)/msl_lane/views/msl_lane_SS.insertion

# $(call run_stage,block,script,log,settings): one session of the layout tool
run_stage = \
  mkdir -p $(BUILD)/$(1)/logs && \
  $(4) FLOW_HOME=$(FLOW_HOME) PNR_HOOKS=$(abspath $(PNR_HOOKS)) BLOCK_BUILD=$(BUILD)/$(1) NETLIST=$(SYNTH_DIR)/$(1)/1_synth.v SDC_FILE=constraints/$(1).func.sdc \
  $(PNR_TOOL) -exit flow/$(1)/$(2).tcl > $(BUILD)/$(1)/logs/$(3).log 2>&1 \
  || { tail -20 $(BUILD)/$(1)/logs/$(3).log; exit 1; }

# $(call picture,block,stage,macro masters)
picture = \
  FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/$(1)/$(2).def \
  PICTURE_PNG=$(abspath $(BUILD)/$(1)/reports/$(2).png) PICTURE_LEFS='$(3)' \
  $(OPENROAD) -no_splash -gui -exit flow/lib/picture.tcl > $(BUILD)/$(1)/logs/$(2)_picture.log 2>&1

msl_lane_PICTURE_LEFS := fakeram_256x128 fakeram_256x64
msl_top_PICTURE_LEFS  := fakeram7_256x256 fakeram7_2048x39 $(abspath $(BUILD)/msl_lane/views/msl_lane.lef)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# $(call stage_rules,block,stage)
define stage_rules
.PHONY: $(2)-$(1)
$(2)-$(1): $(BUILD)/$(1)/$(stage_$(2)).odb

$(BUILD)/$(1)/$(stage_$(2)).stamp: FORCE \
    $(if $(input_$(2)),$(BUILD)/$(1)/$(input_$(2)).odb,$(SYNTH_DIR)/$(1)/1_synth.v) $($(1)_VIEWS)
	$$(call write_stamp, \
	  $(if $(input_$(2)),$(BUILD)/$(1)/$(input_$(2)).odb,$(SYNTH_DIR)/$(1)/1_synth.v) $($(1)_VIEWS) \
	  constraints/$(1).func.sdc flow/$(1)/setup.tcl $(foreach script,$(script_$(2)),flow/$(1)/$(script).tcl) \
	  $(FLOW_LIB) flow/flow.mk, $$(TOOL_VERSIONS))

$(BUILD)/$(1)/$(stage_$(2)).odb: $(BUILD)/$(1)/$(stage_$(2)).stamp
	@echo "$(2) of $(1)"
	@$$(call run_stage,$(1),$(firstword $(script_$(2))),$(stage_$(2)))
	@$$(call picture,$(1),$(stage_$(2)),$$($(1)_PICTURE_LEFS))
	@cat $(BUILD)/$(1)/reports/$(stage_$(2))_stages.rpt 2>/dev/null || true
endef

$(foreach block,$(BLOCKS),$(foreach stage,$(FLOW_STAGES),$(eval $(call stage_rules,$(block),$(stage)))))

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

KLAYOUT ?= klayout

msl_lane_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,fakeram_256x128.lef fakeram_256x64.lef)
msl_top_LEFS  := $(addprefix $(PLATFORM_DIR)/lef/,fakeram7_256x256.lef fakeram7_2048x39.lef) \
                 $(abspath $(BUILD)/msl_lane/views/msl_lane.lef)
msl_lane_GDS  :=
msl_top_GDS   := $(abspath $(BUILD)/msl_lane/6_final.gds)

FLOW_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
FLOW_GDS  := $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

.PHONY: $(addprefix gds-,$(BLOCKS))
$(addprefix gds-,$(BLOCKS)): gds-%: $(BUILD)/%/6_final.gds

# The DEF is merged with the cells' GDS by KLayout. Its technology file names
# the LEFs relative to the DEF's folder, so a run-time copy names them in full.
# The platform's SRAMs have no GDS and stay empty. The merge writes the time
# of the run into the stream, so its dates are zeroed: a layout then has one
# stream, whichever run wrote it.
$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.odb
	@echo "GDS of $*"
	@sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(FLOW_LEFS) $($*_LEFS),<lef-files>$(lef)</lef-files>)|' \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt > $(BUILD)/$*/6_final.lyt
	@GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=$* -rd in_def=$(BUILD)/$*/6_final.def \
	  -rd in_files='$(FLOW_GDS) $($*_GDS)' -rd seal_file='' -rd layer_map='' \
	  -rd tech_file=$(BUILD)/$*/6_final.lyt -rd out_file=$(@:.gds=.stream.gds) -r $(FLOW_HOME)/util/def2stream.py \
	  > $(BUILD)/$*/logs/6_final_gds.log 2>&1 || { tail -20 $(BUILD)/$*/logs/6_final_gds.log; exit 1; }
	@python3 scripts/gds_dates.py $(@:.gds=.stream.gds) $@ >> $(BUILD)/$*/logs/6_final_gds.log 2>&1 \
	  || { tail -3 $(BUILD)/$*/logs/6_final_gds.log; exit 1; }
	@rm -f $(@:.gds=.stream.gds)

# The date walk must refuse a stream that ends inside a record.
.PHONY: gds-dates-refuses
gds-dates-refuses:
	@mkdir -p $(BUILD)/refuses
	@rm -f $(BUILD)/refuses/truncated_out.gds
	@printf '\000\006\000\002\002\130\000\034\001\002' > $(BUILD)/refuses/truncated.gds
	@for i in 1 2 3 4 5 6 7 8 9 10 11 12; do printf '\000\000' >> $(BUILD)/refuses/truncated.gds; done
	@printf '\000\020\020\003\000\000' >> $(BUILD)/refuses/truncated.gds
	@if python3 scripts/gds_dates.py $(BUILD)/refuses/truncated.gds $(BUILD)/refuses/truncated_out.gds \
	    > $(BUILD)/refuses/gds_dates.log 2>&1; then echo "gds dates passed a truncated stream"; exit 1; fi
	@grep -q 'runs past the end' $(BUILD)/refuses/gds_dates.log \
	  || { cat $(BUILD)/refuses/gds_dates.log; echo "gds dates refused the truncated stream for another reason"; exit 1; }
	@! test -e $(BUILD)/refuses/truncated_out.gds || { echo "gds dates wrote a refused stream"; exit 1; }
	@echo "gds dates refused the truncated stream:"; cat $(BUILD)/refuses/gds_dates.log

$(BUILD)/msl_top/6_final.gds: $(BUILD)/msl_lane/6_final.gds

# ----------------------------------------------------------------------------
# Lane views for the top
# ----------------------------------------------------------------------------

# The abstract and timing models come from the routed lane; placement
# (3_place) is the earliest stage from which the top may start.
LANE_VIEW_SOURCE ?= 5_route

.PHONY: views-msl_lane
views-msl_lane: $(BUILD)/msl_lane/views/msl_lane.lef

$(BUILD)/msl_lane/views/msl_lane.stamp: FORCE $(BUILD)/msl_lane/$(LANE_VIEW_SOURCE).odb
	$(call write_stamp,$(BUILD)/msl_lane/$(LANE_VIEW_SOURCE).odb flow/msl_lane/setup.tcl flow/msl_lane/views.tcl \
	  $(FLOW_LIB), $(TOOL_VERSIONS) source=$(LANE_VIEW_SOURCE))

# One session a corner: with several loaded, every view would take the slow
# corner's clock-to-output.
LANE_VIEW_CORNERS := SS TT FF

$(BUILD)/msl_lane/views/msl_lane.lef $(foreach corner,$(LANE_VIEW_CORNERS),$(BUILD)/msl_lane/views/msl_lane_$(corner).lib $(BUILD)/msl_lane/views/msl_lane_$(corner).insertion) &: \
    $(BUILD)/msl_lane/views/msl_lane.stamp
	@echo "views of msl_lane from $(LANE_VIEW_SOURCE)"
	@mkdir -p $(@D)
	@for corner in $(LANE_VIEW_CORNERS); do \
	  $(call run_stage,msl_lane,views,views_$$corner,VIEW_SOURCE=$(LANE_VIEW_SOURCE) VIEW_CORNER=$$corner); \
	done

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

.PHONY: check-floorplan $(addprefix check-floorplan-,$(BLOCKS))
check-floorplan: $(addprefix check-floorplan-,$(BLOCKS))

$(addprefix check-floorplan-,$(BLOCKS)): check-floorplan-%: $(BUILD)/%/3_place.def
	@FLOW_HOME=$(FLOW_HOME) CHECK_BLOCK=$* CHECK_DEF=$< CHECK_SETUP=flow/$*/setup.tcl CHECK_VIEWS='$($*_PICTURE_LEFS)' \
	  $(OPENROAD) -exit scripts/check_floorplan.tcl

$(BUILD)/%/3_place.def: $(BUILD)/%/3_place.odb ;

# The check must refuse lane settings that route above M6.
.PHONY: check-floorplan-refuses
check-floorplan-refuses: $(BUILD)/msl_lane/3_place.def
	@if FLOW_HOME=$(FLOW_HOME) CHECK_BLOCK=msl_lane CHECK_DEF=$< CHECK_SETUP=flow/msl_lane/setup.tcl CHECK_VIEWS='$(msl_lane_PICTURE_LEFS)' \
	  CHECK_OVERRIDE=tests/cases/floorplan_bad_settings.tcl $(OPENROAD) -exit scripts/check_floorplan.tcl; \
	  then echo "floorplan check passed a bad input"; exit 1; else echo "floorplan check refused the bad input"; fi
