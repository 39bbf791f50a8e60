# Functional ECO 1 on release 1.1

.PHONY: eco1-src eco1-synth

# Patched copy of the sources
# The locked RTL, bench and data stay as they are. The ECO's copy is made
# afresh whenever a source or a patch changes.
ECO1_DIR := build/$(TOP)_eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch eco/model.patch eco/cases.patch)
ECO1_COPIED := $(RTL_FILES) $(wildcard tb/*) $(wildcard tests/cases/*) $(wildcard model/*.py model/*.ini model/*.txt model/tests/*.py)
ECO1_SRC_STAMP := $(ECO1_DIR)/src.stamp
ECO1_RTL_FILES := $(addprefix $(ECO1_SRC)/,$(RTL_FILES))

$(eval $(call content_stamp,$(ECO1_SRC_STAMP),$(ECO1_COPIED) $(ECO1_PATCHES),))

$(ECO1_SRC)/applied: $(ECO1_SRC_STAMP)
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)/tests
	@cp -r rtl tb model $(ECO1_SRC)/
	@cp -r tests/cases $(ECO1_SRC)/tests/
	@rm -rf $(ECO1_SRC)/model/__pycache__ $(ECO1_SRC)/model/tests/__pycache__
	@for patch in $(ECO1_PATCHES); do \
	  echo "eco1-src: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	@touch $@

eco1-src: $(ECO1_SRC)/applied

# Synthesis of the patched RTL
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_SYNTH_NETLIST := $(ECO1_SYNTH_DIR)/$(TOP).v
ECO1_SYNTH_STAMP := $(ECO1_SYNTH_DIR)/inputs.sha256

$(eval $(call content_stamp,$(ECO1_SYNTH_STAMP),$(RTL_FILES) $(ECO1_PATCHES) $(FUNC_SDC) tools/synth.tcl,$(SYNTH_VERSION) $(SLOW_LIBS)))

$(ECO1_SYNTH_NETLIST): RTL_FILES := $(ECO1_RTL_FILES)
$(ECO1_SYNTH_NETLIST): $(ECO1_SYNTH_STAMP) $(ECO1_SRC)/applied
	$(call run_synth,$(ECO1_SYNTH_DIR),)

eco1-synth: $(ECO1_SYNTH_NETLIST)

# Expected data of the ECO
# The bench's vectors are written again by the ECO's model, and eco/cases.patch
# holds their difference from the locked ones.
ECO1_CASES := $(ECO1_DIR)/cases

.PHONY: eco1-cases
eco1-cases: $(ECO1_SRC)/applied
	@rm -rf $(ECO1_CASES) && mkdir -p $(ECO1_CASES)
	python3 $(ECO1_SRC)/model/make_vectors.py --slots $(EST_SLOTS) --out $(ECO1_CASES)
	@rm -f eco/cases.patch.new
	@for file in $$(cd tests/cases && ls); do \
	  diff -u --label a/tests/cases/$$file --label b/tests/cases/$$file tests/cases/$$file $(ECO1_CASES)/$$file >> eco/cases.patch.new || true; \
	done
	@if [ -s eco/cases.patch.new ]; then mv eco/cases.patch.new eco/cases.patch; else rm -f eco/cases.patch.new eco/cases.patch; fi
	@echo "eco1-cases: $$(grep -c '^+++' eco/cases.patch 2>/dev/null || echo 0) files of expected data differ from the locked ones"
