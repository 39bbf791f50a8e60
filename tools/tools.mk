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
SYNTH_INPUTS := $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl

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

# Equivalence of the placed netlist with the RTL
# The scan swap and stitch add scan_out, which the RTL ties low, so the port
# is taken off both sides and scan_en is held at 0 by the job.
PLACE_EQUIV_DIR := build/$(TOP)/equiv_place
PLACE_EQUIV_PASS := $(PLACE_EQUIV_DIR)/pass

$(PLACE_EQUIV_PASS): build/$(TOP)/place.odb $(SYNTH_STAMP) tools/equiv.yaml scripts/drop_output.py tests/write_netlist.tcl
	@echo "equiv-place: netlist of the placed layout"
	@rm -rf $(PLACE_EQUIV_DIR)
	@mkdir -p $(PLACE_EQUIV_DIR)/in
	@CHECK_LAYOUT=build/$(TOP)/place.odb CHECK_NETLIST=$(PLACE_EQUIV_DIR)/place.v \
	    $(PNR_EXE) -threads $(TOOL_THREADS) -exit tests/write_netlist.tcl > $(PLACE_EQUIV_DIR)/netlist.log 2>&1
	@python3 scripts/drop_output.py $(PLACE_EQUIV_DIR)/place.v --top $(TOP) --port scan_out --out $(PLACE_EQUIV_DIR)/in/$(TOP).v
	@cp -r $(SYNTH_DIR)/stages $(PLACE_EQUIV_DIR)/in/stages
	@$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	    --findings $(PLACE_EQUIV_DIR)/in/ref.findings -o $(PLACE_EQUIV_DIR)/in/ref.v $(RTL_FILES)
	@sed -e 's|@TOP@|$(TOP)|g' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' -e 's|@THREADS@|$(TOOL_THREADS)|' \
	    -e "s|@LIBS@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|" -e 's|,\]|]|' tools/equiv.yaml > $(PLACE_EQUIV_DIR)/job.yaml
	@echo "equiv-place: placed netlist against the RTL in $$(readlink -f $(PLACE_EQUIV_DIR))"
	@cd "$$(readlink -f $(PLACE_EQUIV_DIR))" && $(EQUIV) --config job.yaml 2>&1 | tee equiv.log
	@touch $@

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

# Equivalence of the final netlist with the RTL
# The netlist is written from the layout that sign-off reads (the ECO's DEF),
# and the scan output is taken off both sides as for the placed netlist. The
# sign-off RTL check leaves the products, the wide sums and some SRAM write
# data to random cycles, so only a verdict of equivalence passes here: a
# difference (exit 1), a spent budget or an open point (exit 2) fails.
FINAL_LAYOUT ?= build/$(TOP)/eco.def
FINAL_EQUIV_DIR := build/$(TOP)/equiv_final
FINAL_EQUIV_PASS := $(FINAL_EQUIV_DIR)/pass
FINAL_EQUIV_STAMP := build/$(TOP)/equiv_final.stamp

$(eval $(call content_stamp,$(FINAL_EQUIV_STAMP),$(FINAL_LAYOUT),$(EQUIV_BUDGET_S)))

$(FINAL_EQUIV_PASS): $(FINAL_EQUIV_STAMP) $(SYNTH_STAMP) tools/equiv.yaml scripts/drop_output.py tests/write_netlist.tcl
	@echo "equiv-final: netlist of $(FINAL_LAYOUT)"
	@rm -rf $(FINAL_EQUIV_DIR)
	@mkdir -p $(FINAL_EQUIV_DIR)/in
	@CHECK_LAYOUT=$(FINAL_LAYOUT) CHECK_NETLIST=$(FINAL_EQUIV_DIR)/final.v \
	    $(PNR_EXE) -threads $(TOOL_THREADS) -exit tests/write_netlist.tcl > $(FINAL_EQUIV_DIR)/netlist.log 2>&1
	@python3 scripts/drop_output.py $(FINAL_EQUIV_DIR)/final.v --top $(TOP) --port scan_out --out $(FINAL_EQUIV_DIR)/in/$(TOP).v
	@cp -r $(SYNTH_DIR)/stages $(FINAL_EQUIV_DIR)/in/stages
	@$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	    --findings $(FINAL_EQUIV_DIR)/in/ref.findings -o $(FINAL_EQUIV_DIR)/in/ref.v $(RTL_FILES)
	@sed -e 's|@TOP@|$(TOP)|g' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' -e 's|@THREADS@|$(TOOL_THREADS)|' \
	    -e "s|@LIBS@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|" -e 's|,\]|]|' tools/equiv.yaml > $(FINAL_EQUIV_DIR)/job.yaml
	@echo "equiv-final: final netlist against the RTL in $$(readlink -f $(FINAL_EQUIV_DIR)), budget $(EQUIV_BUDGET_S) s"
	@cd "$$(readlink -f $(FINAL_EQUIV_DIR))" && start=$$(date +%s) && \
	    $(EQUIV) --config job.yaml 2>&1 | tee equiv.log && echo $$(( $$(date +%s) - start )) > seconds
	@grep -q 'Verdict: EQUIVALENT (exit 0)' $(FINAL_EQUIV_DIR)/equiv.log || { echo "equiv-final: FAIL, no verdict of equivalence in the log"; exit 1; }
	@echo "equiv-final: passed in $$(cat $(FINAL_EQUIV_DIR)/seconds) s"
	@touch $@

