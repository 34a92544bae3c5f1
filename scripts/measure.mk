# ----------------------------------------------------------------------------
# measure.mk
# Flat timing and the targets that sign-off leaves out
# ----------------------------------------------------------------------------

MEASURE_DIR     := $(BUILD)/measure
MEASURE_MODES   := func shift
MEASURE_CORNERS := SS FF

# Latest stage of each level that is up to date: from the floorplan on, each
# stage's stamp must still hold the hashes of the built files that it was made
# from, and its database must be written after the stamp. A stage left over
# from an earlier run, or one being written, is not measured; edited flow
# scripts alone do not make a stage stale here. The final figures need routed
# stages. LANE_STAGE and TOP_STAGE may name a stage instead.
FLOW_CHAIN := 2_floorplan 3_place 4_cts 5_route 6_final
current_stage = $(shell chosen=; for stage in $(FLOW_CHAIN); do \
  stamp=$(BUILD)/$(1)/$$stage.stamp; odb=$(BUILD)/$(1)/$$stage.odb; \
  [ -e $$stamp ] && [ -e $$odb ] && ! [ $$odb -ot $$stamp ] \
    && tail -n +2 $$stamp | grep ' $(BUILD)/' | sha256sum --check --quiet > /dev/null 2>&1 || break; \
  [ $$stage = 2_floorplan ] || chosen=$$stage; done; echo $$chosen)

# The top is placed around the lane's views; views made from another lane
# layout than the one measured are reported, not refused.
views_note = tail -n +2 $(BUILD)/msl_lane/views/msl_lane.stamp 2>/dev/null | grep ' $(BUILD)/' \
  | sha256sum --check --quiet > /dev/null 2>&1 \
  || echo "NOTE: the top was built on lane views that do not come from the lane layout measured here"

# Each is found once, when first needed.
LANE_STAGE ?= $(eval LANE_STAGE := $(call current_stage,msl_lane))$(LANE_STAGE)
TOP_STAGE  ?= $(eval TOP_STAGE := $(call current_stage,msl_top))$(TOP_STAGE)

# Flat timing runs in the layout tool; FLAT_TIMER=sta takes the open timer.
FLAT_TIMER ?= pnr
STA        ?= sta
flat_session = $(if $(filter sta,$(FLAT_TIMER)),$(STA) -no_init -no_splash -threads $(THREADS) -exit $(1),$(call pnr_command,$(1)))

# ----------------------------------------------------------------------------
# Netlist and parasitics of each level
# ----------------------------------------------------------------------------

msl_lane_TIMING_MACROS := fakeram_256x128 fakeram_256x64
msl_lane_TIMING_VIEWS  :=
msl_top_TIMING_MACROS  := fakeram7_256x256 fakeram7_2048x39
msl_top_TIMING_VIEWS   := $(BUILD)/msl_lane/views/msl_lane_SS.lib
msl_lane_TIMING_STAGE   = $(LANE_STAGE)
msl_top_TIMING_STAGE    = $(TOP_STAGE)

# Stage files are read, never made here: the stamp holds their hashes, so
# that no rule of the flow runs for them.
define timing_input_rules
$(MEASURE_DIR)/$(1)/inputs.stamp: FORCE
	@[ -n "$$($(1)_TIMING_STAGE)" ] || { echo "FAIL $(1): no placed stage is up to date with its inputs"; exit 1; }
	$$(call write_stamp,$(BUILD)/$(1)/$$($(1)_TIMING_STAGE).odb \
	  $$(wildcard $(BUILD)/$(1)/$$($(1)_TIMING_STAGE).spef) $$($(1)_TIMING_VIEWS) \
	  scripts/timing_inputs.tcl constraints/$(1).func.sdc, stage=$$($(1)_TIMING_STAGE))

