# ----------------------------------------------------------------------------
# scan.mk
# Scan shift simulation of the stitched lane and top
# ----------------------------------------------------------------------------

PYTHON       ?= python3
SCAN_DIR     := $(BUILD)/scan
SCAN_SEED    ?= 1
SCAN_KIT     := $(PLATFORM_DIR)/verilog/stdcell
SCAN_MACROS  := $(PLATFORM_DIR)/verilog

# $(call scan_run,level,folder,extra arguments)
scan_run = \
  $(PYTHON) scripts/scan_shift.py $(1) \
    --netlist $(SCAN_DIR)/$(1)/$(1).v --chains $(BUILD)/$(1)/reports/scan_chains.rpt \
    $(if $(filter msl_top,$(1)),--partition-netlist $(SCAN_DIR)/msl_lane/msl_lane.v \
      --partition-chains $(BUILD)/msl_lane/reports/scan_chains.rpt) \
    --kit $(SCAN_KIT) --macros $(SCAN_MACROS) --out $(2) --seed $(SCAN_SEED) \
    --simulate '$(call sim_netlist_command,{files},{top},$(SCAN_SEED))' $(3)

# ----------------------------------------------------------------------------
# Final netlists
# ----------------------------------------------------------------------------

# The shift runs on the netlist that each level hands off, which the finish
# stage writes beside its database: hold repair at the clock tree and routing
# stages, and the top's removal of surplus hold buffers at its finish, change
# scan paths after the chains are stitched.
define scan_netlist_rules
$(SCAN_DIR)/$(1)/$(1).v: $(BUILD)/$(1)/6_final.odb
	@mkdir -p $$(@D)
	@cp $(BUILD)/$(1)/6_final.v $$@
endef

$(foreach block,$(BLOCKS),$(eval $(call scan_netlist_rules,$(block))))

# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------

.PHONY: scan $(addprefix scan-,$(BLOCKS)) scan-refuses
scan: $(addprefix scan-,$(BLOCKS)) scan-refuses

scan-msl_lane: private THREADS := 2
scan-msl_lane: $(SCAN_DIR)/msl_lane/msl_lane.v
	@$(call scan_run,msl_lane,$(SCAN_DIR)/msl_lane/shift) | tee $(SCAN_DIR)/msl_lane/shift.log

# The top runs on the lane's own netlist in place of its abstract.
scan-msl_top: private THREADS := 2
scan-msl_top: $(SCAN_DIR)/msl_top/msl_top.v $(SCAN_DIR)/msl_lane/msl_lane.v
	@$(call scan_run,msl_top,$(SCAN_DIR)/msl_top/shift) | tee $(SCAN_DIR)/msl_top/shift.log

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# $(call scan_refuses,case,chains): the case must fail in the shift itself,
# on the chains that the pattern matches and no other
scan_refuses = \
  log=$(SCAN_DIR)/msl_lane/refuses_$(1).log; \
  if $(call scan_run,msl_lane,$(SCAN_DIR)/msl_lane/refuses_$(1),--edit tests/cases/scan_$(1).txt) > $$log; then \
    echo "scan shift check passed the bad input $(1)"; exit 1; fi; \
  if ! grep -q -E '^FAIL chain $(2): .*(before its length|after the flush|wrong bit)' $$log \
     || grep '^FAIL chain ' $$log | grep -q -v -E '^FAIL chain $(2):'; then \
    cat $$log; echo "scan shift check failed the bad input $(1) for another reason"; exit 1; fi; \
  echo "scan shift check refused the bad input $(1):"; grep '^FAIL' $$log

scan-refuses: private THREADS := 2
scan-refuses: $(SCAN_DIR)/msl_lane/msl_lane.v
	@$(call scan_refuses,broken_link,3)
	@$(call scan_refuses,wrong_length,5)
	@$(call scan_refuses,test_enable,[0-9]+)
