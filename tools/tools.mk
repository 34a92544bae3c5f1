# ----------------------------------------------------------------------------
# tools.mk
# Tool names and command lines for make
# ----------------------------------------------------------------------------

THREADS          := 4

SYNTH_TOOL       := gatesyn
PNR_TOOL         := laypnr
SIM_TOOL         := poppy
EQUIV_TOOL       := eqcheck

SYNTH_SCRIPT     := tools/synth.tcl
PNR_HOOKS        := tools/pnr_hooks.tcl
SYNTH_EFFORT     ?= medium

# Tool versions, hashed into every stage stamp
TOOL_VERSIONS    := $(shell for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(EQUIV_TOOL) $(SIM_TOOL); do \
                      $$tool --version 2>/dev/null | head -1; done)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call synth_command,block,folder,sources,constraints,macro libraries,black boxes,parameters)
synth_command = \
  SYNTH_BLOCK='$(1)' \
  SYNTH_OUT='$(2)' \
  SYNTH_SOURCES='$(3)' \
  SYNTH_SDC='$(4)' \
  SYNTH_SDC_DIR='$(SIGNOFF_SDC_DIR)' \
  SYNTH_CELL_LIBS='$(SS_CELL_LIBS)' \
  SYNTH_MACRO_LIBS='$(5)' \
  SYNTH_BLACKBOXES='$(6)' \
  SYNTH_PARAMETERS='$(7)' \
  SYNTH_THREADS='$(THREADS)' \
  SYNTH_EFFORT='$(SYNTH_EFFORT)' \
  $(SYNTH_TOOL) --run-record $(2)/1_synth.run.json $(SYNTH_SCRIPT) > $(2)/1_synth.log 2>&1

# Settings that change a netlist, for the stage stamp; the script itself is hashed
SYNTH_VERSION  := $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1)
synth_settings = $(SYNTH_VERSION) effort=$(SYNTH_EFFORT) libs=$(notdir $(SS_CELL_LIBS))

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------

# $(call lint_command,top,sources)
lint_command = \
  $(SYNTH_TOOL) lint --rules chip --threads $(THREADS) --top $(1) \
    --ours tools/lint_cells.v --empty-blackboxes $(2)

# ----------------------------------------------------------------------------
# Place and route, simulation
# ----------------------------------------------------------------------------

# $(call pnr_command,script): one batch session of the layout tool
pnr_command = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit $(1)

# $(call sim_command,file list,top,seed): compile and run a testbench
sim_command = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3)

# $(call sim_netlist_command,file list,top,seed): a gate-level netlist on the
# kit's cell models, with their specify blocks off
sim_netlist_command = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) --threads $(THREADS) -nospecify

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# $(call equiv_command,job file,log)
equiv_command = $(EQUIV_TOOL) --config $(1) > $(2) 2>&1

# $(call equiv_prepare,block,netlist,stages folder,job folder): the reference
# without scan outputs, a netlist copy without them, and the stages as hints
equiv_prepare = \
  rm -rf $(4) && mkdir -p $(4)/in && \
  $(SYNTH_TOOL) ref --threads $(THREADS) --top $(1) \
    $(addprefix --lib ,$(SS_CELL_LIBS) $($(1)_MACRO_LIBS)) $(addprefix --blackbox ,$($(1)_BLACKBOXES)) \
    $(addprefix -G ,$(SYNTH_PARAMETERS)) --remove-port scan_out --findings $(4)/in/ref.findings \
    -o $(4)/in/ref.v $($(1)_SOURCES) > $(4)/ref.log 2>&1 && \
  python3 tools/drop_ports.py $(1) scan_out < $(2) > $(4)/in/netlist.v && \
  cp -r $(3) $(4)/in/stages
