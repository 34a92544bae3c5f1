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

# Frozen database of each level; ECO_LANE_START may name a newer routed copy,
# and ECO_TOP_START the top that the ECO starts from.
ECO_LANE_START    ?= $(BUILD)/msl_lane/6_final.odb
ECO_TOP_START     ?= $(BUILD)/msl_top/6_final.odb
FROZEN_LANE_VIEWS ?= $(BUILD)/msl_lane/views

.PHONY: eco eco-rtl eco-synth eco-msl_lane eco-frozen eco-views eco-msl_top eco-signoff
eco: $(ECO_LANE)/6_final.gds eco-views $(ECO_TOP)/6_final.gds

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------

ECO_COPIED := $(wildcard rtl/*.v doc/*.rst tb/*.sv tb/*.v designs/msl_lane.json design.json)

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
	@python3 eco/design.py design.json $(ECO_DIR) > $(ECO_DIR)/msl_top.json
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
# compares the ECO layout with. A second session gives the port paths their
# margin on the extracted wires of the first.
$(ECO_LANE)/6_final.odb: $(ECO_LANE_START) $(ECO_LANE)/1_synth.v flow/msl_lane/eco.tcl flow/msl_lane/setup.tcl $(FLOW_LIB)
	@echo "ECO of msl_lane from $(ECO_LANE_START)"
	@mkdir -p $(ECO_LANE)/reports
	@cp $(basename $(ECO_LANE_START)).def $(ECO_LANE)/frozen.def
	@$(call eco_stage,msl_lane,6_final,ECO_START=$(ECO_LANE_START) ECO_NETLIST=$(ECO_LANE)/1_synth.v)
	@$(call eco_stage,msl_lane,6_final_margin,ECO_START=$(ECO_LANE_START) ECO_PHASE=margin)
	@cat $(ECO_LANE)/reports/6_final_stages.rpt

$(ECO_LANE)/6_final.def $(ECO_LANE)/6_final.v $(ECO_LANE)/frozen.toml: $(ECO_LANE)/6_final.odb ;

# The ECO script lists the frozen cells that it removed or hung on the clock
# tree. The committed copy, which the sign-off configuration includes, must
# equal the one built here.
eco-frozen: $(ECO_LANE)/frozen.toml
	cp $< signoff/msl_lane_eco.frozen.toml

# GDS of the ECO lane, merged and dated as the frozen one is
$(ECO_LANE)/6_final.gds: $(ECO_LANE)/6_final.odb
	@echo "GDS of the ECO lane"
	@sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(FLOW_LEFS) $(msl_lane_LEFS),<lef-files>$(lef)</lef-files>)|' \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt > $(ECO_LANE)/6_final.lyt
	@GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=msl_lane -rd in_def=$(ECO_LANE)/6_final.def \
	  -rd in_files='$(FLOW_GDS)' -rd seal_file='' -rd layer_map='' \
	  -rd tech_file=$(ECO_LANE)/6_final.lyt -rd out_file=$(@:.gds=.stream.gds) -r $(FLOW_HOME)/util/def2stream.py \
	  > $(ECO_LANE)/logs/6_final_gds.log 2>&1 || { tail -20 $(ECO_LANE)/logs/6_final_gds.log; exit 1; }
	@python3 scripts/gds_dates.py $(@:.gds=.stream.gds) $@ >> $(ECO_LANE)/logs/6_final_gds.log 2>&1 \
	  || { tail -3 $(ECO_LANE)/logs/6_final_gds.log; exit 1; }
	@rm -f $(@:.gds=.stream.gds)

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

# A first session times the start on the frozen lane views and records the
# slack at every lane pin; the ECO session repairs only the lane pins that
# the new views fail.
$(ECO_TOP)/6_final.odb: $(ECO_TOP_START) $(ECO_LANE)/views/msl_lane_SS.lib flow/msl_top/eco.tcl flow/msl_top/setup.tcl $(FLOW_LIB)
	@echo "top on the ECO lane from $(ECO_TOP_START)"
	@mkdir -p $(ECO_TOP)/reports
	@cp $(basename $(ECO_TOP_START)).def $(ECO_TOP)/frozen.def
	@$(call eco_stage,msl_top,6_final_reference,ECO_START=$(ECO_TOP_START) ECO_PHASE=reference LANE_VIEWS=$(FROZEN_LANE_VIEWS))
	@$(call eco_stage,msl_top,6_final,ECO_START=$(ECO_TOP_START) LANE_VIEWS=$(ECO_LANE)/views FROZEN_LANE_VIEWS=$(FROZEN_LANE_VIEWS))
	@cat $(ECO_TOP)/reports/6_final_eco.rpt $(ECO_TOP)/reports/6_final_stages.rpt

$(ECO_TOP)/6_final.def $(ECO_TOP)/6_final.v: $(ECO_TOP)/6_final.odb ;

# GDS of the top with the ECO lane merged in
ECO_TOP_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,fakeram7_256x256.lef fakeram7_2048x39.lef) \
                $(abspath $(ECO_LANE)/views/msl_lane.lef)

$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.odb $(ECO_LANE)/6_final.gds
	@echo "GDS of the top on the ECO lane"
	@sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(FLOW_LEFS) $(ECO_TOP_LEFS),<lef-files>$(lef)</lef-files>)|' \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt > $(ECO_TOP)/6_final.lyt
	@GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=msl_top -rd in_def=$(ECO_TOP)/6_final.def \
	  -rd in_files='$(FLOW_GDS) $(abspath $(ECO_LANE)/6_final.gds)' -rd seal_file='' -rd layer_map='' \
	  -rd tech_file=$(ECO_TOP)/6_final.lyt -rd out_file=$(@:.gds=.stream.gds) -r $(FLOW_HOME)/util/def2stream.py \
	  > $(ECO_TOP)/logs/6_final_gds.log 2>&1 || { tail -20 $(ECO_TOP)/logs/6_final_gds.log; exit 1; }
	@python3 scripts/gds_dates.py $(@:.gds=.stream.gds) $@ >> $(ECO_TOP)/logs/6_final_gds.log 2>&1 \
	  || { tail -3 $(ECO_TOP)/logs/6_final_gds.log; exit 1; }
	@rm -f $(@:.gds=.stream.gds)

# ----------------------------------------------------------------------------
# Scan shift through the ECO's chains
# ----------------------------------------------------------------------------

# The ECO lane's chains hold the new registers behind their references, as
# its chain report lists them; the top's chains run through the ECO lanes.
ECO_SCAN_DIR := $(ECO_DIR)/scan

.PHONY: eco-scan eco-scan-msl_lane eco-scan-msl_top
eco-scan: eco-scan-msl_lane eco-scan-msl_top

eco-scan-msl_lane: private THREADS := 2
eco-scan-msl_lane: $(ECO_LANE)/6_final.v
	@mkdir -p $(ECO_SCAN_DIR)
	@$(PYTHON) scripts/scan_shift.py msl_lane --netlist $(ECO_LANE)/6_final.v \
	  --chains $(ECO_LANE)/reports/scan_chains.rpt --kit $(SCAN_KIT) --macros $(SCAN_MACROS) \
	  --out $(ECO_SCAN_DIR)/msl_lane --seed $(SCAN_SEED) \
	  --simulate '$(call sim_netlist_command,{files},{top},$(SCAN_SEED))' | tee $(ECO_SCAN_DIR)/msl_lane.log

eco-scan-msl_top: private THREADS := 2
eco-scan-msl_top: $(ECO_TOP)/6_final.v $(ECO_LANE)/6_final.v
	@mkdir -p $(ECO_SCAN_DIR)
	@$(PYTHON) scripts/scan_shift.py msl_top --netlist $(ECO_TOP)/6_final.v \
	  --chains $(dir $(ECO_TOP_START))reports/scan_chains.rpt \
	  --partition-netlist $(ECO_LANE)/6_final.v --partition-chains $(ECO_LANE)/reports/scan_chains.rpt \
	  --kit $(SCAN_KIT) --macros $(SCAN_MACROS) --out $(ECO_SCAN_DIR)/msl_top --seed $(SCAN_SEED) \
	  --simulate '$(call sim_netlist_command,{files},{top},$(SCAN_SEED))' | tee $(ECO_SCAN_DIR)/msl_top.log

# ----------------------------------------------------------------------------
# Flat timing and targets of the ECO levels
# ----------------------------------------------------------------------------

# The project's own scripts on the ECO lane and top, as measure.mk runs them
# on the frozen levels
ECO_MEASURE_DIR := $(ECO_DIR)/measure

$(ECO_MEASURE_DIR)/msl_lane/inputs.txt: $(ECO_LANE)/6_final.odb scripts/timing_inputs.tcl
$(ECO_MEASURE_DIR)/msl_top/inputs.txt: $(ECO_TOP)/6_final.odb $(ECO_LANE)/views/msl_lane_SS.lib scripts/timing_inputs.tcl

$(ECO_MEASURE_DIR)/msl_lane/inputs.txt: private INPUT_SETTINGS = INPUT_BLOCK=msl_lane INPUT_DB=$(ECO_LANE)/6_final.odb \
  INPUT_MACROS='$(msl_lane_TIMING_MACROS)' INPUT_VIEWS=
$(ECO_MEASURE_DIR)/msl_top/inputs.txt: private INPUT_SETTINGS = INPUT_BLOCK=msl_top INPUT_DB=$(ECO_TOP)/6_final.odb \
  INPUT_MACROS='$(msl_top_TIMING_MACROS)' INPUT_VIEWS=$(ECO_LANE)/views/msl_lane_SS.lib

$(ECO_MEASURE_DIR)/%/inputs.txt:
	@mkdir -p $(@D)
	@$(INPUT_SETTINGS) INPUT_NETLIST=$(@D)/netlist.v INPUT_SPEF=$(@D)/parasitics.spef \
	  INPUT_SDC=constraints/$*.func.sdc INPUT_THREADS=$(THREADS) INPUT_SUMMARY=$@ \
	  $(call pnr_command,scripts/timing_inputs.tcl) > $(@D)/inputs.log 2>&1 \
	  || { tail -20 $(@D)/inputs.log; rm -f $@; exit 1; }
	@tail -1 $(@D)/inputs.log

# The netlists and parasitics are written again whenever a level is rebuilt.
$(ECO_MEASURE_DIR)/msl_lane/inputs.txt: $(ECO_LANE)/6_final.odb
$(ECO_MEASURE_DIR)/msl_top/inputs.txt: $(ECO_TOP)/6_final.odb $(ECO_LANE)/views/msl_lane_SS.lib

ECO_INPUTS := $(ECO_MEASURE_DIR)/msl_lane/inputs.txt $(ECO_MEASURE_DIR)/msl_top/inputs.txt
eco_lane_spef = $$(awk '{print $$3}' $(ECO_MEASURE_DIR)/msl_lane/inputs.txt)
eco_top_spef  = $$(awk '{print $$3}' $(ECO_MEASURE_DIR)/msl_top/inputs.txt)

.PHONY: eco-flat-timing eco-measure
eco-flat-timing: $(ECO_INPUTS)
	@mkdir -p $(ECO_MEASURE_DIR)/flat
	@status=0; \
	for mode in $(MEASURE_MODES); do for corner in $(MEASURE_CORNERS); do \
	  report=$(ECO_MEASURE_DIR)/flat/$${mode}_$${corner}.rpt; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_THREADS=$(THREADS) \
	    FLAT_LANE_INPUTS=$(ECO_MEASURE_DIR)/msl_lane/inputs.txt FLAT_LANE_NETLIST=$(ECO_MEASURE_DIR)/msl_lane/netlist.v \
	    FLAT_TOP_INPUTS=$(ECO_MEASURE_DIR)/msl_top/inputs.txt FLAT_TOP_NETLIST=$(ECO_MEASURE_DIR)/msl_top/netlist.v \
	    FLAT_SDC=constraints/msl_top.$$mode.sdc $(call flat_session,scripts/flat_timing.tcl) > $$report 2>&1 || status=1; \
	  grep -E '^(NOTE|FIGURE|PASS|FAIL)' $$report || { tail -5 $$report; status=1; }; \
	done; done; \
	if [ $$status != 0 ]; then echo "FAIL flat timing of the ECO (reports in $(ECO_MEASURE_DIR)/flat)"; exit 1; fi; \
	echo "PASS flat timing of the ECO"

# The floorplan, and with it utilization and channels, is the frozen one.
eco-measure: $(ECO_INPUTS)
	@mkdir -p $(ECO_MEASURE_DIR)/targets
	@status=0; \
	$(call target_run,$(ECO_MEASURE_DIR)/targets/cells.log,TARGET_SCOPE=cells \
	  TARGET_LANE_NETLIST=$(ECO_MEASURE_DIR)/msl_lane/netlist.v TARGET_TOP_NETLIST=$(ECO_MEASURE_DIR)/msl_top/netlist.v) || status=1; \
	for mode in $(MEASURE_MODES); do for corner in $(MEASURE_CORNERS); do \
	  common="TARGET_MODE=$$mode TARGET_CORNER=$$corner TARGET_LANE_NETLIST=$(ECO_MEASURE_DIR)/msl_lane/netlist.v \
	    TARGET_TOP_NETLIST=$(ECO_MEASURE_DIR)/msl_top/netlist.v TARGET_LANE_SPEF=$(eco_lane_spef) TARGET_TOP_SPEF=$(eco_top_spef)"; \
	  $(call target_run,$(ECO_MEASURE_DIR)/targets/lane_$${mode}_$$corner.log,TARGET_SCOPE=lane $$common \
	    TARGET_REFERENCE_LOG=$(ECO_MEASURE_DIR)/targets/lane_$${mode}_SS.log $(call target_settings_lane,$$mode)) || status=1; \
	  $(call target_run,$(ECO_MEASURE_DIR)/targets/top_$${mode}_$$corner.log,TARGET_SCOPE=top $$common \
	    TARGET_REFERENCE_LOG=$(ECO_MEASURE_DIR)/targets/top_$${mode}_SS.log \
	    $(call target_settings_top,$$mode) TARGET_VIEWS=$(ECO_LANE)/views/msl_lane_SS.lib) || status=1; \
	  $(call target_run,$(ECO_MEASURE_DIR)/targets/flat_$${mode}_$$corner.log,TARGET_SCOPE=flat $$common \
	    TARGET_REFERENCE_LOG=$(ECO_MEASURE_DIR)/targets/flat_$${mode}_SS.log $(call target_settings_flat,$$mode)) || status=1; \
	done; done; \
	common="TARGET_MODE=func TARGET_CORNER=TT TARGET_CHECKS=clock_pins \
	  TARGET_LANE_NETLIST=$(ECO_MEASURE_DIR)/msl_lane/netlist.v TARGET_TOP_NETLIST=$(ECO_MEASURE_DIR)/msl_top/netlist.v \
	  TARGET_LANE_SPEF=$(eco_lane_spef) TARGET_TOP_SPEF=$(eco_top_spef)"; \
	$(call target_run,$(ECO_MEASURE_DIR)/targets/lane_func_TT.log,TARGET_SCOPE=lane $$common \
	  $(call target_settings_lane,func)) || status=1; \
	$(call target_run,$(ECO_MEASURE_DIR)/targets/top_func_TT.log,TARGET_SCOPE=top $$common \
	  $(call target_settings_top,func) TARGET_VIEWS=$(ECO_LANE)/views/msl_lane_SS.lib) || status=1; \
	$(call target_run,$(ECO_MEASURE_DIR)/targets/flat_func_TT.log,TARGET_SCOPE=flat $$common \
	  $(call target_settings_flat,func)) || status=1; \
	if [ $$status != 0 ]; then echo "FAIL measure of the ECO (logs in $(ECO_MEASURE_DIR)/targets)"; exit 1; fi; \
	echo "PASS measure of the ECO"

# ----------------------------------------------------------------------------
# Sign-off of the ECO
# ----------------------------------------------------------------------------

eco-signoff: $(ECO_LANE)/6_final.gds eco-views $(ECO_TOP)/6_final.gds $(BUILD)/msl_lane/sources.toml $(BUILD)/msl_top/sources.toml
	signoff run signoff/msl_lane_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/msl_lane_eco
	signoff run signoff/msl_top_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/msl_top_eco
