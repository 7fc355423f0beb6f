# hand-off views of both levels
# Every view is written from the level's final database and GDS (FINAL_DIR_LEVEL, where the top's ECO writes
# release 1.2) and with the level's constraints (CONSTRAINTS_LEVEL). The partition comes first, because the
# top's constraints are written with its models.
VIEWS_HOME = build/views
VIEW_CORES ?= 2
VIEW_CORNERS = slow typ fast
VIEW_MODES = native legacy shift
CELL_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
SRAM_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
VIEW_LIBS_slow = $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_LIB_DIR)/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib
VIEW_LIBS_typ = $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(SRAM_LIB_DIR)/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib
VIEW_LIBS_fast = $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_LIB_DIR)/RM_IHPSG13_2P_256x16_c2_bm_bist_fast_1p32V_m55C.lib
PARTITION_HANDOFF = $(CURDIR)/$(VIEWS_HOME)/track_quad
# The models are written in sta sessions without the database, so each level's abstract comes with the layout
# views. The top's constraints are written with the partition's hand-off models.
VIEW_SETTINGS_track_quad = VIEW_ABSTRACT=1
VIEW_SETTINGS_deskew_top = BLOCK_SLOW_LIBS=$(PARTITION_HANDOFF)/track_quad_slow.lib \
  BLOCK_TYP_LIBS=$(PARTITION_HANDOFF)/track_quad_typ.lib BLOCK_FAST_LIBS=$(PARTITION_HANDOFF)/track_quad_fast.lib VIEW_ABSTRACT=1 \
  VIEW_STRAP_PINS=TopMetal1

# the views that each level must have
VIEW_FILES_track_quad = track_quad.gds track_quad.lef track_quad.v track_quad_power.v \
  $(foreach corner,$(VIEW_CORNERS),track_quad_$(corner).lib track_quad_$(corner)_early.lib track_quad_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),track_quad_$(mode).sdc)
VIEW_FILES_deskew_top = deskew_top.gds deskew_top.lef deskew_top.v deskew_top_power.v \
  $(foreach corner,$(VIEW_CORNERS),deskew_top_$(corner).spef \
    $(foreach mode,$(VIEW_MODES),deskew_top_$(mode)_$(corner).lib deskew_top_$(mode)_$(corner)_early.lib)) \
  $(foreach mode,$(VIEW_MODES),deskew_top_$(mode).sdc) deskew_top_insertion.txt

views views-% views-liberty-% views-insertion check-views-%: NUM_CORES = $(VIEW_CORES)

.PHONY: views views-% views-liberty-track_quad views-liberty-deskew_top views-insertion check-views-% check-views-fault \
  check-views-gds-fault check-models-deskew_top check-models-track_quad check-models-fault

views:
	$(MAKE) --no-print-directory views-track_quad
	$(MAKE) --no-print-directory views-deskew_top

define newline


endef

# $(1) level, $(2) log name, $(3) script, $(4) settings
define view_run
$(call ORFS,$(1)) VIEW_ODB=$(CURDIR)/$(FINAL_DIR_$(1))/$(1).odb VIEW_CONSTRAINTS=$(CURDIR)/$(CONSTRAINTS_$(1)) \
  VIEWS_DIR=$(CURDIR)/$(VIEWS_HOME)/$(1) $(VIEW_SETTINGS_$(1)) $(4) RUN_SCRIPT=$(CURDIR)/flow/common/$(3) \
  RUN_LOG_NAME_STEM=views_$(2) run > $(VIEWS_HOME)/$(1)/logs/$(2).log 2>&1 || \
  { tail -20 $(VIEWS_HOME)/$(1)/logs/$(2).log; echo "views: $(2) of $(1) failed"; exit 1; }
endef

