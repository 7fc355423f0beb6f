# own checks that make signoff runs after the command
# Each check prints one line per item and ends with CHECK NAME PASS or CHECK NAME FAIL REASON. Inputs are make
# variables, so the same checks run on the synthesized, placed and final netlists and databases.
CHECKS_PYTHON ?= python3
CHECK_NAMES = four-state clock-mux clock-mux-return clock-mux-timed clock-mux-return-timed clock-start \
  clock-start-timed loop-latency scan-shift clock-tree floorplan-targets flat-timing antennas
FAULT_DIR = build/checks/faults

# the most advanced view of a level: the sign-off netlist, the flow's latest database, or the synthesized netlist
level_base = build/$(1)/results/ihp-sg13g2/$(1)/base
newest_database = $(firstword $(wildcard $(FINAL_DIR_$(1))/$(1).odb $(call level_base,$(1))/6_final.odb \
  $(call level_base,$(1))/5_route.odb \
  $(call level_base,$(1))/4_cts.odb $(call level_base,$(1))/3_place.odb))
newest_netlist = $(firstword $(wildcard build/signoff/$(1)/layout/final.v) $(call newest_database,$(1)) \
  $(call level_base,$(1))/1_2_yosys.v)
PARTITION_LIB ?= build/track_quad/views/track_quad_typ.lib

# A fault target passes only when its check failed on the bad input and named the expected cause.
# $(1) check, $(2) text of the reason, $(3) command
define expect_failure
	mkdir -p $(FAULT_DIR)
	$(3) > $(FAULT_DIR)/$(1).log 2>&1; status=$$?; cat $(FAULT_DIR)/$(1).log; \
	if [ $$status -ne 0 ] && grep -q '^CHECK $(1) FAIL .*$(2)' $(FAULT_DIR)/$(1).log; then \
	  echo "check-$(1)-fault: the check failed on the bad input"; \
	else \
	  echo "check-$(1)-fault: the check did not fail on the bad input as expected"; exit 1; \
	fi
endef

.PHONY: checks floorplan-figures $(addprefix check-,$(CHECK_NAMES)) $(addsuffix -fault,$(addprefix check-,$(CHECK_NAMES)))

checks:
	@failed=""; \
	for name in $(CHECK_NAMES); do \
	  $(MAKE) --no-print-directory check-$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks passed: $(CHECK_NAMES)"

# four-state simulation of the RTL
# It reads the design file that the top's release configuration names, so it follows the RTL that the
# release is built from.
RELEASE = $(shell sed -n 's/^release = "\(.*\)"/\1/p' signoff/deskew_top.toml)
FOUR_STATE_ROOT ?= .
FOUR_STATE_DESIGN ?= $(shell sed -n 's/^design = "\(.*\)"/\1/p' signoff/deskew_top_release_$(RELEASE).toml)
check-four-state:
	test -n "$(FOUR_STATE_DESIGN)" || { echo "CHECK four-state FAIL no design file named for release $(RELEASE)"; exit 1; }
	$(CHECKS_PYTHON) scripts/check_four_state.py --root $(FOUR_STATE_ROOT) --design $(FOUR_STATE_DESIGN)

# The bad case leaves det_locked out of its port flops' reset.
check-four-state-fault:
	rm -rf $(FAULT_DIR)/four_state && mkdir -p $(FAULT_DIR)/four_state
	cp -r design.json rtl $(FAULT_DIR)/four_state/
	patch -s -p1 -d $(FAULT_DIR)/four_state < tests/cases/four_state_locked_without_reset.patch
	$(call expect_failure,four-state,det_locked,$(MAKE) --no-print-directory check-four-state \
	  FOUR_STATE_ROOT=$(FAULT_DIR)/four_state FOUR_STATE_DESIGN=design.json)

# clock mux in netlist simulation
CLOCK_MUX_INPUT ?= $(call newest_netlist,deskew_top)
check-clock-mux:
	$(CHECKS_PYTHON) scripts/check_clock_mux.py --input $(CLOCK_MUX_INPUT) --partition-lib $(PARTITION_LIB)