$(MEASURE_DIR)/$(1)/inputs.txt: $(MEASURE_DIR)/$(1)/inputs.stamp
	@INPUT_BLOCK=$(1) INPUT_DB=$(BUILD)/$(1)/$$($(1)_TIMING_STAGE).odb \
	  INPUT_NETLIST=$$(@D)/netlist.v INPUT_SPEF=$$(@D)/parasitics.spef \
	  INPUT_SDC=constraints/$(1).func.sdc INPUT_MACROS='$$($(1)_TIMING_MACROS)' \
	  INPUT_VIEWS='$$($(1)_TIMING_VIEWS)' INPUT_THREADS=$$(THREADS) INPUT_SUMMARY=$$@ \
	  $$(call pnr_command,scripts/timing_inputs.tcl) > $$(@D)/inputs.log 2>&1 \
	  || { tail -20 $$(@D)/inputs.log; rm -f $$@; exit 1; }
	@tail -1 $$(@D)/inputs.log
endef

$(foreach block,$(BLOCKS),$(eval $(call timing_input_rules,$(block))))

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# $(call flat_run,mode,corner,report)
flat_run = \
  FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_THREADS=$(THREADS) \
  FLAT_LANE_INPUTS=$(MEASURE_DIR)/msl_lane/inputs.txt FLAT_LANE_NETLIST=$(MEASURE_DIR)/msl_lane/netlist.v \
  FLAT_TOP_INPUTS=$(MEASURE_DIR)/msl_top/inputs.txt FLAT_TOP_NETLIST=$(MEASURE_DIR)/msl_top/netlist.v \
  FLAT_SDC=constraints/msl_top.$(1).sdc \
  $(call flat_session,scripts/flat_timing.tcl) > $(3) 2>&1

# One session for each mode and corner. Every session runs before the
# verdict, so that one failure does not hide the others.
.PHONY: flat-timing
flat-timing: $(MEASURE_DIR)/msl_lane/inputs.txt $(MEASURE_DIR)/msl_top/inputs.txt
	@mkdir -p $(MEASURE_DIR)/flat
	@$(views_note)
	@status=0; \
	for mode in $(MEASURE_MODES); do for corner in $(MEASURE_CORNERS); do \
	  report=$(MEASURE_DIR)/flat/$${mode}_$${corner}.rpt; \
	  $(call flat_run,$$mode,$$corner,$$report) || status=1; \
	  grep -E '^(NOTE|FIGURE|PASS|FAIL)' $$report || { tail -5 $$report; status=1; }; \
	done; done; \
	if [ $$status != 0 ]; then echo "FAIL flat timing (reports in $(MEASURE_DIR)/flat)"; exit 1; fi; \
	echo "PASS flat timing"

# ----------------------------------------------------------------------------
# Targets that sign-off leaves out
# ----------------------------------------------------------------------------

TARGETS_DIR := $(MEASURE_DIR)/targets

lane_spef = $$(awk '{print $$3}' $(MEASURE_DIR)/msl_lane/inputs.txt)
top_spef  = $$(awk '{print $$3}' $(MEASURE_DIR)/msl_top/inputs.txt)

# Layout views of each level; the lane partition alone carries the starting
# utilization target, and the top's figure leaves the lanes out.
msl_lane_LEFS        := fakeram_256x128 fakeram_256x64
msl_top_LEFS         := fakeram7_256x256 fakeram7_2048x39 $(BUILD)/msl_lane/views/msl_lane.lef
msl_lane_UTILIZATION := TARGET_UTILIZATION_PCT=63
msl_top_UTILIZATION  := TARGET_EXCLUDE=msl_lane

# The clock plan of each level is the SRAM clock aims in its flow settings.
target_settings_lane = TARGET_MACROS='$(msl_lane_TIMING_MACROS)' TARGET_SDC=constraints/msl_lane.$(1).sdc \
  TARGET_STAGES=flow/msl_lane/setup.tcl TARGET_CLOCK_PLANS=flow/msl_lane/setup.tcl
target_settings_top  = TARGET_MACROS='$(msl_top_TIMING_MACROS)' TARGET_SDC=constraints/msl_top.$(1).sdc \
  TARGET_VIEWS=$(BUILD)/msl_lane/views/msl_lane_SS.lib TARGET_CLOCK_PLANS=flow/msl_top/setup.tcl