# Each level: its GDS, netlists and parasitics, the constraints of each mode, the timing models and the abstract,
# the top's flat clock insertion, and the check of every view.
views-%:
	@test -s $(FINAL_DIR_$*)/$*.odb && test -s $(FINAL_DIR_$*)/$*.gds || \
	  { echo "views: $(FINAL_DIR_$*)/$*.odb or .gds is missing, make signoff builds both"; exit 1; }
	rm -rf $(VIEWS_HOME)/$* && mkdir -p $(VIEWS_HOME)/$*/logs
	cp $(FINAL_DIR_$*)/$*.gds $(VIEWS_HOME)/$*/$*.gds
	$(call view_run,$*,layout,views_layout.tcl)
	$(foreach mode,$(VIEW_MODES),$(call view_run,$*,sdc_$(mode),views_sdc.tcl,VIEW_MODE=$(mode))$(newline))
	$(MAKE) --no-print-directory views-liberty-$*
	$(if $(filter deskew_top,$*),$(MAKE) --no-print-directory views-insertion)
	$(MAKE) --no-print-directory check-views-$*

# hand-off netlists and parasitics at corner $(1) for a flat sta session: both levels, or the partition's alone
define flat_views_deskew_top
FLAT_LIBS="$(VIEW_LIBS_$(1))" FLAT_NETLISTS="$(PARTITION_HANDOFF)/track_quad.v $(VIEWS_HOME)/deskew_top/deskew_top.v" \
  FLAT_SPEF="{} $(VIEWS_HOME)/deskew_top/deskew_top_$(1).spef $(foreach quad,0 1 2 3,u_quad$(quad) $(PARTITION_HANDOFF)/track_quad_$(1).spef)" \
  FLAT_SRAM=RM_IHPSG13_2P_256x16_c2_bm_bist
endef
define flat_views_track_quad
FLAT_DESIGN=track_quad FLAT_LIBS="$(VIEW_LIBS_$(1))" FLAT_NETLISTS="$(PARTITION_HANDOFF)/track_quad.v" \
  FLAT_SPEF="{} $(PARTITION_HANDOFF)/track_quad_$(1).spef" FLAT_SRAM=RM_IHPSG13_2P_256x16_c2_bm_bist
endef
FLAT_LEVELS_deskew_top = 5
FLAT_LEVELS_track_quad = 1
flat_level = $(or $(1),deskew_top)

# $(1) mode, $(2) corner, $(3) log name, $(4) script and its settings, $(5) level, the top when empty
define flat_run
$(call flat_views_$(call flat_level,$(5)),$(2)) VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEWS_DIR=$(VIEWS_HOME)/$(call flat_level,$(5)) $(4) \
  > $(VIEWS_HOME)/$(call flat_level,$(5))/logs/$(3).log 2>&1 || \
  { tail -20 $(VIEWS_HOME)/$(call flat_level,$(5))/logs/$(3).log; echo "views: $(3) of $(call flat_level,$(5)) failed"; exit 1; }
awk '/^UNANNOTATED/ { levels++; if ($$3 || $$4) { print "views: $(3): nets without parasitics,", $$0; bad = 1 } } \
  END { if (levels != $(FLAT_LEVELS_$(call flat_level,$(5)))) print "views: $(3): annotation reported for", levels + 0, "of $(FLAT_LEVELS_$(call flat_level,$(5))) levels"; \
  exit bad || levels != $(FLAT_LEVELS_$(call flat_level,$(5))) }' $(VIEWS_HOME)/$(call flat_level,$(5))/logs/$(3).log
endef

# timing models
# Each level's models are written in sta from its hand-off netlist and parasitics, the top's with the
# partitions read flat, one mode and corner a session. write_timing_model sets the SDC's derates aside, so the
# block's OCV is put into early and late copies of the cells' Liberty (delay tables scaled) and of the parasitics
# (resistance scaled), which one scene reads as its min and max sides. The derates are read from the level's
# constraints. The model is written from that scene. The early model, which the chip reads for min analysis,
# takes its clock-to-output arcs from a second scene whose max side is the early copy with every input pin at the
# low end of its capacitance range, because write_timing_model writes those arcs from the late analysis alone.
# Every input carries the slew that the hand-off driving cell gives it at that corner, found in a session of its
# own. The partition has one model a corner for every mode, because its clock pins are the same in each. It reads
# the native constraints with scan_en left free, so the scan arcs stay in.
MODEL_OCV = build/model_ocv
OCV = $(PYTHON_EXE) flow/common/views_ocv.py
derate = $(shell awk '$$1 == "set_timing_derate" && $$2 == "-$(2)" { print $$3 }' $(CONSTRAINTS_$(1))/common.sdc | sort -u)
MODEL_PARTS_deskew_top = deskew_top track_quad
MODEL_PARTS_track_quad = track_quad
MODEL_SPEF_deskew_top = {} $(1)/deskew_top_$(2).spef $(foreach quad,0 1 2 3,u_quad$(quad) $(1)/track_quad_$(2).spef)
MODEL_SPEF_track_quad = {} $(1)/track_quad_$(2).spef
MODEL_NAME_deskew_top = deskew_top_$(1)_$(2)
MODEL_NAME_track_quad = track_quad_$(2)
MODEL_SETTINGS_track_quad = VIEW_SCAN_FREE=1