# The bad case makes the native clock gate a plain AND gate, which cuts a pulse when the enable falls.
check-clock-mux-fault:
	$(CHECKS_PYTHON) tests/cases/clock_mux_plain_and_gate.py $(CLOCK_MUX_INPUT) $(FAULT_DIR)/clock_mux \
	  $(FAULT_DIR)/clock_mux/bad.v
	$(call expect_failure,clock-mux,pulse of,$(CHECKS_PYTHON) scripts/check_clock_mux.py \
	  --input $(FAULT_DIR)/clock_mux/bad.v --partition-lib $(PARTITION_LIB) --scratch $(FAULT_DIR)/clock_mux/run)

# clock mux in netlist simulation, with a select that returns during a switch
# The check takes the held form of the cut when the netlist has u_select_hold.
CLOCK_MUX_RETURN_INPUT ?= $(CLOCK_MUX_INPUT)
check-clock-mux-return:
	$(CHECKS_PYTHON) scripts/check_clock_mux_return.py --input $(CLOCK_MUX_RETURN_INPUT) --partition-lib $(PARTITION_LIB)

# clock mux in netlist simulation with the SDF delays of the slow and fast corners, at the mux output and sinks
# The SDF is written from the sign-off netlist and its own parasitics, so both default to the sign-off run's. The
# constraints must be those that the netlist was built with, because they name the merge gate's output pin.
CLOCK_MUX_TIMED_INPUT ?= build/signoff/deskew_top/layout/final.v
CLOCK_MUX_TIMED_PARASITICS ?= build/signoff/deskew_top/parasitics
CLOCK_MUX_TIMED_VIEWS ?= build/track_quad/views
CLOCK_MUX_TIMED_CONSTRAINTS ?= $(CONSTRAINTS_deskew_top)
check-clock-mux-timed:
	$(CHECKS_PYTHON) scripts/check_clock_mux_timed.py --input $(CLOCK_MUX_TIMED_INPUT) \
	  --parasitics $(CLOCK_MUX_TIMED_PARASITICS) --partition-views $(CLOCK_MUX_TIMED_VIEWS) \
	  --constraints $(CLOCK_MUX_TIMED_CONSTRAINTS)

# The bad case is the one of check-clock-mux-fault, timed. It must fail on a pulse under 1 ns, its own cause,
# since the design itself misses the limit by a few tens of ps.
check-clock-mux-timed-fault:
	$(CHECKS_PYTHON) tests/cases/clock_mux_plain_and_gate.py $(CLOCK_MUX_TIMED_INPUT) $(FAULT_DIR)/clock_mux_timed \
	  $(FAULT_DIR)/clock_mux_timed/bad.v
	$(call expect_failure,clock-mux-timed,pulse of 0\.,$(CHECKS_PYTHON) scripts/check_clock_mux_timed.py \
	  --input $(FAULT_DIR)/clock_mux_timed/bad.v --parasitics $(CLOCK_MUX_TIMED_PARASITICS) \
	  --partition-views $(CLOCK_MUX_TIMED_VIEWS) --constraints $(CLOCK_MUX_TIMED_CONSTRAINTS) \
	  --scratch $(FAULT_DIR)/clock_mux_timed/run)

# the returning select with the SDF delays of both corners, on the inputs of check-clock-mux-timed
# A pulse between 3.0 ns and the specification's 3.75 ns is the known duty-cycle miss of check-clock-mux-timed, so
# it is printed and fails only there.
check-clock-mux-return-timed:
	$(CHECKS_PYTHON) scripts/check_clock_mux_return_timed.py --input $(CLOCK_MUX_TIMED_INPUT) \
	  --parasitics $(CLOCK_MUX_TIMED_PARASITICS) --partition-views $(CLOCK_MUX_TIMED_VIEWS) \
	  --constraints $(CLOCK_MUX_TIMED_CONSTRAINTS)

# clock mux in netlist simulation, with one pad clock starting after the release of rst_trk_n
CLOCK_START_INPUT ?= $(CLOCK_MUX_INPUT)
check-clock-start:
	$(CHECKS_PYTHON) scripts/check_clock_start.py --input $(CLOCK_START_INPUT) --partition-lib $(PARTITION_LIB)

