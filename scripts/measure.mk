# ----------------------------------------------------------------------------
# measure.mk
# Flat timing and the targets that sign-off leaves out
# ----------------------------------------------------------------------------

MEASURE_DIR   := $(BUILD)/measure
MEASURE_MODES := func shift
MEASURE_CORNERS := SS FF

# Latest saved stage of each level; the final figures need routed ones.
latest_stage = $(firstword $(foreach stage,$(2),$(if $(wildcard $(BUILD)/$(1)/$(stage).odb),$(stage))))
LANE_STAGE ?= $(call latest_stage,msl_lane,6_final 5_route 4_cts 3_place)
TOP_STAGE  ?= $(call latest_stage,msl_top,6_final 5_route 5_1_grt 4_cts 3_place)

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

# $(call flat_run,mode,corner,top inputs folder,report)
flat_run = \
  FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_THREADS=$(THREADS) \
  FLAT_LANE_INPUTS=$(MEASURE_DIR)/msl_lane/inputs.txt FLAT_LANE_NETLIST=$(MEASURE_DIR)/msl_lane/netlist.v \
  FLAT_TOP_INPUTS=$(3)/inputs.txt FLAT_TOP_NETLIST=$(3)/netlist.v \
  FLAT_SDC=constraints/msl_top.$(1).sdc \
  $(call flat_session,scripts/flat_timing.tcl) > $(4) 2>&1

# One session for each mode and corner. Every session runs before the
# verdict, so that one failure does not hide the others.
.PHONY: flat-timing
flat-timing: $(MEASURE_DIR)/msl_lane/inputs.txt $(MEASURE_DIR)/msl_top/inputs.txt
	@mkdir -p $(MEASURE_DIR)/flat
	@status=0; \
	for mode in $(MEASURE_MODES); do for corner in $(MEASURE_CORNERS); do \
	  report=$(MEASURE_DIR)/flat/$${mode}_$${corner}.rpt; \
	  $(call flat_run,$$mode,$$corner,$(MEASURE_DIR)/msl_top,$$report) || status=1; \
	  grep -E '^(NOTE|FIGURE|PASS|FAIL)' $$report || { tail -5 $$report; status=1; }; \
	done; done; \
	if [ $$status != 0 ]; then echo "FAIL flat timing (reports in $(MEASURE_DIR)/flat)"; exit 1; fi; \
	echo "PASS flat timing"