# $(1) level, $(2) corner
define ocv_copies
rm -rf $(MODEL_OCV)/$(1)/$(2) && mkdir -p $(MODEL_OCV)/$(1)/$(2)
$(foreach side,late early,
$(OCV) liberty $(word 1,$(VIEW_LIBS_$(2))) $(MODEL_OCV)/$(1)/$(2)/cells_$(side).lib --scale $(call derate,$(1),$(side)) --suffix _$(side)
$(OCV) liberty $(word 2,$(VIEW_LIBS_$(2))) $(MODEL_OCV)/$(1)/$(2)/sram_$(side).lib --scale $(call derate,$(1),$(side)) --suffix _$(side)
$(foreach part,$(MODEL_PARTS_$(1)),$(OCV) spef $(VIEWS_HOME)/$(part)/$(part)_$(2).spef $(MODEL_OCV)/$(1)/$(2)/$(part)_$(side).spef \
  --scale $(call derate,$(1),$(side))$(newline)))
$(OCV) liberty $(word 1,$(VIEW_LIBS_$(2))) $(MODEL_OCV)/$(1)/$(2)/cells_low.lib --scale $(call derate,$(1),early) --suffix _low \
  --lowest-capacitance
$(OCV) liberty $(word 2,$(VIEW_LIBS_$(2))) $(MODEL_OCV)/$(1)/$(2)/sram_low.lib --scale $(call derate,$(1),early) --suffix _low
$(call flat_run,native,$(2),slews_$(2),FLAT_SDC=$(CONSTRAINTS_$(1))/native.sdc VIEW_SLEWS=$(MODEL_OCV)/$(1)/$(2)/slews.tcl sta -no_init -no_splash -threads $(VIEW_CORES) -exit flow/common/views_port_slews.tcl,$(1))
endef

# $(1) level, $(2) corner, $(3) libraries of the max side, $(4) parasitics of the max side
define ocv_scene
FLAT_LIBS_MAX="$(MODEL_OCV)/$(1)/$(2)/cells_$(3).lib $(MODEL_OCV)/$(1)/$(2)/sram_$(3).lib" \
  FLAT_LIBS_MIN="$(MODEL_OCV)/$(1)/$(2)/cells_early.lib $(MODEL_OCV)/$(1)/$(2)/sram_early.lib" \
  FLAT_SPEF_MAX="$(call MODEL_SPEF_$(1),$(MODEL_OCV)/$(1)/$(2),$(4))" \
  FLAT_SPEF_MIN="$(call MODEL_SPEF_$(1),$(MODEL_OCV)/$(1)/$(2),early)" \
  VIEW_SLEWS=$(MODEL_OCV)/$(1)/$(2)/slews.tcl $(MODEL_SETTINGS_$(1))
endef

