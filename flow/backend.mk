# Layout stages after placement

.PHONY: cts route final eco views picture

# ICAL_BUILD moves a trial run out of the main build folder
BACKEND_DIR := $(or $(ICAL_BUILD),$(FLOW_DIR))
export ICAL_BUILD
OPENROAD ?= openroad
PYTHON_EXE ?= python3
BACKEND_COMMON := $(FLOW_COMMON) $(SHIFT_SDC) scripts/clock_report.tcl

# Stamps of each stage's own inputs
$(eval $(call content_stamp,$(BACKEND_DIR)/cts.stamp,flow/cts.tcl $(BACKEND_COMMON),$(FLOW_SETTINGS) $(BACKEND_DIR)))
$(eval $(call content_stamp,$(BACKEND_DIR)/route.stamp,flow/route.tcl flow/vt_recovery.tcl $(BACKEND_COMMON),$(FLOW_SETTINGS) $(BACKEND_DIR)))
$(eval $(call content_stamp,$(BACKEND_DIR)/final.stamp,flow/final.tcl flow/extract.tcl flow/report.tcl scripts/def2gds.py scripts/layout_picture.tcl $(BACKEND_COMMON),$(FLOW_SETTINGS) $(OPENROAD) $(BACKEND_DIR)))
$(eval $(call content_stamp,$(BACKEND_DIR)/eco.stamp,flow/eco.tcl flow/extract.tcl flow/report.tcl scripts/def2gds.py $(BACKEND_COMMON),$(FLOW_SETTINGS) $(OPENROAD) $(BACKEND_DIR)))
$(eval $(call content_stamp,$(BACKEND_DIR)/views.stamp,flow/views.tcl flow/abstract.tcl $(BACKEND_COMMON),$(FLOW_SETTINGS) $(BACKEND_DIR)))

# run_backend STAGE
define run_backend
	$(PNR) -exit flow/$(1).tcl 2>&1 | tee $(BACKEND_DIR)/$(1).log
	test -s $(BACKEND_DIR)/$(1).odb
endef

# time_stage STAGE
# The routed stages are timed on OpenROAD's extraction, the one that sign-off
# runs, because the router's own reads about 15% more capacitance.
define time_stage
	ICAL_STAGE=$(1) $(OPENROAD) -no_splash -threads $(PNR_THREADS) -exit flow/extract.tcl 2>&1 | tee $(BACKEND_DIR)/extract_$(1).log
	test -s $(BACKEND_DIR)/$(1).spef
	ICAL_STAGE=$(1) $(PNR) -exit flow/report.tcl 2>&1 | tee $(BACKEND_DIR)/report_$(1).log
endef

# stream_gds DEF GDS
define stream_gds
	$(PYTHON_EXE) scripts/def2gds.py --def $(1) --out $(2) 2>&1 | tee -a $(BACKEND_DIR)/gds.log
	test -s $(2)
endef

$(BACKEND_DIR)/cts.odb: $(BACKEND_DIR)/cts.stamp $(BACKEND_DIR)/place.odb
	$(call run_backend,cts)

$(BACKEND_DIR)/route.odb: $(BACKEND_DIR)/route.stamp $(BACKEND_DIR)/cts.odb
	$(call run_backend,route)

$(BACKEND_DIR)/final.odb: $(BACKEND_DIR)/final.stamp $(BACKEND_DIR)/route.odb
	$(call run_backend,final)
	$(call time_stage,final)
	@rm -f $(BACKEND_DIR)/gds.log
	$(call stream_gds,$(BACKEND_DIR)/final.def,$(BACKEND_DIR)/final.gds)
	QT_QPA_PLATFORM=offscreen ICAL_DEF=$(BACKEND_DIR)/final.def ICAL_PICTURE=$(BACKEND_DIR)/layout.png \
	  $(OPENROAD) -no_init -exit scripts/layout_picture.tcl 2>&1 | tee $(BACKEND_DIR)/picture.log
	test -s $(BACKEND_DIR)/layout.png

