FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
NUM_CORES ?= 8
PYTHON_EXE ?= python3
export FLOW_HOME PDK_ROOT

# ORFS runs its steps one after another: under a parallel make its floorplan steps race.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1)
RESULTS = build/$(1)/results/ihp-sg13g2/$(1)/base

include mk/stamps.mk

# Each level's final database and GDS and its constraints, as the views and the project's checks read them.
FINAL_DIR_track_quad = build/track_quad/final
FINAL_DIR_deskew_top = build/deskew_top/final
CONSTRAINTS_track_quad = constraints/track_quad
CONSTRAINTS_deskew_top = constraints/deskew_top

.PHONY: synth-% floorplan-% place-% cts-% route-% eco-% final-% clean-% slack-gap-% ci-flow check-floorplan check-floorplan-fault ci ci-function
.PRECIOUS: build/%/flow.sdc

# flow stages
# ORFS reads a copy of its SDC from the results folder, so it gets a short file that sources the native
# mode's own. flow_scan leaves scan_en free in the flow, so that shift paths get hold repair.
build/%/flow.sdc: constraints/%/native.sdc constraints/%/functional.sdc constraints/%/common.sdc
	mkdir -p build/$*
	printf 'set ::flow_scan 1\nsource $(CURDIR)/$<\n' > $@

# Each stage asks its stamp first (mk/stamps.mk) and runs only when that exits with 1.
synth-%: build/%/flow.sdc
	scripts/stamp.sh current $* synth || { test $$? = 1 && \
	  $(call ORFS,$*) synth && \
	  $(call ORFS,$*) RUN_SCRIPT=$(CURDIR)/flow/common/cell_count.tcl RUN_LOG_NAME_STEM=cell_count run && \
	  scripts/stamp.sh done $* synth; }

# cells and area of any stage, for the run table
COUNT_STAGE ?= 3_place
count-%:
	$(call ORFS,$*) COUNT_STAGE=$(COUNT_STAGE) RUN_SCRIPT=$(CURDIR)/flow/common/cell_count.tcl \
	  RUN_LOG_NAME_STEM=cell_count_$(COUNT_STAGE) run | grep -E '^(logic|all|macros)'

floorplan-%: synth-%
	scripts/stamp.sh current $* floorplan || { test $$? = 1 && \
	  $(call ORFS,$*) floorplan && \
	  scripts/stamp.sh done $* floorplan; }

place-%: floorplan-%
	scripts/stamp.sh current $* place || { test $$? = 1 && \
	  $(call ORFS,$*) place && \
	  scripts/stamp.sh done $* place; }

# Both levels also repair hold with shift mode read beside the native one, in a session of its own. The top's
# scan ports count there from the register that a session of shift mode alone chooses first.
SHIFT_MODE_LEVELS = deskew_top track_quad
SHIFT_REFERENCE_LEVELS = deskew_top
shift_reference = $(if $(filter $(1),$(SHIFT_REFERENCE_LEVELS)),SHIFT_REFERENCE=$(CURDIR)/$(call RESULTS,$(1))/4_shift_reference.txt)
cts-%: place-%
	scripts/stamp.sh current $* cts || { test $$? = 1 && \
	  $(call ORFS,$*) cts && \
	  $(if $(filter $*,$(SHIFT_REFERENCE_LEVELS)),$(call ORFS,$*) $(call shift_reference,$*) \
	    RUN_SCRIPT=$(CURDIR)/flow/deskew_top/shift_reference.tcl RUN_LOG_NAME_STEM=4_2_shift_reference run &&) \
	  $(if $(filter $*,$(SHIFT_MODE_LEVELS)),$(call ORFS,$*) $(call shift_reference,$*) \
	    RUN_SCRIPT=$(CURDIR)/flow/common/shift_mode.tcl RUN_LOG_NAME_STEM=4_3_shift_mode run &&) \
	  scripts/stamp.sh done $* cts; }

route-%: cts-%
	scripts/stamp.sh current $* route || { test $$? = 1 && \
	  $(call ORFS,$*) route && \
	  scripts/stamp.sh done $* route; }

# ECO round on the routed database
# It reads the route's own result (5_3_fillcell.odb) and writes 5_route.odb, which the finish stage reads, so
# a fresh route always passes through it.
eco-%: route-%
	scripts/stamp.sh current $* eco || { test $$? = 1 && \
	  $(call ORFS,$*) RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run && \
	  scripts/stamp.sh done $* eco; }

