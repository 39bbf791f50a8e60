# Functional ECO 2 on release 1.2

.PHONY: eco2-src eco2-synth eco2 eco2-model eco2-bench eco2-bench-long

# Patched copy of the sources
# ECO 2's patches apply on top of ECO 1's patched copy, which stays as it is.
ECO2_DIR := build/$(TOP)_eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := $(wildcard eco/eco2/rtl.patch eco/eco2/tb.patch eco/eco2/model.patch eco/eco2/cases.patch)
ECO2_SRC_STAMP := $(ECO2_DIR)/src.stamp
ECO2_RTL_FILES := $(addprefix $(ECO2_SRC)/,$(RTL_FILES))

$(eval $(call content_stamp,$(ECO2_SRC_STAMP),$(ECO1_COPIED) $(ECO1_PATCHES) $(ECO2_PATCHES),))

$(ECO2_SRC)/applied: $(ECO2_SRC_STAMP) $(ECO1_SRC)/applied
	@rm -rf $(ECO2_SRC)
	@mkdir -p $(ECO2_SRC)
	@cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/model $(ECO1_SRC)/tests $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do \
	  echo "eco2-src: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO2_SRC) < $$patch || exit 1; \
	done
	@touch $@

eco2-src: $(ECO2_SRC)/applied

# Synthesis of the patched RTL
# The same script and constraints as release 1.2's, so that only the
# patched logic differs.
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_SYNTH_NETLIST := $(ECO2_SYNTH_DIR)/$(TOP).v
ECO2_SYNTH_STAMP := $(ECO2_SYNTH_DIR)/inputs.sha256

$(eval $(call content_stamp,$(ECO2_SYNTH_STAMP),$(RTL_FILES) eco/rtl.patch eco/eco2/rtl.patch $(FUNC_SDC) tools/synth.tcl,$(SYNTH_VERSION) $(SLOW_LIBS)))

$(ECO2_SYNTH_NETLIST): RTL_FILES := $(ECO2_RTL_FILES)
$(ECO2_SYNTH_NETLIST): $(ECO2_SYNTH_STAMP) | $(ECO2_SRC)/applied
	$(call run_synth,$(ECO2_SYNTH_DIR),)

eco2-synth: $(ECO2_SYNTH_NETLIST)

# Constraints of the ECO
# Both modes read the SRAM check derate after their own file. Releases 1.1
# and 1.2 keep their constraints.
ECO2_SDC_EXTRA := constraints/ical_sram_checks.sdc
ECO2_FLOW_SDC := $(FUNC_SDC) $(ECO2_SDC_EXTRA)

# Layout of the ECO
# The start is release 1.2's routed database, ECO 1's. The patched netlist
# gets the layout's scan flops and chains, so that the router's netlist
# update changes only the logic that the RTL change moves.
ECO2_START_DIR := $(ECO1_DIR)
ECO2_START := $(ECO2_START_DIR)/eco.odb
ECO2_NETLIST := $(ECO2_DIR)/patched.v
ECO2_PICTURE := doc/layout.png

$(ECO2_NETLIST): $(ECO2_SYNTH_NETLIST) $(ECO1_SYNTH_NETLIST) $(ECO2_START) eco/eco2/registers.txt scripts/eco_netlist.py
	python3 scripts/eco_netlist.py --from-layout --base $(ECO1_SYNTH_NETLIST) --patched $(ECO2_SYNTH_NETLIST) \
	  --registers eco/eco2/registers.txt --layout $(ECO2_START_DIR)/eco.v --chains $(ECO2_START_DIR)/scan_chains.txt \
	  --lef $(ECO1_LEFS) --prefix eco2 --out $@

$(eval $(call content_stamp,$(ECO2_DIR)/eco2.stamp,flow/eco2.tcl tools/netlist_update.tcl scripts/spef_filter.py flow/extract.tcl flow/report.tcl scripts/def2gds.py scripts/layout_picture.tcl $(ECO2_SDC_EXTRA) $(BACKEND_COMMON),$(FLOW_SETTINGS) $(OPENROAD)))