# The ECO takes the routed design and its extraction, and writes eco.def and eco.gds
$(BACKEND_DIR)/eco.odb: $(BACKEND_DIR)/eco.stamp $(BACKEND_DIR)/final.odb
	$(call run_backend,eco)
	$(call time_stage,eco)
	$(call stream_gds,$(BACKEND_DIR)/eco.def,$(BACKEND_DIR)/eco.gds)
	QT_QPA_PLATFORM=offscreen ICAL_DEF=$(BACKEND_DIR)/eco.def ICAL_PICTURE=$(BACKEND_DIR)/layout.png \
	  $(OPENROAD) -no_init -exit scripts/layout_picture.tcl 2>&1 | tee $(BACKEND_DIR)/picture.log
	test -s $(BACKEND_DIR)/layout.png

# The timing views come from the open timer and extractor, the ones that
# sign-off runs, because the router's own extraction reads about 15% more
# capacitance and would put its port arcs apart from sign-off's timing.
$(BACKEND_DIR)/views/ical.lef: $(BACKEND_DIR)/views.stamp $(BACKEND_DIR)/eco.odb
	@rm -rf $(BACKEND_DIR)/views $(BACKEND_DIR)/views_report
	@mkdir -p $(BACKEND_DIR)/views $(BACKEND_DIR)/views_report
	$(PNR) -exit flow/abstract.tcl 2>&1 | tee $(BACKEND_DIR)/abstract.log
	cp $(BACKEND_DIR)/eco.gds $(BACKEND_DIR)/views/ical.gds
	for corner in slow fast; do \
	  ICAL_CORNER=$$corner $(OPENROAD) -no_splash -threads $(PNR_THREADS) -exit flow/views.tcl 2>&1 | tee $(BACKEND_DIR)/views_$$corner.log; \
	done
	test -s $(BACKEND_DIR)/views/ical_slow.lib
	test -s $(BACKEND_DIR)/views/ical_fast.lib
	test -s $(BACKEND_DIR)/views/ical.gds
	test -s $@

# Hand-off constraints, one SDC a mode, and the slack tables of each mode
# and corner that views-check expects
VIEW_MODES := func shift
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(BACKEND_DIR)/views/ical_$(mode).sdc)
VIEW_TABLES := $(foreach mode,$(VIEW_MODES),$(foreach corner,slow fast,$(BACKEND_DIR)/views_report/$(mode)_$(corner).tsv))

$(eval $(call content_stamp,$(BACKEND_DIR)/views_sdc.stamp,flow/views_sdc.tcl scripts/slack_table.tcl $(BACKEND_COMMON),$(FLOW_SETTINGS) $(BACKEND_DIR)))

$(VIEW_SDCS): $(BACKEND_DIR)/views/ical_%.sdc: $(BACKEND_DIR)/views_sdc.stamp $(BACKEND_DIR)/views/ical.lef
	ICAL_MODE=$* ICAL_CORNERS="slow fast" $(OPENROAD) -no_splash -threads $(PNR_THREADS) -exit flow/views_sdc.tcl 2>&1 | tee $(BACKEND_DIR)/views_sdc_$*.log
	test -s $@

$(VIEW_TABLES): $(BACKEND_DIR)/views_report/%.tsv: $(BACKEND_DIR)/views_sdc.stamp $(BACKEND_DIR)/views/ical.lef
	ICAL_MODE=$(word 1,$(subst _, ,$*)) ICAL_CORNERS=$(word 2,$(subst _, ,$*)) \
	  $(OPENROAD) -no_splash -threads $(PNR_THREADS) -exit flow/views_sdc.tcl 2>&1 | tee $(BACKEND_DIR)/views_report/$*.log
	test -s $@

cts: $(BACKEND_DIR)/cts.odb
route: $(BACKEND_DIR)/route.odb
final: $(BACKEND_DIR)/final.odb
eco: $(BACKEND_DIR)/eco.odb
views: $(BACKEND_DIR)/views/ical.lef $(VIEW_SDCS) $(VIEW_TABLES)