# Checks in the simulator
# The kit has Verilog models of its RVT cells only, so the models of each
# flavour are renamed copies, made at run time in the checks folder. The copies
# also give every flop and latch output 20 ps, so that in a zero-delay run a
# flop behind a deeper branch of the clock tree cannot take its neighbour's new
# value.
CHECKS_DIR := build/checks
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_$(group)_RVT_TT_*.v))
SEQ_MODELS := $(filter %_SEQ_RVT_TT_220101.v,$(CELL_MODELS))
FLAVOUR_MODELS := $(foreach vt,R L SL,$(CHECKS_DIR)/models/cells_$(vt).v)
SRAM_MODEL := tb/fakeram_256x64.v
SIM_SEED ?= 1
CHECK_SIM := $(SIM) sim --threads $(TOOL_THREADS) --seed $(SIM_SEED) --timescale 1ns/1ps

.PHONY: scan-check xprop-check

$(CHECKS_DIR)/models/cells_%.v: $(CELL_MODELS)
	@mkdir -p $(@D)
	@echo "models: $* cells from the kit's RVT models"
	@cat $^ | sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' \
	    -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #(0.02) (\2, \3);/' > $@

# Scan shift of the netlist written from a layout
# The layout and its chain list are copied first, because a placement run may
# rewrite build/$(TOP) meanwhile. The stitcher writes the list before the
# database, so a list newer than its layout means a run is under way.
SCAN_LAYOUT ?= build/$(TOP)/place.odb
SCAN_CHAINS ?= build/$(TOP)/scan_chains.txt
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_NETLIST := $(SCAN_DIR)/$(basename $(notdir $(SCAN_LAYOUT))).v

scan-check: $(FLAVOUR_MODELS)
	@mkdir -p $(SCAN_DIR)
	@echo "scan-check: copying $(SCAN_LAYOUT) and $(SCAN_CHAINS) into $(SCAN_DIR)"
	@[ $(SCAN_LAYOUT) -ef $(SCAN_DIR)/$(notdir $(SCAN_LAYOUT)) ] || cp -p $(SCAN_LAYOUT) $(SCAN_DIR)/
	@[ $(SCAN_CHAINS) -ef $(SCAN_DIR)/chains.txt ] || cp -p $(SCAN_CHAINS) $(SCAN_DIR)/chains.txt
	@if [ $(SCAN_DIR)/chains.txt -nt $(SCAN_DIR)/$(notdir $(SCAN_LAYOUT)) ]; then \
	    echo "scan-check: FAIL $(SCAN_CHAINS) is newer than $(SCAN_LAYOUT), a placement run may be under way"; exit 1; fi
	@echo "scan-check: writing $(SCAN_NETLIST)"
	@CHECK_LAYOUT=$(SCAN_DIR)/$(notdir $(SCAN_LAYOUT)) CHECK_NETLIST=$(SCAN_NETLIST) \
	    $(PNR_EXE) -threads $(TOOL_THREADS) -exit tests/write_netlist.tcl 2>&1 | tee $(SCAN_DIR)/netlist.log
	@printf '%s\n' $^ $(SRAM_MODEL) $(SCAN_NETLIST) tests/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	@echo "scan-check: simulating the shift"
	@$(CHECK_SIM) -f $(SCAN_DIR)/files.f --top scan_shift_tb -nospecify +chains=$(SCAN_DIR)/chains.txt +seed=$(SIM_SEED) 2>&1 | tee $(SCAN_DIR)/sim.log
	@grep -q '^scan: PASSED' $(SCAN_DIR)/sim.log || { echo "scan-check: FAIL, the simulation ended without passing"; exit 1; }

# Unknowns on the control outputs of the RTL after reset
XPROP_RTL ?= $(RTL_FILES)
XPROP_DIR := $(CHECKS_DIR)/xprop

xprop-check:
	@mkdir -p $(XPROP_DIR)
	@printf '%s\n' "-v $(SEQ_MODELS)" $(SRAM_MODEL) $(XPROP_RTL) tests/xprop_tb.sv > $(XPROP_DIR)/files.f
	@echo "xprop-check: simulating the RTL from reset"
	@$(CHECK_SIM) -f $(XPROP_DIR)/files.f --top xprop_tb 2>&1 | tee $(XPROP_DIR)/sim.log
	@grep -q '^xprop: PASSED' $(XPROP_DIR)/sim.log || { echo "xprop-check: FAIL, the simulation ended without passing"; exit 1; }