# $(1) level, $(2) mode, $(3) corner
define model_runs
$(call flat_run,$(2),$(3),liberty_$(2)_$(3),$(call ocv_scene,$(1),$(3),late,late) FLAT_SDC=$(CONSTRAINTS_$(1))/$(2).sdc VIEW_LIBRARY=$(call MODEL_NAME_$(1),$(2),$(3)) VIEW_MODEL=$(VIEWS_HOME)/$(1)/$(call MODEL_NAME_$(1),$(2),$(3)).lib sta -no_init -no_splash -threads $(VIEW_CORES) -exit flow/common/views_flat_model.tcl,$(1))
$(call flat_run,$(2),$(3),liberty_$(2)_$(3)_early,$(call ocv_scene,$(1),$(3),low,early) FLAT_SDC=$(CONSTRAINTS_$(1))/$(2).sdc VIEW_LIBRARY=$(call MODEL_NAME_$(1),$(2),$(3))_low VIEW_MODEL=$(MODEL_OCV)/$(1)/$(3)/early_arcs_$(2).lib sta -no_init -no_splash -threads $(VIEW_CORES) -exit flow/common/views_flat_model.tcl,$(1))
$(OCV) early-model $(VIEWS_HOME)/$(1)/$(call MODEL_NAME_$(1),$(2),$(3)).lib $(VIEWS_HOME)/$(1)/$(call MODEL_NAME_$(1),$(2),$(3))_early.lib \
  --early-arcs $(MODEL_OCV)/$(1)/$(3)/early_arcs_$(2).lib --name $(call MODEL_NAME_$(1),$(2),$(3))_early
endef

views-liberty-track_quad:
	$(foreach corner,$(VIEW_CORNERS),$(call ocv_copies,track_quad,$(corner))$(newline))
	$(foreach corner,$(VIEW_CORNERS),$(call model_runs,track_quad,native,$(corner))$(newline))

views-liberty-deskew_top:
	$(foreach corner,$(VIEW_CORNERS),$(call ocv_copies,deskew_top,$(corner))$(newline))
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call model_runs,deskew_top,$(mode),$(corner))$(newline)))

# clock insertion of the top, flat
# The top's hand-off SDC is read with both levels' netlists and parasitics, one mode and corner a session. The
# clocks of a mode are those that reach registers.
INSERTION_CLOCKS_native = clk_nat clk_trk clk_fmt clk_ring
INSERTION_CLOCKS_legacy = clk_leg clk_trk clk_fmt clk_ring
INSERTION_CLOCKS_shift = clk_nat clk_leg clk_scan
INSERTION = $(VIEWS_HOME)/deskew_top/deskew_top_insertion.txt

# $(1) mode, $(2) corner
define insertion_run
$(call flat_run,$(1),$(2),insertion_$(1)_$(2),FLAT_SDC=$(VIEWS_HOME)/deskew_top/deskew_top_$(1).sdc CLOCK_TREE_CLOCKS="$(INSERTION_CLOCKS_$(1))" sta -no_init -no_splash -threads $(VIEW_CORES) -exit scripts/clock_tree.tcl)
! grep -E '^CLOCK .* none none$$' $(VIEWS_HOME)/deskew_top/logs/insertion_$(1)_$(2).log
grep -E '^(SINKS|CLOCK) ' $(VIEWS_HOME)/deskew_top/logs/insertion_$(1)_$(2).log | sed 's/^/$(1) $(2) /' >> $(INSERTION)
endef

views-insertion:
	rm -f $(INSERTION)
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call insertion_run,$(mode),$(corner))$(newline)))
	cat $(INSERTION)

# check of every view
# Each mode's session reads the abstract, the netlists, the timing models and parasitics of all corners and that
# mode's constraints. The GDS is checked against the abstract, and the top's partition cell against the
# partition's own GDS.
CHECK_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef
CHECK_SETTINGS_track_quad = VIEW_OBSTRUCTED="Metal1 Metal2 Metal3 Metal4 Metal5"
CHECK_SETTINGS_deskew_top = VIEW_OBSTRUCTED="Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1" \
  CHECK_LEFS="$(CHECK_LEFS) $(PARTITION_HANDOFF)/track_quad.lef"