target_settings_flat = TARGET_MACROS='$(msl_lane_TIMING_MACROS) $(msl_top_TIMING_MACROS)' \
  TARGET_SDC=constraints/msl_top.$(1).sdc TARGET_CLOCK_PLANS='flow/msl_top/setup.tcl flow/msl_lane/setup.tcl'

# $(call target_run,log,settings): one session; a crash without a verdict fails too
target_run = \
  { env $(2) TARGET_THREADS=$(THREADS) $(call pnr_command,scripts/measure_targets.tcl) > $(1) 2>&1; \
    result=$$?; grep -E '^(NOTE|FIGURE|PASS|FAIL|SKIP)' $(1); \
    if [ $$result != 0 ] && ! grep -q '^FAIL' $(1); then \
      tail -5 $(1); echo "FAIL $(notdir $(1)): the session ended without a verdict"; fi; \
    [ $$result = 0 ]; }

# Every session runs before the verdict. The corners run slow first, since
# the fast corner's clock aims scale with the slow corner's insertion delay.
.PHONY: measure
measure: $(MEASURE_DIR)/msl_lane/inputs.txt $(MEASURE_DIR)/msl_top/inputs.txt
	@mkdir -p $(TARGETS_DIR)
	@echo "Lane from $$(cut -d' ' -f2- $(MEASURE_DIR)/msl_lane/inputs.txt)"
	@echo "Top  from $$(cut -d' ' -f2- $(MEASURE_DIR)/msl_top/inputs.txt)"
	@$(views_note)
	@status=0; \
	$(call target_run,$(TARGETS_DIR)/cells.log,TARGET_SCOPE=cells \
	  TARGET_LANE_NETLIST=$(MEASURE_DIR)/msl_lane/netlist.v TARGET_TOP_NETLIST=$(MEASURE_DIR)/msl_top/netlist.v) || status=1; \
	$(foreach level,$(BLOCKS),$(call target_run,$(TARGETS_DIR)/utilization_$(level).log,TARGET_SCOPE=utilization \
	  TARGET_LEVEL=$(level) TARGET_DEF=$(BUILD)/$(level)/2_floorplan.def TARGET_SYNTH=$(SYNTH_DIR)/$(level)/1_synth.v \
	  TARGET_LEFS='$($(level)_LEFS)' $($(level)_UTILIZATION)) || status=1; ) \
	$(call target_run,$(TARGETS_DIR)/channels.log,TARGET_SCOPE=channels \
	  TARGET_DEF=$(BUILD)/msl_top/$(TOP_STAGE).def TARGET_LEFS='$(msl_top_LEFS)') || status=1; \
	$(call target_run,$(TARGETS_DIR)/views.log,TARGET_SCOPE=views \
	  $(foreach corner,SS TT FF,TARGET_VIEW_$(corner)=$(BUILD)/msl_lane/views/msl_lane_$(corner).lib)) || status=1; \
	for mode in $(MEASURE_MODES); do for corner in $(MEASURE_CORNERS); do \
	  common="TARGET_MODE=$$mode TARGET_CORNER=$$corner TARGET_LANE_NETLIST=$(MEASURE_DIR)/msl_lane/netlist.v \
	    TARGET_TOP_NETLIST=$(MEASURE_DIR)/msl_top/netlist.v TARGET_LANE_SPEF=$(lane_spef) TARGET_TOP_SPEF=$(top_spef)"; \
	  $(foreach scope,lane top flat,$(call target_run,$(TARGETS_DIR)/$(scope)_$${mode}_$$corner.log, \
	    TARGET_SCOPE=$(scope) $$common TARGET_REFERENCE_LOG=$(TARGETS_DIR)/$(scope)_$${mode}_SS.log \
	    $(call target_settings_$(scope),$$mode)) || status=1; ) \
	done; done; \
	common="TARGET_MODE=func TARGET_CORNER=TT TARGET_CHECKS=clock_pins TARGET_LANE_NETLIST=$(MEASURE_DIR)/msl_lane/netlist.v \
	  TARGET_TOP_NETLIST=$(MEASURE_DIR)/msl_top/netlist.v TARGET_LANE_SPEF=$(lane_spef) TARGET_TOP_SPEF=$(top_spef)"; \
	$(foreach scope,lane top flat,$(call target_run,$(TARGETS_DIR)/$(scope)_func_TT.log, \
	  TARGET_SCOPE=$(scope) $$common $(call target_settings_$(scope),func)) || status=1; ) \
	if [ $$status != 0 ]; then echo "FAIL measure (logs in $(TARGETS_DIR))"; exit 1; fi; \
	echo "PASS measure"