# Factors of release 1.0.1's aim, one at a time, on the SPEF of a routed
# layout (SPLIT_BUILD and SPLIT_STAGE as for make setup-split)
.PHONY: aim-factors

aim-factors:
	ICAL_BUILD=$(SPLIT_BUILD) ICAL_STAGE=$(SPLIT_STAGE) $(PNR) -exit tools/aim_factors.tcl 2>&1 \
	    | tee $(SPLIT_BUILD)/aim_factors_$(SPLIT_STAGE).log | grep "^aim_factors:"

# Proof of mutant ical_loop.v:426
# The sign-off's draw left the position test of the loop controller's record
# walk, stuck at 1 in the logic of sum2, as a survivor. The mutated copy
# (MUTANT_PATCH on rtl/ical_loop.v) is synthesized alone, and the equivalence
# checker proves its netlist against the reference of the RTL (the claim)
# and against the reference of the mutated copy (that the netlist is the
# mutant's), both from a reset with the registers free. Only two verdicts of
# equivalence pass. tests/mutants/loop_426_whole.patch, the same test stuck
# at 1 in all its logic, is a bad input: the first proof must then fail.
MUTANT_PATCH ?= tests/mutants/loop_426.patch
MUTANT_DIR := build/mutant_426
MUTANT_FILES := rtl/ical_loop.v rtl/ical_clock_gate.v
MUTANT_BUDGET_S ?= 3600
MUTANT_LIBS := $(foreach group,INVBUF_RVT_SS_nldm_220122.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz AO_RVT_SS_nldm_211120.lib.gz \
                 OA_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(group))

.PHONY: mutant-426
mutant-426:
	@rm -rf $(MUTANT_DIR)
	@mkdir -p $(MUTANT_DIR)/golden/rtl $(MUTANT_DIR)/mutant/rtl $(MUTANT_DIR)/in
	@cp $(MUTANT_FILES) $(MUTANT_DIR)/golden/rtl/
	@cp $(MUTANT_FILES) $(MUTANT_DIR)/mutant/rtl/
	@echo "mutant-426: applying $(MUTANT_PATCH)"
	@patch -p1 --no-backup-if-mismatch -s -d $(MUTANT_DIR)/mutant < $(MUTANT_PATCH)
	@for side in golden mutant; do \
	  $(SYNTH) ref --top ical_loop $(addprefix --lib ,$(MUTANT_LIBS)) --findings $(MUTANT_DIR)/in/$$side.findings \
	    -o $(MUTANT_DIR)/in/$$side.v $(addprefix $(MUTANT_DIR)/$$side/,$(MUTANT_FILES)) > $(MUTANT_DIR)/ref_$$side.log 2>&1 \
	    || { echo "mutant-426: FAIL, no reference of the $$side copy"; exit 1; }; \
	done
	@MUTANT_TOP=ical_loop MUTANT_RTL="$(addprefix $(MUTANT_DIR)/mutant/,$(MUTANT_FILES))" MUTANT_OUT=$(MUTANT_DIR)/in/mutant_netlist.v \
	    MUTANT_THREADS=$(TOOL_THREADS) $(SYNTH) tools/mutant_synth.tcl > $(MUTANT_DIR)/synth.log 2>&1 \
	    || { echo "mutant-426: FAIL, the mutated copy did not synthesize"; exit 1; }
	@for ref in golden mutant; do \
	  sed -e "s|@REF@|$$ref|g" -e 's|@BUDGET@|$(MUTANT_BUDGET_S)|' -e 's|@THREADS@|$(TOOL_THREADS)|' \
	      -e "s|@LIBS@|$(foreach lib,$(MUTANT_LIBS),'$(lib)',)|" -e 's|,\]|]|' tools/mutant.yaml > $(MUTANT_DIR)/$$ref.yaml; \
	done
	@cd "$$(readlink -f $(MUTANT_DIR))" && status=0 && for ref in mutant golden; do \
	  echo "mutant-426: netlist of the mutated copy against the reference of the $$ref RTL, budget $(MUTANT_BUDGET_S) s"; \
	  start=$$(date +%s); code=0; $(EQUIV) --config $$ref.yaml > $$ref.log 2>&1 || code=$$?; \
	  echo "mutant-426: exit $$code after $$(( $$(date +%s) - start )) s: $$(grep -h 'Verdict:' $$ref.log | sed 's/.*Verdict: //' | cut -c1-160)"; \
	  grep -q 'Verdict: EQUIVALENT (exit 0)' $$ref.log && [ $$code -eq 0 ] || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "mutant-426: PASS, the mutant is equivalent to the RTL"; else echo "mutant-426: FAIL"; fi; exit $$status
