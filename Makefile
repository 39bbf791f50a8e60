# ical build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth equiv equiv-place equiv-final early bench bench-long model vectors lock check signoff signoff-checks slots FORCE

all: synth

# Design
TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/ical_func.sdc
SHIFT_SDC := constraints/ical_shift.sdc
SIGNOFF_CONFIG := signoff/ical.toml
SIGNOFF := signoff

# Build folder
# build/ may be a link into /var/cache, kept from an earlier build or missing
# its target. Create the target then, or a plain folder in a fresh checkout.
$(shell mkdir -p "$$(readlink -m build)")

# Content stamps
# A stage is redone when the content of its inputs changes, not their dates.
# The stamp holds the sums of the inputs and the settings, and is rewritten
# only when they differ, so make sees a new date on a real change alone.
# $(call content_stamp,STAMP,FILES,SETTINGS)
define content_stamp
$(1): FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); printf '%s\n' '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $$@ changed"; fi
endef

include tools/tools.mk
-include flow/flow.mk
-include flow/backend.mk
-include eco/eco1.mk
-include eco/eco2.mk

# Synthesis and equivalence
synth: $(SYNTH_NETLIST)

equiv: $(EQUIV_PASS)

equiv-place: $(PLACE_EQUIV_PASS)

equiv-final: $(FINAL_EQUIV_PASS)

SLOTS ?= 4 8
slots: $(foreach count,$(SLOTS),build/syn/slots$(count)/$(TOP).counts)
	@for count in $(SLOTS); do echo "EST_SLOTS=$$count"; cat build/syn/slots$$count/$(TOP).counts; done

# Early sign-off, on the placed layout once there is one
PLACED_DEF ?= build/$(TOP)/place.def
EARLY_INPUT = $(if $(wildcard $(PLACED_DEF)),$(PLACED_DEF),$(SYNTH_NETLIST))

early: $(EARLY_INPUT)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) --out build/syn/early

# Bench and model
bench:
	tb/run_bench.sh

# Convergence runs at release 1.0's depth, kept out of sign-off for time
bench-long:
	tb/run_bench.sh long

model:
	python3 -m pytest -q model/tests

# Vectors follow the estimator slots that the RTL sets
EST_SLOTS := $(shell sed -n 's/^ *parameter EST_SLOTS *= *\([0-9]*\).*/\1/p' rtl/ical.v)

vectors:
	python3 model/make_vectors.py --slots $(EST_SLOTS) --out tests/cases

# Sign-off
lock:
	$(SIGNOFF) lock

# The flow's target that ends at global placement
FLOW_CHECK_TARGET ?= place

# The function checks of release 1.1 and of each ECO's patched copy run side
# by side, each into its own folder and log. ECO 2 changes the AXI slave
# alone, so its run takes the lock, design and bench checks.
CHECK_GROUPS := lock,design,bench,coverage,mutants
ECO2_CHECK_GROUPS := lock,design,bench

check:
	$(MAKE) eco1-src eco2-src
	mkdir -p build/signoff
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CHECK_GROUPS) --out build/signoff/ci > build/signoff/ci.log 2>&1 & release=$$!; \
	$(SIGNOFF) run $(ECO1_SIGNOFF_CONFIG) --only $(CHECK_GROUPS) --out build/signoff/ci_eco1 > build/signoff/ci_eco1.log 2>&1 & eco=$$!; \
	$(SIGNOFF) run $(ECO2_SIGNOFF_CONFIG) --only $(ECO2_CHECK_GROUPS) --out build/signoff/ci_eco2 > build/signoff/ci_eco2.log 2>&1 & eco2=$$!; \
	wait $$release || status=1; \
	wait $$eco || status=1; \
	wait $$eco2 || status=1; \
	cat build/signoff/ci.log build/signoff/ci_eco1.log build/signoff/ci_eco2.log; \
	exit $$status
	$(MAKE) eco1-model
	$(MAKE) eco2-model
	$(MAKE) bench-long
	$(MAKE) model
	$(MAKE) $(FLOW_CHECK_TARGET)
	$(MAKE) layout_checks
	$(MAKE) equiv
	$(MAKE) equiv-place
	$(MAKE) early
	$(MAKE) checks

