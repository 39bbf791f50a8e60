# Layout stages

.PHONY: floorplan pdn scan_swap lanes place layout_checks

FLOW_DIR := build/$(TOP)
FLOW_COMMON := flow/settings.tcl flow/setup.tcl flow/wire_rc.tcl $(wildcard tools/hooks/*.tcl) $(FUNC_SDC)
FLOW_SETTINGS := $(PNR) $(FLOW_HOME)

# Stamps of each stage's own inputs
$(eval $(call content_stamp,$(FLOW_DIR)/floorplan.stamp,flow/floorplan.tcl flow/slices.tcl $(SYNTH_NETLIST) $(FLOW_COMMON),$(FLOW_SETTINGS)))
$(eval $(call content_stamp,$(FLOW_DIR)/pdn.stamp,flow/pdn.tcl $(FLOW_COMMON),$(FLOW_SETTINGS)))
$(eval $(call content_stamp,$(FLOW_DIR)/scan_swap.stamp,flow/scan_swap.tcl $(FLOW_COMMON),$(FLOW_SETTINGS)))
$(eval $(call content_stamp,$(FLOW_DIR)/lanes.stamp,flow/lanes.tcl flow/slices.tcl $(FLOW_COMMON),$(FLOW_SETTINGS)))
$(eval $(call content_stamp,$(FLOW_DIR)/place.stamp,flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON),$(FLOW_SETTINGS)))

# The floorplan's stamp sums the netlist, so it must exist first.
$(FLOW_DIR)/floorplan.stamp: $(SYNTH_NETLIST)

# run_stage STAGE
define run_stage
	$(PNR) -exit flow/$(1).tcl 2>&1 | tee $(FLOW_DIR)/$(1).log
	test -s $(FLOW_DIR)/$(1).odb
endef

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.stamp
	$(call run_stage,floorplan)

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.stamp $(FLOW_DIR)/floorplan.odb
	$(call run_stage,pdn)

$(FLOW_DIR)/scan_swap.odb: $(FLOW_DIR)/scan_swap.stamp $(FLOW_DIR)/pdn.odb
	$(call run_stage,scan_swap)

$(FLOW_DIR)/lanes.odb: $(FLOW_DIR)/lanes.stamp $(FLOW_DIR)/scan_swap.odb
	$(call run_stage,lanes)

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.stamp $(FLOW_DIR)/lanes.odb
	$(call run_stage,place)

floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
scan_swap: $(FLOW_DIR)/scan_swap.odb
lanes: $(FLOW_DIR)/lanes.odb
place: $(FLOW_DIR)/place.odb

# Checks of the floorplan and the placed lanes
layout_checks: $(FLOW_DIR)/floorplan.odb $(FLOW_DIR)/place.odb
	python3 scripts/check_floorplan.py --stage floorplan --slices $(FLOW_DIR)/slices.txt $(FLOW_DIR)/floorplan.def
	python3 scripts/check_floorplan.py --stage place --slices $(FLOW_DIR)/slices.txt --chains $(FLOW_DIR)/scan_chains.txt $(FLOW_DIR)/place.def
	python3 scripts/check_slices.py --slices $(FLOW_DIR)/slices.txt $(FLOW_DIR)/place.def
	ICAL_LAYOUT=$(FLOW_DIR)/place.odb $(PNR_EXE) -threads 2 -exit scripts/check_layout.tcl