# The top's GDS merge reads the partition through a shell of its GDS (flow/deskew_top/config.mk).
KIT_GDS = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x16_c2_bm_bist.gds
PARTITION_SHELL = $(PYTHON_EXE) flow/common/gds_shell.py build/track_quad/final/track_quad.gds \
  build/track_quad/final/track_quad_shell.gds --kit $(KIT_GDS)

# The sign-off configurations read the synthesized netlist, the final database and the GDS from fixed places.
# A kept finish stage is not passed to ORFS, whose GDS merge depends on a phony target and would run again.
final-%: eco-%
	scripts/stamp.sh current $* finish || { test $$? = 1 && \
	  $(if $(filter deskew_top,$*),$(PARTITION_SHELL) &&) \
	  $(call ORFS,$*) finish && \
	  mkdir -p build/$*/final build/$*/synth && \
	  cp $(call RESULTS,$*)/6_final.odb build/$*/final/$*.odb && \
	  cp $(call RESULTS,$*)/6_final.gds build/$*/final/$*.gds && \
	  cp $(call RESULTS,$*)/1_2_yosys.v build/$*/synth/$*.v && \
	  scripts/stamp.sh done $* finish; }

clean-%:
	rm -rf build/$*/results build/$*/logs build/$*/objects build/$*/reports build/$*/stamps

# partition views for the top
# Each corner's Liberty is written in a session of its own, because a session with several corners gives
# every view the slow corner's clock-to-output. The views come from the routed partition with its extracted
# parasitics; CI writes them from the placed one, whose arcs are estimates.
VIEW_SOURCE ?= 6_final
VIEW_STAGE = $(or $(word 2,$(subst :, ,$(filter $(VIEW_SOURCE):%,3_place:place 4_cts:cts 6_final:final))),final)
abstract-%:
	$(MAKE) --no-print-directory $(VIEW_STAGE)-$*
	scripts/stamp.sh current $* abstract || { test $$? = 1 && \
	  for corner in slow typ fast; do \
	    $(call ORFS,$*) VIEW_SOURCE=$(VIEW_SOURCE) VIEW_CORNER=$$corner CORNERS=$$corner VIEWS_DIR=$(CURDIR)/build/$*/views \
	      RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$$corner run || exit 1; \
	  done && \
	  scripts/stamp.sh done $* abstract; }

# The top reads the partition as a macro, so its synthesis needs the partition's views.
build/track_quad/views/track_quad.lef:
	$(MAKE) --no-print-directory abstract-track_quad

synth-deskew_top: build/track_quad/views/track_quad.lef

# area that a level gains after placement, by class of cell
AREA_FROM ?= 3_place
AREA_TO ?= 6_final
area-added-%:
	AREA_BEFORE=$(call RESULTS,$*)/$(AREA_FROM).odb AREA_AFTER=$(call RESULTS,$*)/$(AREA_TO).odb \
	  openroad -no_init -no_splash -threads 1 -exit flow/common/area_added.tcl

# the flow's final setup and hold against the sign-off run's, one difference of reading at a time
slack-gap-%:
	$(call ORFS,$*) GAP_SIGNOFF=$(CURDIR)/build/signoff/$* RUN_SCRIPT=$(CURDIR)/flow/common/slack_gap.tcl \
	  RUN_LOG_NAME_STEM=slack_gap run | grep -E '^gap '

# hold cells that the modes in HOLD_MODES call for on the tree database, once its own are taken out
HOLD_MODES ?= native
HOLD_ODB ?=
hold-need-%:
	$(call ORFS,$*) HOLD_ODB=$(abspath $(or $(HOLD_ODB),$(call RESULTS,$*)/4_cts.odb)) HOLD_MODES="$(HOLD_MODES)" $(call shift_reference,$*) \
	  RUN_SCRIPT=$(CURDIR)/flow/common/hold_need.tcl RUN_LOG_NAME_STEM=hold_need run | grep -E '^(hold|worst)'

# floorplan and scan targets
CHECK_STAGE ?= 3_place
check-floorplan-%:
	$(call ORFS,$*) CHECK_ODB=$(CURDIR)/$(call RESULTS,$*)/$(CHECK_STAGE).odb \
	  RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan run

