FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
NUM_CORES ?= 8
export FLOW_HOME PDK_ROOT

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1)
RESULTS = build/$(1)/results/ihp-sg13g2/$(1)/base

.PHONY: synth-% floorplan-% place-% cts-% clean-% ci-flow check-floorplan check-floorplan-fault
.PRECIOUS: build/%/flow.sdc

# flow stages
# ORFS reads a copy of its SDC from the results folder, so it gets a one-line file that sources the mode's own.
build/%/flow.sdc: constraints/%/native.sdc
	mkdir -p build/$*
	echo "source $(CURDIR)/$<" > $@

synth-%: build/%/flow.sdc
	$(call ORFS,$*) synth
	$(call ORFS,$*) RUN_SCRIPT=$(CURDIR)/flow/common/cell_count.tcl RUN_LOG_NAME_STEM=cell_count run

floorplan-%: synth-%
	$(call ORFS,$*) floorplan

place-%: floorplan-%
	$(call ORFS,$*) place

cts-%: place-%
	$(call ORFS,$*) cts

clean-%:
	rm -rf build/$*/results build/$*/logs build/$*/objects build/$*/reports