$(ECO2_DIR)/eco.odb: $(ECO2_DIR)/eco2.stamp $(ECO2_NETLIST) $(ECO2_START)
	cp $(ECO2_START) $(ECO2_DIR)/start.odb
	ICAL_BUILD=$(ECO2_DIR) ICAL_SDC="$(ECO2_FLOW_SDC)" ICAL_ECO_NETLIST=$(ECO2_NETLIST) \
	  ICAL_ECO_CHAINS_IN=$(ECO2_START_DIR)/scan_chains.txt ICAL_ECO_START_SPEF=$(ECO2_START_DIR)/eco.spef \
	  $(PNR) -exit flow/eco2.tcl 2>&1 | tee $(ECO2_DIR)/eco2.log
	test -s $(ECO2_DIR)/eco.def
	ICAL_BUILD=$(ECO2_DIR) ICAL_SDC="$(ECO2_FLOW_SDC)" ICAL_STAGE=eco $(OPENROAD) -no_splash -threads $(PNR_THREADS) -exit flow/extract.tcl 2>&1 | tee $(ECO2_DIR)/extract_eco.log
	test -s $(ECO2_DIR)/eco.spef
	ICAL_BUILD=$(ECO2_DIR) ICAL_SDC="$(ECO2_FLOW_SDC)" ICAL_STAGE=eco $(PNR) -exit flow/report.tcl 2>&1 | tee $(ECO2_DIR)/report_eco.log
	$(PYTHON_EXE) scripts/def2gds.py --def $(ECO2_DIR)/eco.def --out $(ECO2_DIR)/eco.gds 2>&1 | tee $(ECO2_DIR)/gds.log
	test -s $(ECO2_DIR)/eco.gds
	QT_QPA_PLATFORM=offscreen ICAL_DEF=$(ECO2_DIR)/eco.def ICAL_PICTURE=$(ECO2_PICTURE) \
	  $(OPENROAD) -no_init -exit scripts/layout_picture.tcl 2>&1 | tee $(ECO2_DIR)/picture.log
	test -s $(ECO2_PICTURE)
	test -s $@

eco2: $(ECO2_DIR)/eco.odb

# Reference model of the ECO
eco2-model: $(ECO2_SRC)/applied
	python3 -m pytest -q $(ECO2_SRC)/model/tests

# SRAM checks of release 1.2 under the ECO's constraints
# The worst setup and hold slack at the SRAM inputs of release 1.2's routed
# layout, timed with and without the check derate, one corner a session.
# The func mode alone, because in shift mode the SRAM's clock gate is held
# open by scan_en and the timer passes no clock edge through it. Sign-off
# times the shift mode.
.PHONY: sram-checks
# SRAM_CHECKS_BUILD names another release's folder, such as build/ical.
SRAM_CHECKS_BUILD ?= $(ECO1_DIR)
SRAM_CHECKS_DIR := $(SRAM_CHECKS_BUILD)/sram_checks

sram-checks: $(SRAM_CHECKS_BUILD)/eco.odb scripts/sram_checks.tcl
	@mkdir -p $(SRAM_CHECKS_DIR)
	for mode in func; do for corner in slow fast; do for derate in without with; do \
	  ICAL_BUILD=$(SRAM_CHECKS_BUILD) ICAL_MODE=$$mode ICAL_CORNER=$$corner ICAL_SRAM_DERATE=$$derate ICAL_SRAM_SDC=$(ECO2_SDC_EXTRA) \
	    $(OPENROAD) -no_splash -threads $(TOOL_THREADS) -exit scripts/sram_checks.tcl 2>&1 \
	    | tee $(SRAM_CHECKS_DIR)/$${mode}_$${corner}_$$derate.log | grep '^sram_checks:'; \
	done; done; done

# Hand-off views of the ECO
# The scripts of release 1.1's views read the ECO's folder, which holds the
# same file names, with the ECO's constraints.
ECO2_VIEWS := $(ECO2_DIR)/views/ical.lef
ECO2_VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(ECO2_DIR)/views/ical_$(mode).sdc)
ECO2_VIEW_TABLES := $(foreach mode,$(VIEW_MODES),$(foreach corner,slow fast,$(ECO2_DIR)/views_report/$(mode)_$(corner).tsv))

$(ECO2_VIEWS): $(ECO2_DIR)/eco.odb $(ECO1_VIEW_INPUTS) $(ECO2_SDC_EXTRA)
	@rm -rf $(ECO2_DIR)/views $(ECO2_DIR)/views_report
	@mkdir -p $(ECO2_DIR)/views $(ECO2_DIR)/views_report
	ICAL_BUILD=$(ECO2_DIR) $(PNR) -exit flow/abstract.tcl 2>&1 | tee $(ECO2_DIR)/abstract.log
	cp $(ECO2_DIR)/eco.gds $(ECO2_DIR)/views/ical.gds
	for corner in slow fast; do \
	  ICAL_BUILD=$(ECO2_DIR) ICAL_SDC="$(ECO2_FLOW_SDC)" ICAL_CORNER=$$corner $(OPENROAD) -no_splash -threads $(PNR_THREADS) -exit flow/views.tcl 2>&1 | tee $(ECO2_DIR)/views_$$corner.log; \
	done
	test -s $(ECO2_DIR)/views/ical_slow.lib
	test -s $(ECO2_DIR)/views/ical_fast.lib
	test -s $@