CHECK_PARTITION_deskew_top = $(PARTITION_HANDOFF)/track_quad_$(1).lib
VIEW_LIBERTY_track_quad = track_quad_$(2) track_quad_$(2)_early
VIEW_LIBERTY_deskew_top = deskew_top_$(1)_$(2) deskew_top_$(1)_$(2)_early
VIEW_CLOCKS_track_quad_native = clk_trk clk_fmt
VIEW_CLOCKS_track_quad_legacy = clk_trk clk_fmt
VIEW_CLOCKS_track_quad_shift = clk_trk clk_fmt
VIEW_CLOCKS_deskew_top_native = clk_nat clk_fmt clk_ring
VIEW_CLOCKS_deskew_top_legacy = clk_leg clk_fmt clk_ring
VIEW_CLOCKS_deskew_top_shift = clk_scan
VIEW_SDC_CLOCKS_track_quad_native = clk_trk clk_fmt
VIEW_SDC_CLOCKS_track_quad_legacy = clk_trk clk_fmt
VIEW_SDC_CLOCKS_track_quad_shift = clk_scan
VIEW_SDC_CLOCKS_deskew_top_native = clk_nat clk_leg clk_trk clk_fmt clk_ring
VIEW_SDC_CLOCKS_deskew_top_legacy = clk_nat clk_leg clk_trk clk_fmt clk_ring
VIEW_SDC_CLOCKS_deskew_top_shift = clk_nat clk_leg clk_scan
CHECK_VIEWS = $(VIEWS_HOME)
PARTITION_GDS_deskew_top = --partition $(PARTITION_HANDOFF)/track_quad.gds

# $(1) level, $(2) mode
define view_check
VIEW_DESIGN=$(1) VIEWS_DIR=$(CHECK_VIEWS)/$(1) VIEW_MODE=$(2) VIEW_FILES="$(VIEW_FILES_$(1))" CHECK_LEFS="$(CHECK_LEFS)" \
  VIEW_FREE=TopMetal2 VIEW_CLOCKS="$(VIEW_CLOCKS_$(1)_$(2))" VIEW_SDC_CLOCKS="$(VIEW_SDC_CLOCKS_$(1)_$(2))" \
  CHECK_LIBS_SLOW="$(VIEW_LIBS_slow) $(call CHECK_PARTITION_$(1),slow)" VIEW_LIBERTY_SLOW="$(call VIEW_LIBERTY_$(1),$(2),slow)" \
  CHECK_LIBS_TYP="$(VIEW_LIBS_typ) $(call CHECK_PARTITION_$(1),typ)" VIEW_LIBERTY_TYP="$(call VIEW_LIBERTY_$(1),$(2),typ)" \
  CHECK_LIBS_FAST="$(VIEW_LIBS_fast) $(call CHECK_PARTITION_$(1),fast)" VIEW_LIBERTY_FAST="$(call VIEW_LIBERTY_$(1),$(2),fast)" \
  $(CHECK_SETTINGS_$(1)) \
  openroad -no_init -no_splash -threads $(VIEW_CORES) -exit flow/common/views_check.tcl > $(CHECK_VIEWS)/$(1)/logs/check_$(2).log 2>&1; \
  status=$$?; grep -E '^(views|CHECK) ' $(CHECK_VIEWS)/$(1)/logs/check_$(2).log; \
  if grep -E '^\[(WARNING|ERROR) STA' $(CHECK_VIEWS)/$(1)/logs/check_$(2).log; then status=1; fi; \
  test $$status -eq 0 && grep -q '^CHECK views PASS' $(CHECK_VIEWS)/$(1)/logs/check_$(2).log
endef

check-views-%:
	mkdir -p $(CHECK_VIEWS)/$*/logs
	$(foreach mode,$(VIEW_MODES),$(call view_check,$*,$(mode))$(newline))
	$(PYTHON_EXE) flow/common/views_gds.py $(CHECK_VIEWS)/$*/$*.gds $(CHECK_VIEWS)/$*/$*.lef $* $(PARTITION_GDS_$*)

# The bad case takes det_error[5] out of a copy of the partition's abstract. The check must fail and name the pin.
VIEW_FAULT = build/views_fault
check-views-fault:
	rm -rf $(VIEW_FAULT) && mkdir -p $(VIEW_FAULT) && cp -r $(VIEWS_HOME)/track_quad $(VIEW_FAULT)/
	tests/cases/views_missing_pin.sh $(VIEW_FAULT)/track_quad/track_quad.lef
	$(MAKE) --no-print-directory check-views-track_quad CHECK_VIEWS=$(VIEW_FAULT) > $(VIEW_FAULT)/check.log 2>&1; \
	  status=$$?; grep -E '^(views FAIL|CHECK)' $(VIEW_FAULT)/check.log; echo "exit status $$status"; \
	  if [ $$status -ne 0 ] && grep -q '^CHECK views FAIL .*det_error\[5\]' $(VIEW_FAULT)/check.log; then \
	    echo "check-views-fault: the missing pin was caught"; \
	  else \
	    echo "check-views-fault: the missing pin was not caught"; exit 1; \
	  fi

