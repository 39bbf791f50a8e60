# Tool commands and their rules

# Threads
SYNTH_THREADS ?= 8
PNR_THREADS ?= 8
TOOL_THREADS ?= 4

# Commands
SYNTH := gatesyn
PNR_EXE := $(or $(shell command -v laypnr),laypnr)
PNR := $(PNR_EXE) -threads $(PNR_THREADS)
SIM := poppy
EQUIV := eqcheck
SYNTH_VERSION := $(shell $(SYNTH) --version)

# Export the simulator and the layout commands for the bench and flow scripts
export SIM
export SIM_THREADS := $(TOOL_THREADS)
export PNR PNR_EXE PNR_THREADS

# Slow-corner Liberty, three flavours, the SRAM last
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIB_FLAVOURS := RVT LVT SLVT
LIB_GROUPS := INVBUF_%_SS_nldm_220122.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz AO_%_SS_nldm_211120.lib.gz OA_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
SLOW_LIBS := $(foreach vt,$(LIB_FLAVOURS),$(foreach group,$(LIB_GROUPS),$(LIB_DIR)/asap7sc7p5t_$(subst %,$(vt),$(group)))) \
             $(LIB_DIR)/fakeram_256x64.lib

# Synthesis
SYNTH_DIR := build/$(TOP)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_STAMP := $(SYNTH_DIR)/inputs.sha256
SYNTH_INPUTS := $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl design.json

$(eval $(call content_stamp,$(SYNTH_STAMP),$(SYNTH_INPUTS),$(SYNTH_VERSION) $(SLOW_LIBS)))

# run_synth OUT, PARAMETERS
define run_synth
	@echo "synth: $(TOP) $(2) into $(1)"
	@rm -rf $(1)/stages $(1)/$(TOP).v
	@mkdir -p $(1)
	@SYNTH_TOP=$(TOP) SYNTH_OUT=$(1) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_PARAMS="$(2)" \
	$(SYNTH) tools/synth.tcl 2>&1 | tee $(1)/$(TOP).log
	@test -s $(1)/$(TOP).v
endef

$(SYNTH_NETLIST): $(SYNTH_STAMP)
	$(call run_synth,$(SYNTH_DIR),)

# Size studies with another number of estimator slots, counts only
build/syn/slots%/$(TOP).counts: $(SYNTH_STAMP)
	$(call run_synth,build/syn/slots$*,EST_SLOTS=$*)

# Equivalence
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder behind build/ with its inputs in in/.
EQUIV_DIR := build/$(TOP)/equiv
EQUIV_PASS := $(EQUIV_DIR)/pass
EQUIV_BUDGET_S ?= 3600

$(EQUIV_PASS): $(SYNTH_NETLIST) $(SYNTH_STAMP) tools/equiv.yaml
	@echo "equiv: reference from the RTL"
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	@cp $(SYNTH_NETLIST) $(EQUIV_DIR)/in/$(TOP).v
	@cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	@$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) \
	    --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)
	@sed -e 's|@TOP@|$(TOP)|g' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' -e 's|@THREADS@|$(TOOL_THREADS)|' \
	    -e "s|@LIBS@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|" -e 's|,\]|]|' tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	@echo "equiv: $(SYNTH_NETLIST) against the RTL in $$(readlink -f $(EQUIV_DIR))"
	@cd "$$(readlink -f $(EQUIV_DIR))" && $(EQUIV) --config job.yaml 2>&1 | tee equiv.log
	@touch $@