# The bad case turns one SRAM and moves one detector pin, and the check must name both.
check-floorplan-fault:
	$(call ORFS,track_quad) CHECK_ODB=$(CURDIR)/$(call RESULTS,track_quad)/$(CHECK_STAGE).odb \
	  CHECK_EDIT=$(CURDIR)/tests/cases/floorplan_bad_sram_and_pin.tcl \
	  RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_fault run \
	  > build/track_quad/check_floorplan_fault.log 2>&1; \
	  status=$$?; cat build/track_quad/check_floorplan_fault.log | grep -E '^(PASS|FAIL)'; \
	  test $$status -ne 0 && grep -q '^FAIL sram_orientation' build/track_quad/check_floorplan_fault.log && \
	  grep -q '^FAIL pin_sides' build/track_quad/check_floorplan_fault.log && \
	  echo "check-floorplan-fault: the bad floorplan was caught"

# continuous integration: the partition through placement
# Placement is run to its end, global placement and legalization, so that keep-outs are judged on legal cells.
PLACED = $(CURDIR)/$(call RESULTS,track_quad)/3_place.odb
# From a clean folder ORFS finds no rule for the floorplan's SDC unless synthesis and floorplan are made first.
ci-flow: build/track_quad/flow.sdc
	$(MAKE) --no-print-directory place-track_quad
	for mode in native legacy shift; do \
	  $(call ORFS,track_quad) CHECK_ODB=$(PLACED) CHECK_MODE=$$mode RUN_SCRIPT=$(CURDIR)/flow/common/ci_checks.tcl \
	    RUN_LOG_NAME_STEM=ci_$$mode run > build/track_quad/ci_$$mode.log 2>&1; status=$$?; \
	  grep -E '^ci |^Warning|WARNING STA' build/track_quad/ci_$$mode.log; \
	  if [ $$status -ne 0 ]; then echo "ci-flow: $$mode failed"; exit 1; fi; \
	  if grep -E 'WARNING STA-[0-9]+\].* not found' build/track_quad/ci_$$mode.log; then \
	    echo "ci-flow: a constraint of $$mode matches nothing"; exit 1; fi; \
	done
	$(call ORFS,track_quad) CHECK_ODB=$(CURDIR)/$(call RESULTS,track_quad)/2_floorplan.odb \
	  RUN_SCRIPT=$(CURDIR)/flow/common/ci_grid.tcl RUN_LOG_NAME_STEM=ci_grid run > build/track_quad/ci_grid.log 2>&1 \
	  || { grep -E '^ci|ERROR' build/track_quad/ci_grid.log; echo "ci-flow: supply grid open"; exit 1; }
	grep '^ci' build/track_quad/ci_grid.log
	$(MAKE) --no-print-directory check-floorplan-track_quad CHECK_STAGE=3_place
	$(MAKE) --no-print-directory abstract-track_quad VIEW_SOURCE=3_place
	$(MAKE) --no-print-directory synth-deskew_top
	$(MAKE) --no-print-directory early-deskew_top EARLY_INPUT=1_2_yosys.v
	$(MAKE) --no-print-directory early-track_quad

# the sign-off command's early checks on a placed level, or on its synthesized netlist
EARLY_INPUT ?= 3_place.odb
EARLY_PATH ?= $(call RESULTS,$*)/$(EARLY_INPUT)
early-%:
	signoff run signoff/$*.toml --early $(EARLY_PATH) --out build/signoff-early-$* \
	  > build/$*/signoff_early.log 2>&1; status=$$?; tail -20 build/$*/signoff_early.log; \
	  test $$status -eq 0 && ! grep -q '^SIGNOFF FAIL' build/$*/signoff_early.log

# timing of a stage at one corner and mode
TIMING_STAGE ?= 3_place
TIMING_CORNER ?= slow
timing-%:
	for mode in native legacy shift; do \
	  $(call ORFS,$*) TIMING_ODB=$(CURDIR)/$(call RESULTS,$*)/$(TIMING_STAGE).odb TIMING_MODE=$$mode \
	    TIMING_CORNER=$(TIMING_CORNER) RUN_SCRIPT=$(CURDIR)/flow/common/timing.tcl RUN_LOG_NAME_STEM=timing_$$mode run \
	    | grep -E '^(native|legacy|shift|path|Error)' || exit 1; \
	done

# pictures of the placed and routed layouts
PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef \
  $(wildcard $(CURDIR)/build/track_quad/views/track_quad.lef)