# The bad case is the netlist with the native busy flag leaving reset at 0 (review finding Y3). A netlist that
# already has that flag is copied unchanged.
check-clock-start-fault:
	$(CHECKS_PYTHON) tests/cases/clock_start_busy_flag.py unfixed $(CLOCK_START_INPUT) $(FAULT_DIR)/clock_start \
	  $(FAULT_DIR)/clock_start/bad.v
	$(call expect_failure,clock-start,both gated clocks high at once in [1-9],$(CHECKS_PYTHON) \
	  scripts/check_clock_start.py --input $(FAULT_DIR)/clock_start/bad.v --partition-lib $(PARTITION_LIB) \
	  --scratch $(FAULT_DIR)/clock_start/run)

# the late pad clock with the SDF delays of both corners, on the inputs of check-clock-mux-timed
# As in check-clock-mux-return-timed, a pulse between 3.0 ns and the specification's 3.75 ns is printed and fails
# only there.
check-clock-start-timed:
	$(CHECKS_PYTHON) scripts/check_clock_start_timed.py --input $(CLOCK_MUX_TIMED_INPUT) \
	  --parasitics $(CLOCK_MUX_TIMED_PARASITICS) --partition-views $(CLOCK_MUX_TIMED_VIEWS) \
	  --constraints $(CLOCK_MUX_TIMED_CONSTRAINTS)

# The bad case is that of check-clock-start-fault, with the parasitics of the changed nets moved along.
check-clock-start-timed-fault:
	$(CHECKS_PYTHON) tests/cases/clock_start_busy_flag.py unfixed $(CLOCK_MUX_TIMED_INPUT) \
	  $(FAULT_DIR)/clock_start_timed $(FAULT_DIR)/clock_start_timed/bad.v \
	  --parasitics $(CLOCK_MUX_TIMED_PARASITICS) --parasitics-out $(FAULT_DIR)/clock_start_timed/parasitics
	$(call expect_failure,clock-start-timed,both gated clocks high at once in [1-9],$(CHECKS_PYTHON) \
	  scripts/check_clock_start_timed.py --input $(FAULT_DIR)/clock_start_timed/bad.v \
	  --parasitics $(FAULT_DIR)/clock_start_timed/parasitics --partition-views $(CLOCK_MUX_TIMED_VIEWS) \
	  --constraints $(CLOCK_MUX_TIMED_CONSTRAINTS) --scratch $(FAULT_DIR)/clock_start_timed/run)

# loop latency, by simulation of the partition's netlist
LOOP_LATENCY_INPUT ?= $(call newest_netlist,track_quad)
check-loop-latency:
	$(CHECKS_PYTHON) scripts/check_loop_latency.py --input $(LOOP_LATENCY_INPUT)

# The bad case puts three more flops between track 0's det_error pins and its port flops.
check-loop-latency-fault:
	$(CHECKS_PYTHON) tests/cases/loop_latency_extra_stages.py $(LOOP_LATENCY_INPUT) $(FAULT_DIR)/loop_latency \
	  $(FAULT_DIR)/loop_latency/bad.v
	$(call expect_failure,loop-latency,track 0 takes 6,$(CHECKS_PYTHON) scripts/check_loop_latency.py \
	  --input $(FAULT_DIR)/loop_latency/bad.v --scratch $(FAULT_DIR)/loop_latency/run)

# scan shift through every chain of both levels
SCAN_PARTITION ?= $(call newest_netlist,track_quad)
SCAN_TOP ?= $(call newest_netlist,deskew_top)
check-scan-shift:
	$(CHECKS_PYTHON) scripts/check_scan_shift.py --partition $(SCAN_PARTITION) --top $(SCAN_TOP)