# The whole sign-off, then the checks that it does not make
ROUTED_DEF := build/$(TOP)/eco.def

# Release 1.1 with its configuration, then functional ECO 1 (release 1.2)
# on its routed database, then functional ECO 2 on ECO 1's, each with its
# own configuration, then the project's checks on the three routed DEFs
signoff: eco views eco1-src eco1 eco1-views eco2-src eco2 eco2-views
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=$$?; \
	$(SIGNOFF) run $(ECO1_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=$$?; \
	$(SIGNOFF) run $(ECO2_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=$$?; \
	$(MAKE) signoff-checks || status=1; \
	$(MAKE) eco1-checks || status=1; \
	$(MAKE) eco2-checks || status=1; \
	exit $$status

# Every check runs, and any failure fails the target
signoff-checks:
	status=0; \
	python3 scripts/check_slices.py --slices build/$(TOP)/slices.txt $(ROUTED_DEF) || status=1; \
	python3 scripts/check_floorplan.py --stage place --slices build/$(TOP)/slices.txt --chains build/$(TOP)/scan_chains.txt $(ROUTED_DEF) || status=1; \
	$(MAKE) scan-check SCAN_LAYOUT=$(ROUTED_DEF) || status=1; \
	$(MAKE) xprop-check || status=1; \
	$(MAKE) vt-check || status=1; \
	$(MAKE) reset-check || status=1; \
	$(MAKE) equiv-final FINAL_LAYOUT=$(ROUTED_DEF) || status=1; \
	exit $$status

# Hand-off views
# The LEF and both timing models are committed for integration, and
# sign-off's rebuilt check compares them with the ones just built.
HANDOFF_VIEWS := ical.lef ical_slow.lib ical_fast.lib
.PHONY: handoff views-check

handoff: views views-check
	mkdir -p views
	for view in $(HANDOFF_VIEWS); do cp build/$(TOP)/views/$$view views/$$view; done

# Wire values fitted to the open extractor on the final layout
# The result goes to build/ and is copied to flow/wire_rc.tcl by hand, since
# the flow reads that file and a new fit means a new layout.
.PHONY: wire-rc
wire-rc: build/$(TOP)/final.odb
	$(PYTHON_EXE) scripts/wire_calibration.py --def build/$(TOP)/final.def --spef build/$(TOP)/final.spef \
	  --rc $(FLOW_HOME)/platforms/asap7/setRC.tcl --out build/$(TOP)/wire_rc.tcl

# Worst slack of the final layout under each stage's wire model, with the
# flow's timing set-up and with release 1.0.1's
.PHONY: stage-correlation
stage-correlation: build/$(TOP)/final.odb
	$(PNR) -exit scripts/stage_correlation.tcl 2>&1 | tee build/$(TOP)/stage_correlation.log | grep "^stage_correlation:"

# Worst setup paths of a routed layout under release 1.0.1's set-up and
# sign-off's, split into clock arrival, cells and wires, and the threshold
# flavour trial. SPLIT_BUILD may name another build's folder, such as a copy
# of release 1.0.1's, and SPLIT_STAGE the ECO layout.
SPLIT_BUILD ?= build/$(TOP)
SPLIT_STAGE ?= final
SPLIT_OUT := $(SPLIT_BUILD)/setup_split_$(SPLIT_STAGE)
.PHONY: setup-split flavour-trial

setup-split:
	ICAL_BUILD=$(SPLIT_BUILD) ICAL_STAGE=$(SPLIT_STAGE) $(PNR) -exit scripts/setup_split.tcl 2>&1 \
	    | tee $(SPLIT_OUT).log | grep "^setup_split:"
	python3 scripts/setup_split.py $(SPLIT_OUT) --stages 3 | tee $(SPLIT_OUT).txt

flavour-trial:
	ICAL_BUILD=$(SPLIT_BUILD) ICAL_STAGE=$(SPLIT_STAGE) $(PNR) -exit scripts/flavour_trial.tcl 2>&1 \
	    | tee $(SPLIT_BUILD)/flavour_trial_$(SPLIT_STAGE).log | grep "^flavour_trial:"

# Cells that the layout flow adds, by cause
.PHONY: cell-causes worst-paths

cell-causes:
	python3 scripts/cell_causes.py --build build/$(TOP)

# Worst setup paths at SS and hold paths at FF of the ECO layout, on the
# open extractor's SPEF that make eco leaves, one corner a session
WORST_PATHS := build/$(TOP)/worst_paths.txt

worst-paths: $(WORST_PATHS)

$(WORST_PATHS): build/$(TOP)/eco.odb scripts/worst_paths.tcl
	rm -f build/$(TOP)/worst_paths_*.txt
	for corner in slow fast; do \
	  ICAL_CORNER=$$corner $(OPENROAD) -no_splash -threads $(TOOL_THREADS) -exit scripts/worst_paths.tcl 2>&1 \
	    | tee build/$(TOP)/worst_paths_$$corner.log | grep '^worst_paths:'; \
	  test -s build/$(TOP)/worst_paths_$$corner.txt; \
	done
	{ echo "# Written by make worst-paths (scripts/worst_paths.tcl) from build/$(TOP)/eco.def and eco.spef"; \
	  cat build/$(TOP)/worst_paths_slow.txt; echo; cat build/$(TOP)/worst_paths_fast.txt; } > $@
	cat $@

# Read-back of the hand-off SDC in a clean timer session, against sign-off's
# report (SIGNOFF_REPORT) where it is of the same layout and always against
# the views report
VIEWS_CHECK_FLAGS ?=

views-check: views
	python3 scripts/check_views.py --views build/$(TOP)/views --tables build/$(TOP)/views_report \
	  --out build/$(TOP)/views_check --signoff $(SIGNOFF_REPORT) \
	  --layout build/$(TOP)/eco.def $(FUNC_SDC) $(SHIFT_SDC) --jobs $(TOOL_THREADS) $(VIEWS_CHECK_FLAGS)

# Checks beyond sign-off
.PHONY: checks vt-check reset-check
VT_FILES ?= $(SYNTH_NETLIST) $(PLACED_DEF) $(wildcard build/$(TOP)/eco.def)

vt-check:
	python3 scripts/check_vt.py $(VT_FILES)

reset-check:
	python3 scripts/check_resets.py

checks: vt-check scan-check xprop-check reset-check

# Figures for the documents
# RUN names the whole sign-off run whose report is read, as runs/runs.csv
# lists it. The chain list must be that of the layout the run judged.
.PHONY: doc-figures
SIGNOFF_REPORT ?= build/signoff/$(TOP)/report.json

# The ECO's figures: make doc-figures RUN=NAME DOC_CONFIG=ical_eco1
DOC_CONFIG ?= $(TOP)
DOC_CHAINS ?= build/$(DOC_CONFIG)/scan_chains.txt
DOC_SYNTH ?= build/$(DOC_CONFIG)/synth/$(TOP).v
DOC_LAYOUT ?= build/$(DOC_CONFIG)/eco.def
DOC_LIMITS ?= signoff/$(DOC_CONFIG).limits.toml

doc-figures:
	@test -n "$(RUN)" || { echo "doc-figures: name the sign-off run, as in make doc-figures RUN=NAME"; exit 1; }
	python3 scripts/doc_figures.py --report $(SIGNOFF_REPORT) --run $(RUN) --limits $(DOC_LIMITS) \
	  --synth $(DOC_SYNTH) --layout $(DOC_LAYOUT) --chains $(DOC_CHAINS) --out doc/figures_signoff.rst

# Placement picture for the floorplan description
# It draws the layout as it stands, so the slices must be those of the
# same build.
.PHONY: floorplan-picture
PICTURE_DEF ?= build/$(TOP)/eco.def

floorplan-picture:
	@test -s $(PICTURE_DEF) || { echo "floorplan-picture: FAIL no $(PICTURE_DEF), build the layout first"; exit 1; }
	$(PYTHON_EXE) scripts/floorplan_picture.py --def $(PICTURE_DEF) --slices build/$(TOP)/slices.txt --out doc/floorplan.png

# Gate-level run times of a sign-off run
# Each run must stay under a third of the sign-off's 20-minute time-out.
.PHONY: gatesim-times
GATESIM_FOLDER ?= build/signoff/$(TOP)/gatesim

gatesim-times:
	python3 scripts/gatesim_times.py $(GATESIM_FOLDER) --timeout 1200 --max-share 0.3333
