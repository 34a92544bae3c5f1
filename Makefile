# ----------------------------------------------------------------------------
# Makefile
# Build of the lane partition and the top
# ----------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

BUILD        ?= build
SYNTH_DIR    ?= $(BUILD)
BLOCKS       := msl_lane msl_top

# Size parameter; empty keeps the RTL default
S            ?=

# The project's own scripts read the platform from the environment, so the
# flow's home is exported to every recipe.
FLOW_HOME    ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      ?= $(PLATFORM_DIR)/lib/NLDM
SIGNOFF_SDC_DIR ?= /opt/signoff

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

VT_FLAVOURS  := LVT RVT SLVT

# $(call cell_libs,corner): every flavour's standard cells at one corner
cell_libs = $(foreach vt,$(VT_FLAVOURS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

SS_CELL_LIBS := $(strip $(call cell_libs,SS))
TT_CELL_LIBS := $(strip $(call cell_libs,TT))
FF_CELL_LIBS := $(strip $(call cell_libs,FF))

include tools/tools.mk

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

msl_lane_SOURCES    := $(sort $(wildcard rtl/msl_lane*.v rtl/msl_fold*.v rtl/msl_cuckoo*.v) \
                         rtl/msl_sram_256x128.v rtl/msl_sram_256x64.v rtl/msl_clock_gate.v)
msl_lane_MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib
msl_lane_BLACKBOXES :=

# The top reads only the lane's own module, which stays a black box.
msl_top_SOURCES     := $(sort $(wildcard rtl/msl_top*.v rtl/msl_reg*.v rtl/msl_engine*.v rtl/msl_reset*.v) \
                         rtl/msl_sram_256x256.v rtl/msl_sram_2048x39.v rtl/msl_clock_gate.v rtl/msl_sync.v \
                         rtl/msl_fold_hash.v rtl/msl_cuckoo_hash.v rtl/msl_lane.v)
msl_top_MACRO_LIBS  := $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeram7_2048x39.lib
msl_top_BLACKBOXES  := msl_lane

SYNTH_PARAMETERS    := $(if $(S),S=$(S))

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hashes of a stage's inputs and its settings. It is rewritten
# only when these change, so a stage reruns on new content and not on a new date.
# $(call write_stamp,input files,settings)
define write_stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

.PHONY: synth $(addprefix synth-,$(BLOCKS))
synth: $(addprefix synth-,$(BLOCKS))

define synth_rules
synth-$(1): $(SYNTH_DIR)/$(1)/1_synth.v

$(SYNTH_DIR)/$(1)/1_synth.stamp: FORCE
	$$(call write_stamp,$$($(1)_SOURCES) constraints/$(1).func.sdc $(SYNTH_SCRIPT), \
	  $$(synth_settings) parameters=$$(SYNTH_PARAMETERS) boxes=$$($(1)_BLACKBOXES) macros=$$(notdir $$($(1)_MACRO_LIBS)))

$(SYNTH_DIR)/$(1)/1_synth.v $(SYNTH_DIR)/$(1)/1_synth.sdc &: $(SYNTH_DIR)/$(1)/1_synth.stamp
	@echo "synthesis of $(1) in $(SYNTH_DIR)/$(1)"
	@rm -rf $(SYNTH_DIR)/$(1)/1_synth.stages
	@$$(call synth_command,$(1),$(SYNTH_DIR)/$(1),$$($(1)_SOURCES),constraints/$(1).func.sdc,$$($(1)_MACRO_LIBS),$$($(1)_BLACKBOXES),$$(SYNTH_PARAMETERS)) \
	  || { grep -E '^(ERROR|  at )' $(SYNTH_DIR)/$(1)/1_synth.log; exit 1; }
	@grep -h -E '^(cells|registers|area|worst slack) ' $(SYNTH_DIR)/$(1)/1_synth.results.txt
endef

$(foreach block,$(BLOCKS),$(eval $(call synth_rules,$(block))))

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------

.PHONY: lint $(addprefix lint-,$(BLOCKS))
lint: $(addprefix lint-,$(BLOCKS))

# Lint reads the whole RTL under each level, hardened blocks included.
msl_lane_LINT_SOURCES := $(msl_lane_SOURCES)
msl_top_LINT_SOURCES  := $(sort $(msl_top_SOURCES) $(msl_lane_SOURCES))

$(addprefix lint-,$(BLOCKS)): lint-%:
	$(call lint_command,$*,$($*_LINT_SOURCES))

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The checker wants a real folder (build is a link) with its inputs one level below.
# <level>_NETLIST may name a later netlist of a level, such as the layout's.
EQUIV_DIR = $(realpath $(BUILD))/synth/equiv-$(1)

.PHONY: equiv $(addprefix equiv-,$(BLOCKS))
equiv: $(addprefix equiv-,$(BLOCKS))

define equiv_rules
$(1)_NETLIST ?= $(SYNTH_DIR)/$(1)/1_synth.v

equiv-$(1): $$($(1)_NETLIST) $(SYNTH_DIR)/$(1)/1_synth.v
	@echo "equivalence of $$($(1)_NETLIST) in $$(call EQUIV_DIR,$(1))"
	@$$(call equiv_prepare,$(1),$$($(1)_NETLIST),$(SYNTH_DIR)/$(1)/1_synth.stages,$$(call EQUIV_DIR,$(1)))
	@cd $$(call EQUIV_DIR,$(1)) && $$(call equiv_command,$(CURDIR)/tools/$(1).equiv.yaml,equiv.log) \
	  || { tail -20 $$(call EQUIV_DIR,$(1))/equiv.log; exit 1; }
	@tail -1 $$(call EQUIV_DIR,$(1))/equiv.log
endef

$(foreach block,$(BLOCKS),$(eval $(call equiv_rules,$(block))))

# ----------------------------------------------------------------------------
# Early sign-off of the constraints on the synthesized netlists
# ----------------------------------------------------------------------------

.PHONY: early $(addprefix early-,$(BLOCKS))
early: $(addprefix early-,$(BLOCKS))

$(addprefix early-,$(BLOCKS)): early-%: $(SYNTH_DIR)/%/1_synth.v
	signoff run signoff/$*.toml --early $< --out $(BUILD)/signoff/$*.early

# ----------------------------------------------------------------------------
# Lane supply feed points
# ----------------------------------------------------------------------------

# The crossings of the top's M7 straps with the lane's M6 pins, from both
# floorplans. The committed copy must equal the one built here.
.PHONY: power-sources
power-sources: $(BUILD)/msl_lane/sources.toml
	cp $< signoff/msl_lane.sources.toml

$(BUILD)/msl_lane/sources.toml: scripts/lane_power_sources.py $(BUILD)/msl_top/2_floorplan.odb $(BUILD)/msl_lane/2_floorplan.odb
	python3 scripts/lane_power_sources.py $(BUILD)/msl_top/2_floorplan.def $(BUILD)/msl_lane/2_floorplan.def > $@

# ----------------------------------------------------------------------------
# README pictures
# ----------------------------------------------------------------------------

# The layout pictures of the final stage, scaled down with a palette of 256
# colours; the committed copies in doc/images are made by this rule.
.PHONY: doc-images
doc-images: $(BUILD)/msl_lane/6_final.odb $(BUILD)/msl_top/6_final.odb
	convert $(BUILD)/msl_lane/reports/6_final.png -resize 640x -colors 256 PNG8:doc/images/msl_lane.png
	convert $(BUILD)/msl_top/reports/6_final.png -resize 253x -colors 256 PNG8:doc/images/msl_top.png

# ----------------------------------------------------------------------------
# Reference model, test cases and layout
# ----------------------------------------------------------------------------

-include $(wildcard model/*.mk)
-include flow/flow.mk
-include scripts/scan.mk
-include scripts/measure.mk
-include scripts/power.mk
-include scripts/ir.mk
-include scripts/handoff.mk
-include eco/eco.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Bench runs of the sign-off command, each in its own folder
.PHONY: $(addprefix bench-,$(BLOCKS))
$(addprefix bench-,$(BLOCKS)): bench-%:
	signoff run signoff/$*.toml --only $(BENCH_CHECKS) --out $(BUILD)/signoff/$*.bench

BENCH_CHECKS ?= lock,design,bench

# Constraints and taps of each placed level
.PHONY: $(addprefix early-placed-,$(BLOCKS))
$(addprefix early-placed-,$(BLOCKS)): early-placed-%: $(BUILD)/%/3_place.def
	signoff run signoff/$*.toml --early $< --out $(BUILD)/signoff/$*.early-placed

# Layout checks of each routed level by the sign-off command: unconstrained
# endpoints, constraints that match nothing, macros, supplies, routing and
# opens, and slack that signoff/pending does not list
LAYOUT_CHECKS ?= constrained,exceptions,sdc,macros,grid,routing,slack
.PHONY: $(addprefix layout-checks-,$(BLOCKS))
$(addprefix layout-checks-,$(BLOCKS)): layout-checks-%: $(BUILD)/%/6_final.gds
	signoff run signoff/$*.toml --only $(LAYOUT_CHECKS) --out $(BUILD)/signoff/$*.layout

# The last netlist of each level's flow against the RTL
.PHONY: $(addprefix equiv-final-,$(BLOCKS))
$(addprefix equiv-final-,$(BLOCKS)): equiv-final-%: $(BUILD)/%/6_final.odb
	$(MAKE) --no-print-directory equiv-$* $*_NETLIST=$(BUILD)/$*/6_final.v

# The write bus assertions against a legal sequence and three bad ones; each
# bad one must stop the simulation on its assertion.
WRITE_RULES_BAD := load_with_send load_while_pending send_in_gap

.PHONY: bench-checks
bench-checks:
	@mkdir -p $(BUILD)/bench-checks
	@printf '%s\n' $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  $(abspath rtl/msl_clock_gate.v rtl/msl_engine_write.v tb/msl_write_rules_test.sv) \
	  > $(BUILD)/bench-checks/files.f
	@cd $(BUILD)/bench-checks && $(call sim_command,files.f,msl_write_rules_test,1) +sequence=legal \
	  > legal.log 2>&1 || { cat legal.log; echo "FAIL write rules: the legal sequence fails"; exit 1; }
	@echo "ok   legal sequence passes"
	@cd $(BUILD)/bench-checks && for bad in $(WRITE_RULES_BAD); do \
	  if $(call sim_command,files.f,msl_write_rules_test,1) +sequence=$$bad > $$bad.log 2>&1; then \
	    echo "FAIL write rules: sequence $$bad passed"; exit 1; fi; \
	  grep -q 'msl_engine_write.v:[0-9]*: .*assertion failed' $$bad.log \
	    || { tail -5 $$bad.log; echo "FAIL write rules: sequence $$bad failed without its assertion"; exit 1; }; \
	  echo "ok   $$bad stops on its assertion"; \
	done
	@echo "PASS write rules: the legal sequence passes and every bad one is caught"

# Steps in order; every step runs, and the run fails if any step failed.
# Coverage and mutants join the bench from RTL freeze on.
CI_BENCH_CHECKS ?= lock,design,bench,coverage,mutants
CI_STEPS ?= model-test lint bench-checks synth \
            ci-bench-msl_lane ci-bench-msl_top early-msl_lane early-msl_top \
            place-msl_lane early-placed-msl_lane check-floorplan-msl_lane check-floorplan-refuses \
            scan-msl_lane scan-refuses measure-refuses \
            gds-msl_lane gds-dates-refuses views-msl_lane check-views-msl_lane layout-checks-msl_lane equiv-final-msl_lane \
            place-msl_top early-placed-msl_top check-floorplan-msl_top \
            gds-msl_top layout-checks-msl_top equiv-final-msl_top

.PHONY: $(addprefix ci-bench-,$(BLOCKS))
$(addprefix ci-bench-,$(BLOCKS)): ci-bench-%:
	signoff run signoff/$*.toml --only $(CI_BENCH_CHECKS) --out $(BUILD)/signoff/$*.ci-bench

.PHONY: ci
ci:
	@passed=0; failed=0; failures=; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	if [ -n "$$failures" ]; then echo "failed steps:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every level from the sources to GDS, the sign-off command on each level,
# one at a time, the project's own checks, and the ECO with its sign-off.
# Every step runs, and the run fails if any step failed.
SIGNOFF_STEPS ?= gds-msl_lane views-msl_lane signoff-msl_lane gds-msl_top signoff-msl_top top-ir \
                 scan flat-timing measure eco eco-signoff

# The configurations compare the committed feed points with ones built from
# the floorplans ([[rebuilt]]), so those are built first.
.PHONY: $(addprefix signoff-,$(BLOCKS))
$(addprefix signoff-,$(BLOCKS)): signoff-%: $(BUILD)/%/sources.toml
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/$*

SIGNOFF_CORES ?= 8
# --record writes the whole runs' figures into runs/signoff.csv, which the
# record check of later runs holds them to.
SIGNOFF_RECORD ?=

.PHONY: signoff
signoff:
	@passed=0; failed=0; failures=; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	if [ -n "$$failures" ]; then echo "failed steps:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