# The bad case ties one scan register's scan enable low, which the chain's structure does not show.
check-scan-shift-fault:
	$(CHECKS_PYTHON) tests/cases/scan_shift_enable_cut.py $(SCAN_PARTITION) $(FAULT_DIR)/scan_shift \
	  $(FAULT_DIR)/scan_shift/bad.v
	$(call expect_failure,scan-shift,wrong bits,$(CHECKS_PYTHON) scripts/check_scan_shift.py \
	  --partition $(FAULT_DIR)/scan_shift/bad.v --top $(SCAN_TOP) --scratch $(FAULT_DIR)/scan_shift/run)

# clock insertion and skew across partitions, flat
signoff_spef = $(wildcard build/signoff/$(1)/parasitics/slow_1p08V_125C.spef)
CLOCK_TREE_TOP_SPEF ?= $(call signoff_spef,deskew_top)
CLOCK_TREE_PARTITION_SPEF ?= $(call signoff_spef,track_quad)
CLOCK_TREE_TOP ?= $(if $(CLOCK_TREE_TOP_SPEF),build/signoff/deskew_top/layout/final.v,$(call newest_database,deskew_top))
CLOCK_TREE_PARTITION ?= $(if $(CLOCK_TREE_PARTITION_SPEF),build/signoff/track_quad/layout/final.v,$(call newest_database,track_quad))
check-clock-tree:
	$(CHECKS_PYTHON) scripts/check_clock_tree.py --top $(CLOCK_TREE_TOP) --partition $(CLOCK_TREE_PARTITION) \
	  --constraints $(CONSTRAINTS_deskew_top) $(if $(CLOCK_TREE_TOP_SPEF),--top-spef $(CLOCK_TREE_TOP_SPEF)) \
	  $(if $(CLOCK_TREE_PARTITION_SPEF),--partition-spef $(CLOCK_TREE_PARTITION_SPEF))

# The bad case puts thirty delay cells between the top's clk_trk tree and u_quad2.
check-clock-tree-fault:
	mkdir -p $(FAULT_DIR)/clock_tree
	FAULT_ODB=$(call newest_database,deskew_top) FAULT_OUT=$(FAULT_DIR)/clock_tree/bad.odb \
	  openroad -no_init -no_splash -exit tests/cases/clock_tree_partition_delay.tcl > $(FAULT_DIR)/clock_tree/edit.log 2>&1
	$(call expect_failure,clock-tree,clk_trk skew.*latest in u_quad2,$(CHECKS_PYTHON) scripts/check_clock_tree.py \
	  --top $(FAULT_DIR)/clock_tree/bad.odb --partition $(call newest_database,track_quad) \
	  --constraints $(CONSTRAINTS_deskew_top) --scratch $(FAULT_DIR)/clock_tree/run)

# utilization, channels, outline and static drop
# The floorplan check already measures the first three, and its figures are judged here against the specification.
# The partition's utilization is judged as placed, and the routed figure is printed beside it.
FLOORPLAN_PARTITION_ODB ?= $(call level_base,track_quad)/3_place.odb
FLOORPLAN_ROUTED_ODB ?= $(call newest_database,track_quad)
FLOORPLAN_TOP_ODB ?= $(call newest_database,deskew_top)
IR_PARTITION_REPORT ?= build/signoff/track_quad/report.json
IR_TOP_REPORT ?= build/signoff/deskew_top/report.json
FLOORPLAN_FIGURES = build/checks/floorplan_targets
floorplan-figures:
	mkdir -p $(FLOORPLAN_FIGURES)
	-$(call ORFS,track_quad) CHECK_ODB=$(abspath $(FLOORPLAN_PARTITION_ODB)) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=floorplan_targets run > $(FLOORPLAN_FIGURES)/track_quad.log 2>&1
	-$(call ORFS,track_quad) CHECK_ODB=$(abspath $(FLOORPLAN_ROUTED_ODB)) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=floorplan_targets_routed run > $(FLOORPLAN_FIGURES)/track_quad_routed.log 2>&1
	-$(call ORFS,deskew_top) CHECK_ODB=$(abspath $(FLOORPLAN_TOP_ODB)) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=floorplan_targets run > $(FLOORPLAN_FIGURES)/deskew_top.log 2>&1