$(ECO2_VIEW_SDCS): $(ECO2_DIR)/views/ical_%.sdc: $(ECO2_VIEWS)
	ICAL_BUILD=$(ECO2_DIR) ICAL_SDC_EXTRA=$(ECO2_SDC_EXTRA) ICAL_MODE=$* ICAL_CORNERS="slow fast" \
	  $(OPENROAD) -no_splash -threads $(PNR_THREADS) -exit flow/views_sdc.tcl 2>&1 | tee $(ECO2_DIR)/views_sdc_$*.log
	test -s $@

$(ECO2_VIEW_TABLES): $(ECO2_DIR)/views_report/%.tsv: $(ECO2_VIEWS)
	ICAL_BUILD=$(ECO2_DIR) ICAL_SDC_EXTRA=$(ECO2_SDC_EXTRA) ICAL_MODE=$(word 1,$(subst _, ,$*)) ICAL_CORNERS=$(word 2,$(subst _, ,$*)) \
	  $(OPENROAD) -no_splash -threads $(PNR_THREADS) -exit flow/views_sdc.tcl 2>&1 | tee $(ECO2_DIR)/views_report/$*.log
	test -s $@

.PHONY: eco2-views eco2-views-check eco2-handoff
eco2-views: $(ECO2_VIEWS) $(ECO2_VIEW_SDCS) $(ECO2_VIEW_TABLES)

ECO2_SIGNOFF_REPORT ?= build/signoff/$(TOP)_eco2/report.json

# The hand-off SDC already holds the derate, so the read-back reads it alone
eco2-views-check: eco2-views
	python3 scripts/check_views.py --views $(ECO2_DIR)/views --tables $(ECO2_DIR)/views_report \
	  --out $(ECO2_DIR)/views_check --signoff $(ECO2_SIGNOFF_REPORT) \
	  --layout $(ECO2_DIR)/eco.def $(FUNC_SDC) $(SHIFT_SDC) $(ECO2_SDC_EXTRA) --jobs $(TOOL_THREADS) $(VIEWS_CHECK_FLAGS)

# The ECO's LEF and timing models are committed beside the earlier releases'
eco2-handoff: eco2-views eco2-views-check
	mkdir -p views/eco2
	for view in $(HANDOFF_VIEWS); do cp $(ECO2_DIR)/views/$$view views/eco2/$$view; done

# Proof of the ECO's final netlist against the patched RTL, run by the
# equivalence checker (its rule stands with the tools)
include tools/eco2.mk

.PHONY: eco2-equiv-final eco2-changes eco2-checks eco2-signoff
eco2-equiv-final: $(ECO2_EQUIV_PASS)

# The frozen check's exceptions name exactly what the ECO removed and added
eco2-changes: $(ECO2_DIR)/eco.odb
	python3 scripts/eco_changes.py --start $(ECO2_START_DIR)/eco.def --final $(ECO2_DIR)/eco.def --config signoff/ical_eco2.toml

# The project's checks on the ECO's routed DEF; every check runs
eco2-checks: $(ECO2_DIR)/eco.odb
	status=0; \
	python3 scripts/check_slices.py --slices build/$(TOP)/slices.txt $(ECO2_DIR)/eco.def || status=1; \
	python3 scripts/check_floorplan.py --stage place --slices build/$(TOP)/slices.txt --chains $(ECO2_DIR)/scan_chains.txt $(ECO2_DIR)/eco.def || status=1; \
	$(MAKE) scan-check SCAN_LAYOUT=$(ECO2_DIR)/eco.def SCAN_CHAINS=$(ECO2_DIR)/scan_chains.txt || status=1; \
	$(MAKE) xprop-check XPROP_RTL="$(ECO2_RTL_FILES)" || status=1; \
	$(MAKE) vt-check VT_FILES="$(ECO2_SYNTH_NETLIST) $(ECO2_DIR)/eco.def" || status=1; \
	python3 scripts/check_resets.py --design eco/eco2/design.json || status=1; \
	$(MAKE) eco2-changes || status=1; \
	$(MAKE) eco2-equiv-final || status=1; \
	exit $$status

# The ECO's sign-off, then its own checks
ECO2_SIGNOFF_CONFIG := signoff/ical_eco2.toml

eco2-signoff: eco2-src $(ECO2_DIR)/eco.odb eco2-views
	status=0; \
	$(SIGNOFF) run $(ECO2_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=$$?; \
	$(MAKE) eco2-checks || status=1; \
	exit $$status

# Bench of the ECO
eco2-bench: $(ECO2_SRC)/applied
	DESIGN=eco/eco2/design.json BENCH_OUT=$(ECO2_DIR)/bench tb/run_bench.sh

eco2-bench-long: $(ECO2_SRC)/applied
	DESIGN=eco/eco2/design.json BENCH_OUT=$(ECO2_DIR)/bench tb/run_bench.sh long