# ----------------------------------------------------------------------------
# Lane views by corner
# ----------------------------------------------------------------------------

# Each corner's view comes from a session of its own; a fast view that holds
# the slow corner's clock-to-output would hide hold misses at the top.
LANE_VIEW_FILES := $(foreach corner,SS TT FF,$(BUILD)/msl_lane/views/msl_lane_$(corner).lib)

.PHONY: check-views-msl_lane
check-views-msl_lane: $(LANE_VIEW_FILES)
	@mkdir -p $(TARGETS_DIR)
	@$(call target_run,$(TARGETS_DIR)/views.log,TARGET_SCOPE=views \
	  $(foreach corner,SS TT FF,TARGET_VIEW_$(corner)=$(BUILD)/msl_lane/views/msl_lane_$(corner).lib))

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

REFUSES_DIR := $(MEASURE_DIR)/refuses
CASES       := tests/cases

case_lane = TARGET_LANE_NETLIST=$(CASES)/measure_lane.v TARGET_LANE_SPEF=$(CASES)/measure_clock.spef \
  TARGET_MODE=func TARGET_CORNER=SS TARGET_MACROS=
case_flat = $(case_lane) TARGET_SCOPE=flat TARGET_TOP_NETLIST=$(CASES)/measure_top.v \
  TARGET_TOP_SPEF=$(CASES)/measure_clock.spef TARGET_SDC=$(CASES)/measure_budget.sdc

# $(call refuses,case,expected line,settings): the session must fail, and
# for the reason that the case was made for
refuses = \
  log=$(REFUSES_DIR)/$(1).log; \
  if env $(3) TARGET_THREADS=$(THREADS) $(call pnr_command,scripts/measure_targets.tcl) > $$log 2>&1; then \
    echo "measure passed the bad input $(1)"; exit 1; fi; \
  if ! grep -q -E '$(2)' $$log; then \
    tail -20 $$log; echo "measure failed the bad input $(1) for another reason"; exit 1; fi; \
  echo "measure refused the bad input $(1):"; grep -E '$(2)' $$log