check-floorplan-targets: floorplan-figures
	$(CHECKS_PYTHON) scripts/check_floorplan_targets.py --partition-log $(FLOORPLAN_FIGURES)/track_quad.log \
	  --partition-routed-log $(FLOORPLAN_FIGURES)/track_quad_routed.log --top-log $(FLOORPLAN_FIGURES)/deskew_top.log \
	  --partition-report $(IR_PARTITION_REPORT) --top-report $(IR_TOP_REPORT)

# The bad case gives the placed partition 56.0% of utilization, and the partition 2.4% of drop on VDD and the
# top 0.9%, which add to more than 3%.
check-floorplan-targets-fault: floorplan-figures
	$(call expect_failure,floorplan-targets,utilization 56.0% as placed.*VDD drops 3.300%,$(CHECKS_PYTHON) \
	  scripts/check_floorplan_targets.py --partition-log tests/cases/floorplan_targets_track_quad_placed.txt \
	  --partition-routed-log $(FLOORPLAN_FIGURES)/track_quad_routed.log --top-log $(FLOORPLAN_FIGURES)/deskew_top.log \
	  --partition-report tests/cases/floorplan_targets_track_quad_report.json \
	  --top-report tests/cases/floorplan_targets_deskew_top_report.json --scratch $(FAULT_DIR)/floorplan_targets)

# flat timing across the hierarchy, on the final netlists and parasitics that a whole sign-off run writes
# For a run on other netlists, give the parasitics folders empty: the check then times without parasitics and fails.
FLAT_TOP ?= build/signoff/deskew_top/layout/final.v
FLAT_PARTITION ?= build/signoff/track_quad/layout/final.v
FLAT_TOP_PARASITICS ?= build/signoff/deskew_top/parasitics
FLAT_PARTITION_PARASITICS ?= build/signoff/track_quad/parasitics
check-flat-timing:
	$(CHECKS_PYTHON) scripts/check_flat_timing.py --top $(FLAT_TOP) --partition $(FLAT_PARTITION) \
	  --constraints $(CONSTRAINTS_deskew_top) --top-parasitics=$(FLAT_TOP_PARASITICS) --partition-parasitics=$(FLAT_PARTITION_PARASITICS)

# The bad case puts 150 delay cells on one scan path of the partition, which misses setup in shift mode. Until the
# final netlists exist it runs on the newest databases, without parasitics.
FLAT_FAULT_TOP = $(if $(wildcard $(FLAT_TOP)),$(FLAT_TOP),$(call newest_database,deskew_top))
FLAT_FAULT_PARTITION = $(if $(wildcard $(FLAT_PARTITION)),$(FLAT_PARTITION),$(call newest_database,track_quad))
check-flat-timing-fault:
	$(CHECKS_PYTHON) tests/cases/flat_timing_slow_scan_path.py $(FLAT_FAULT_PARTITION) $(FAULT_DIR)/flat_timing \
	  $(FAULT_DIR)/flat_timing/bad.v
	$(call expect_failure,flat-timing,setup -[0-9.]* ns in shift at the slow corner,$(CHECKS_PYTHON) \
	  scripts/check_flat_timing.py --top $(FLAT_FAULT_TOP) --partition $(FAULT_DIR)/flat_timing/bad.v \
	  --constraints $(CONSTRAINTS_deskew_top) \
	  --top-parasitics=$(if $(wildcard $(FLAT_TOP)),$(FLAT_TOP_PARASITICS)) \
	  --partition-parasitics=$(if $(wildcard $(FLAT_PARTITION)),$(FLAT_PARTITION_PARASITICS)) \
	  --scratch $(FAULT_DIR)/flat_timing/run)

# clock arrivals by level, partition clock pins, port references, port flops and thin port holds, read flat on
# the final netlists and parasitics of a whole sign-off run, one mode and corner a session (a report, not a check)
# With FLAT_CLOCKS_ALONE=1 the top is read alone with the partition's Liberty models, as its sign-off reads it.
FLAT_CLOCKS_DIR = build/checks/flat_clocks$(if $(FLAT_CLOCKS_ALONE),_alone)
FLAT_CLOCKS_VIEWS ?= build/track_quad/views
FLAT_CLOCKS_RUNS = native:slow legacy:slow shift:slow native:fast legacy:fast shift:fast
flat_corner_slow = slow_1p08V_125C
flat_corner_fast = fast_1p32V_m40C
flat_sram_slow = slow_1p08V_125C
flat_sram_fast = fast_1p32V_m55C
flat_clocks_libs = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$(flat_corner_$(1)).lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_$(flat_sram_$(1)).lib \
  $(if $(FLAT_CLOCKS_ALONE),$(FLAT_CLOCKS_VIEWS)/track_quad_$(1).lib)
