# ECO 2's final-netlist proof, included by eco/eco2.mk
# (uses the ECO's folders, which that file sets)

# Proof of the ECO's final netlist against the patched RTL
# As for release 1.1 (make equiv-final): the netlist written from the ECO's
# DEF, scan output off both sides, and only a verdict of equivalence passes.
ECO2_EQUIV_DIR := $(ECO2_DIR)/equiv_final
ECO2_EQUIV_PASS := $(ECO2_EQUIV_DIR)/pass
ECO2_EQUIV_STAMP := $(ECO2_DIR)/equiv_final.stamp

$(eval $(call content_stamp,$(ECO2_EQUIV_STAMP),$(ECO2_DIR)/eco.def $(ECO2_SYNTH_NETLIST) eco/rtl.patch eco/eco2/rtl.patch,$(EQUIV_BUDGET_S)))

$(ECO2_EQUIV_PASS): $(ECO2_EQUIV_STAMP) tools/equiv.yaml scripts/drop_output.py tests/write_netlist.tcl | $(ECO2_SRC)/applied
	@echo "eco2-equiv-final: netlist of $(ECO2_DIR)/eco.def"
	@rm -rf $(ECO2_EQUIV_DIR)
	@mkdir -p $(ECO2_EQUIV_DIR)/in
	@CHECK_LAYOUT=$(ECO2_DIR)/eco.def CHECK_NETLIST=$(ECO2_EQUIV_DIR)/final.v \
	    $(PNR_EXE) -threads $(TOOL_THREADS) -exit tests/write_netlist.tcl > $(ECO2_EQUIV_DIR)/netlist.log 2>&1
	@python3 scripts/drop_output.py $(ECO2_EQUIV_DIR)/final.v --top $(TOP) --port scan_out --out $(ECO2_EQUIV_DIR)/in/$(TOP).v
	@cp -r $(ECO2_SYNTH_DIR)/stages $(ECO2_EQUIV_DIR)/in/stages
	@$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	    --findings $(ECO2_EQUIV_DIR)/in/ref.findings -o $(ECO2_EQUIV_DIR)/in/ref.v $(ECO2_RTL_FILES)
	@sed -e 's|@TOP@|$(TOP)|g' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' -e 's|@THREADS@|$(TOOL_THREADS)|' \
	    -e "s|@LIBS@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|" -e 's|,\]|]|' tools/equiv.yaml > $(ECO2_EQUIV_DIR)/job.yaml
	@echo "eco2-equiv-final: final netlist against the patched RTL in $$(readlink -f $(ECO2_EQUIV_DIR)), budget $(EQUIV_BUDGET_S) s"
	@cd "$$(readlink -f $(ECO2_EQUIV_DIR))" && start=$$(date +%s) && \
	    $(EQUIV) --config job.yaml 2>&1 | tee equiv.log && echo $$(( $$(date +%s) - start )) > seconds
	@grep -q 'Verdict: EQUIVALENT (exit 0)' $(ECO2_EQUIV_DIR)/equiv.log || { echo "eco2-equiv-final: FAIL, no verdict of equivalence in the log"; exit 1; }
	@echo "eco2-equiv-final: passed in $$(cat $(ECO2_EQUIV_DIR)/seconds) s"
	@touch $@