.PHONY: measure-refuses
measure-refuses:
	@mkdir -p $(REFUSES_DIR)
	@$(call refuses,slvt,^FAIL slvt_share_lane:,TARGET_SCOPE=cells \
	  TARGET_LANE_NETLIST=$(CASES)/measure_lane.v TARGET_TOP_NETLIST=$(CASES)/measure_top.v)
	@$(call refuses,utilization,^FAIL utilization_msl_lane:,TARGET_SCOPE=utilization TARGET_LEVEL=msl_lane \
	  TARGET_DEF=$(CASES)/measure_floorplan.def TARGET_SYNTH=$(CASES)/measure_lane.v TARGET_UTILIZATION_PCT=63)
	@$(call refuses,channels,^FAIL channel_u_lane1_u_lane2:,TARGET_SCOPE=channels \
	  TARGET_DEF=$(CASES)/measure_channels.def TARGET_LEFS=$(CASES)/measure_lane.lef)
	@$(call refuses,views,^FAIL views_lane: .*out of order,TARGET_SCOPE=views \
	  $(foreach corner,SS TT FF,TARGET_VIEW_$(corner)=$(CASES)/measure_view.lib))
	@$(call refuses,clocks,^FAIL clock_clk_lane_SS:,TARGET_SCOPE=lane TARGET_CHECKS=clocks $(case_lane) \
	  TARGET_SDC=$(CASES)/measure_clocks.sdc)
	@$(call refuses,sram_aim,^FAIL clock_clk_lane_SS: .*u_macro/clk,TARGET_SCOPE=lane TARGET_CHECKS=clocks $(case_lane) \
	  TARGET_LANE_NETLIST=$(CASES)/measure_lane_sram.v TARGET_MACROS=fakeram_256x64 \
	  TARGET_CLOCK_PLANS=flow/msl_lane/setup.tcl TARGET_SDC=$(CASES)/measure_clocks.sdc)
	@$(call refuses,aim_scale,^FAIL clock_clk_lane_FF: no clock_clk_lane_SS_insertion_mean_ps,TARGET_SCOPE=lane \
	  TARGET_CHECKS=clocks $(case_lane) TARGET_CORNER=FF TARGET_LANE_NETLIST=$(CASES)/measure_lane_sram.v \
	  TARGET_MACROS=fakeram_256x64 TARGET_CLOCK_PLANS=flow/msl_lane/setup.tcl TARGET_SDC=$(CASES)/measure_clocks.sdc \
	  TARGET_REFERENCE_LOG=$(CASES)/measure_missing.log)
	@$(call refuses,clock_pins,^FAIL clock_pins_lane_func_TT:,TARGET_SCOPE=lane TARGET_CHECKS=clock_pins $(case_lane) \
	  TARGET_CORNER=TT TARGET_SDC=$(CASES)/measure_clock_pins.sdc)
	@$(call refuses,clock_slew,^FAIL clock_slew_lane_func_SS:,TARGET_SCOPE=lane TARGET_CHECKS=clock_slew $(case_lane) \
	  TARGET_SDC=$(CASES)/measure_clock_slew.sdc)
	@$(call refuses,r6,^FAIL r6_setup_slack:,TARGET_SCOPE=lane TARGET_CHECKS=r6 $(case_lane) \
	  TARGET_SDC=$(CASES)/measure_r6.sdc TARGET_STAGES=flow/msl_lane/setup.tcl)
	@$(call refuses,budgets,^FAIL budget_u_lane[0-3]_func_SS: input -,TARGET_CHECKS=budgets $(case_flat))
	@$(call refuses,missing,^FAIL flat: input TARGET_TOP_SPEF,TARGET_CHECKS=budgets $(case_flat) \
	  TARGET_TOP_SPEF=$(CASES)/measure_missing.spef)
	@printf '%s\n' 'msl_lane case $(CASES)/measure_clock.spef {clock net of the case}' > $(REFUSES_DIR)/lane_inputs.txt
	@printf '%s\n' 'msl_top case $(CASES)/measure_clock.spef {clock net of the case}' > $(REFUSES_DIR)/top_inputs.txt
	@if FLAT_MODE=func FLAT_CORNER=SS FLAT_THREADS=$(THREADS) \
	    FLAT_LANE_INPUTS=$(REFUSES_DIR)/lane_inputs.txt FLAT_LANE_NETLIST=$(CASES)/measure_lane.v \
	    FLAT_TOP_INPUTS=$(REFUSES_DIR)/top_inputs.txt FLAT_TOP_NETLIST=$(CASES)/measure_top.v \
	    FLAT_SDC=$(CASES)/measure_clocks.sdc $(call flat_session,scripts/flat_timing.tcl) > $(REFUSES_DIR)/flat.log 2>&1; then \
	  echo "flat timing passed the bad input"; exit 1; fi
	@grep -q '^FAIL flat hold' $(REFUSES_DIR)/flat.log \
	  || { tail -20 $(REFUSES_DIR)/flat.log; echo "flat timing failed the bad input for another reason"; exit 1; }
	@echo "flat timing refused the bad input:"; grep '^FAIL flat hold' $(REFUSES_DIR)/flat.log