flat_clocks_netlists = $(if $(FLAT_CLOCKS_ALONE),,$(FLAT_PARTITION)) $(FLAT_TOP)
flat_clocks_spef = {} $(FLAT_TOP_PARASITICS)/$(flat_corner_$(1)).spef $(if $(FLAT_CLOCKS_ALONE),, \
  $(foreach quad,0 1 2 3,u_quad$(quad) $(FLAT_PARTITION_PARASITICS)/$(flat_corner_$(1)).spef))

.PHONY: flat-clocks
flat-clocks:
	mkdir -p $(FLAT_CLOCKS_DIR)
	$(foreach run,$(FLAT_CLOCKS_RUNS),FLAT_LIBS="$(call flat_clocks_libs,$(lastword $(subst :, ,$(run))))" \
	  FLAT_NETLISTS="$(flat_clocks_netlists)" FLAT_SPEF="$(call flat_clocks_spef,$(lastword $(subst :, ,$(run))))" \
	  FLAT_SDC=$(CONSTRAINTS_deskew_top)/$(firstword $(subst :, ,$(run))).sdc \
	  sta -no_init -no_splash -threads 1 -exit scripts/flat_clocks.tcl \
	  > $(FLAT_CLOCKS_DIR)/$(subst :,_,$(run)).log 2>&1 & ) wait
	grep -H -E '^(REGISTERS|PIN|REFERENCE|PORTFLOPS)' $(FLAT_CLOCKS_DIR)/*.log | sed 's|^$(FLAT_CLOCKS_DIR)/||'
	for log in $(FLAT_CLOCKS_DIR)/*.log; do grep -q '^THIN outputs' $$log || { echo "flat-clocks: $$log is incomplete"; exit 1; }; done

# antenna ratios of both levels' GDS, the gates and wires inside macros included, by a strict copy of the kit's
# deck that counts a diode or driver only from the layer that joins it; the two levels run side by side
ANTENNA_DIR = build/checks/antennas
ANTENNA_THREADS ?= 4
check-antennas:
	mkdir -p $(ANTENNA_DIR)
	$(foreach level,track_quad deskew_top,$(CHECKS_PYTHON) scripts/check_antennas.py --gds $(FINAL_DIR_$(level))/$(level).gds \
	  --top $(level) --out $(ANTENNA_DIR)/$(level) --threads $(ANTENNA_THREADS) > $(ANTENNA_DIR)/$(level).log 2>&1 & ) wait
	cat $(ANTENNA_DIR)/track_quad.log $(ANTENNA_DIR)/deskew_top.log
	if grep -q '^CHECK antennas PASS' $(ANTENNA_DIR)/track_quad.log && grep -q '^CHECK antennas PASS' $(ANTENNA_DIR)/deskew_top.log; then \
	  echo "CHECK antennas PASS"; else echo "CHECK antennas FAIL on one level or both"; exit 1; fi

# The bad case is an inverter whose input carries 1 mm of Metal3 and no diode (scripts/antenna_fault_gds.py).
check-antennas-fault:
	mkdir -p $(FAULT_DIR)/antennas
	$(PYTHON_EXE) scripts/antenna_fault_gds.py --cells $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
	  --out $(FAULT_DIR)/antennas/antenna_fault.gds
	$(call expect_failure,antennas,[0-9]* antenna markers on antenna_fault,$(CHECKS_PYTHON) scripts/check_antennas.py \
	  --gds $(FAULT_DIR)/antennas/antenna_fault.gds --top antenna_fault --out $(FAULT_DIR)/antennas/run --threads 1)