# The second bad case merges the kit's cell GDS into a copy of the partition's GDS, as the top's merge did
# before it read the partition's shell. The check must fail on the cells that this defines twice.
check-views-gds-fault:
	rm -rf $(VIEW_FAULT) && mkdir -p $(VIEW_FAULT)
	cp $(VIEWS_HOME)/track_quad/track_quad.gds $(VIEW_FAULT)/
	$(PYTHON_EXE) tests/cases/gds_cell_twice.py $(VIEW_FAULT)/track_quad.gds $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds
	$(PYTHON_EXE) flow/common/views_gds.py $(VIEW_FAULT)/track_quad.gds $(VIEWS_HOME)/track_quad/track_quad.lef track_quad \
	  > $(VIEW_FAULT)/check.log 2>&1; \
	  status=$$?; cat $(VIEW_FAULT)/check.log; echo "exit status $$status"; \
	  if [ $$status -ne 0 ] && grep -q '^CHECK views-gds FAIL .* cells defined more than once' $(VIEW_FAULT)/check.log; then \
	    echo "check-views-gds-fault: the cells defined twice were caught"; \
	  else \
	    echo "check-views-gds-fault: the cells defined twice were not caught"; exit 1; \
# each level's timing models read as a cell
# Each mode and corner is timed three times: flat with the hand-off SDC, to find the reference registers' arrival,
# then the models in a wrapper and the flat design, both with the port constraints derived from that SDC. The
# partition's one model a corner is read against each mode's SDC. Two sessions run at once. MODEL_LEAVE_OUT names SDC commands that neither session reads, for a diagnosis.
MODEL_CHECK = build/checks/models
MODEL_LEAVE_OUT ?=
MODEL_CHECK_FLAGS ?=
model_check = $(CHECKS_PYTHON) scripts/check_models.py --views $(VIEWS_HOME) \
  $(foreach corner,$(VIEW_CORNERS),--liberty-$(corner) $(firstword $(VIEW_LIBS_$(corner)))) \
  --threads $(VIEW_CORES) --sessions 2 --leave-out "$(MODEL_LEAVE_OUT)"

check-models-deskew_top:
	$(model_check) --scratch $(MODEL_CHECK) $(MODEL_CHECK_FLAGS)

check-models-track_quad:
	$(model_check) --level track_quad --scratch $(MODEL_CHECK)_track_quad $(MODEL_CHECK_FLAGS)

# The bad case moves the setup arc of det_error[5] in a copy of the native slow model by 100 ps.
MODEL_FAULT = build/checks/faults/models
check-models-fault:
	rm -rf $(MODEL_FAULT) && mkdir -p $(MODEL_FAULT)
	$(CHECKS_PYTHON) tests/cases/models_shifted_arc.py $(VIEWS_HOME)/deskew_top/deskew_top_native_slow.lib \
	  $(MODEL_FAULT)/deskew_top_native_slow.lib
	cp $(VIEWS_HOME)/deskew_top/deskew_top_native_slow_early.lib $(MODEL_FAULT)/
	$(model_check) --models $(MODEL_FAULT) --modes native --corners slow \
	  --scratch $(MODEL_FAULT)/run > $(MODEL_FAULT)/check.log 2>&1; status=$$?; \
	  grep -E '^(over|FAIL|CHECK)' $(MODEL_FAULT)/check.log; echo "exit status $$status"; \
	  if [ $$status -ne 0 ] && grep -q '^CHECK models FAIL .*det_error\[5\] (setup_rising to clk_nat)' $(MODEL_FAULT)/check.log; then \
	    echo "check-models-fault: the moved arc was caught"; \
	  else \
	    echo "check-models-fault: the moved arc was not caught"; exit 1; \
	  fi