picture-%:
	mkdir -p build/$*/picture doc/images
	$(call ORFS,$*) PICTURE_ODB=$(CURDIR)/$(call RESULTS,$*)/3_place.odb PICTURE_DEF=$(CURDIR)/build/$*/picture/placed.def \
	  RUN_SCRIPT=$(CURDIR)/flow/common/picture.tcl RUN_LOG_NAME_STEM=picture run > /dev/null
	$(PYTHON_EXE) flow/common/picture.py build/$*/picture/placed.def doc/images/$*_placed.png placed $(PICTURE_LEFS)

routed-picture-%:
	mkdir -p build/$*/picture doc/images
	$(call ORFS,$*) PICTURE_ODB=$(CURDIR)/$(FINAL_DIR_$*)/$*.odb PICTURE_DEF=$(CURDIR)/build/$*/picture/routed.def \
	  RUN_SCRIPT=$(CURDIR)/flow/common/picture.tcl RUN_LOG_NAME_STEM=routed_picture run > /dev/null
	$(PYTHON_EXE) flow/common/picture.py build/$*/picture/routed.def doc/images/$*_routed.png routed $(PICTURE_LEFS)

gds-picture-%:
	mkdir -p doc/images
	$(PYTHON_EXE) flow/common/picture.py $(FINAL_DIR_$*)/$*.gds doc/images/$*_layout.png gds

# bench and simulation
# The partition is tested where it stands, by the top's bench, and each level draws its own mutants.
bench-%:
	mkdir -p build/ci
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants --out build/ci/function-$* \
	  > build/ci/function-$*.log 2>&1; status=$$?; grep -E '^(PASS|FAIL|SIGNOFF|figures)|^ +(fail|note: survivor)' build/ci/function-$*.log; \
	  test $$status -eq 0

ci-function: bench-deskew_top bench-track_quad

# continuous integration
ci:
	$(MAKE) --no-print-directory -j3 ci-function ci-flow
	$(MAKE) --no-print-directory check-floorplan-fault
	$(MAKE) --no-print-directory check-pin-order-fault
	$(MAKE) --no-print-directory check-antennas-fault


# sign-off
# Every level is rebuilt to GDS and judged, the partition first, because the top reads its views and its
# run. The partition's run goes on beside the top's build, which needs only its views. A failing level does
# not stop the rest, and the target fails at the end if any step failed. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv from the run.
SIGNOFF_JOBS_track_quad ?= 6
SIGNOFF_JOBS_deskew_top ?= 8
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-%
signoff-%:
	mkdir -p build/signoff
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS_$*) --out build/signoff/$* $(SIGNOFF_FLAGS) > build/signoff/$*.log 2>&1; status=$$?; \
	  tail -40 build/signoff/$*.log; test $$status -eq 0 && ! grep -q '^SIGNOFF FAIL' build/signoff/$*.log

signoff:
	failed=""; mkdir -p build/signoff; \
	$(MAKE) --no-print-directory final-track_quad || failed="$$failed final-track_quad"; \
	$(MAKE) --no-print-directory abstract-track_quad || failed="$$failed abstract-track_quad"; \
	$(MAKE) --no-print-directory signoff-track_quad > build/signoff/track_quad.make.log 2>&1 & partition=$$!; \
	$(MAKE) --no-print-directory final-deskew_top || failed="$$failed final-deskew_top"; \
	wait $$partition || failed="$$failed signoff-track_quad"; cat build/signoff/track_quad.make.log; \
	$(MAKE) --no-print-directory signoff-deskew_top || failed="$$failed signoff-deskew_top"; \
	$(MAKE) --no-print-directory checks || failed="$$failed checks"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level built and judged, and the project's checks passed"

include mk/checks.mk
include mk/integration.mk
include mk/views.mk
include mk/power.mk

# documents

# excerpt of the routed top around the spare group below the clock mux: spares red, the clock mux's cells blue
spare-picture:
	mkdir -p build/deskew_top/picture doc/images
	$(call ORFS,deskew_top) PICTURE_ODB=$(CURDIR)/$(FINAL_DIR_deskew_top)/deskew_top.odb \
	  PICTURE_WINDOW="1370 1385 1490 1425" PICTURE_BOXES=$(CURDIR)/build/deskew_top/picture/spares.txt \
	  RUN_SCRIPT=$(CURDIR)/flow/common/spare_picture.tcl RUN_LOG_NAME_STEM=spare_picture run > /dev/null
	$(PYTHON_EXE) flow/common/spare_picture.py build/deskew_top/picture/spares.txt doc/images/deskew_top_spares.png
