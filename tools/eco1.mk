# ECO 1's final-netlist proof, included by eco/eco1.mk
# (uses the ECO's folders, which that file sets)

# Proof of the ECO's final netlist against the patched RTL
# As for release 1.1 (make equiv-final): the netlist written from the ECO's
# DEF, scan output off both sides, and only a verdict of equivalence passes.
ECO1_EQUIV_DIR := $(ECO1_DIR)/equiv_final
ECO1_EQUIV_PASS := $(ECO1_EQUIV_DIR)/pass
ECO1_EQUIV_STAMP := $(ECO1_DIR)/equiv_final.stamp

$(eval $(call content_stamp,$(ECO1_EQUIV_STAMP),$(ECO1_DIR)/eco.def $(ECO1_SYNTH_NETLIST) eco/rtl.patch,$(EQUIV_BUDGET_S)))

$(ECO1_EQUIV_PASS): $(ECO1_EQUIV_STAMP) tools/equiv.yaml scripts/drop_output.py tests/write_netlist.tcl | $(ECO1_SRC)/applied
	@echo "eco1-equiv-final: netlist of $(ECO1_DIR)/eco.def"
	@rm -rf $(ECO1_EQUIV_DIR)
	@mkdir -p $(ECO1_EQUIV_DIR)/in
	@CHECK_LAYOUT=$(ECO1_DIR)/eco.def CHECK_NETLIST=$(ECO1_EQUIV_DIR)/final.v \
	    $(PNR_EXE) -threads $(TOOL_THREADS) -exit tests/write_netlist.tcl > $(ECO1_EQUIV_DIR)/netlist.log 2>&1
	@python3 scripts/drop_output.py $(ECO1_EQUIV_DIR)/final.v --top $(TOP) --port scan_out --out $(ECO1_EQUIV_DIR)/in/$(TOP).v
	@cp -r $(ECO1_SYNTH_DIR)/stages $(ECO1_EQUIV_DIR)/in/stages
	@$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	    --findings $(ECO1_EQUIV_DIR)/in/ref.findings -o $(ECO1_EQUIV_DIR)/in/ref.v $(ECO1_RTL_FILES)
	@sed -e 's|@TOP@|$(TOP)|g' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' -e 's|@THREADS@|$(TOOL_THREADS)|' \
	    -e "s|@LIBS@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|" -e 's|,\]|]|' tools/equiv.yaml > $(ECO1_EQUIV_DIR)/job.yaml
	@echo "eco1-equiv-final: final netlist against the patched RTL in $$(readlink -f $(ECO1_EQUIV_DIR)), budget $(EQUIV_BUDGET_S) s"
	@cd "$$(readlink -f $(ECO1_EQUIV_DIR))" && start=$$(date +%s) && \
	    $(EQUIV) --config job.yaml 2>&1 | tee equiv.log && echo $$(( $$(date +%s) - start )) > seconds
	@grep -q 'Verdict: EQUIVALENT (exit 0)' $(ECO1_EQUIV_DIR)/equiv.log || { echo "eco1-equiv-final: FAIL, no verdict of equivalence in the log"; exit 1; }
	@echo "eco1-equiv-final: passed in $$(cat $(ECO1_EQUIV_DIR)/seconds) s"
	@touch $@
