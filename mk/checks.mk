# own checks that make signoff runs after the command
# Each check prints one line per item and ends with CHECK NAME PASS or CHECK NAME FAIL REASON. Inputs are make
# variables, so the same checks run on the synthesized, placed and final netlists and databases.
CHECKS_PYTHON ?= python3
CHECK_NAMES = four-state clock-mux loop-latency scan-shift clock-tree floorplan-targets flat-timing
FAULT_DIR = build/checks/faults

# the most advanced view of a level: the sign-off netlist, the flow's latest database, or the synthesized netlist
level_base = build/$(1)/results/ihp-sg13g2/$(1)/base
newest_database = $(firstword $(wildcard $(call level_base,$(1))/6_final.odb $(call level_base,$(1))/5_route.odb \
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

.PHONY: checks $(addprefix check-,$(CHECK_NAMES)) $(addsuffix -fault,$(addprefix check-,$(CHECK_NAMES)))

checks:
	@failed=""; \
	for name in $(CHECK_NAMES); do \
	  $(MAKE) --no-print-directory check-$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks passed: $(CHECK_NAMES)"

# four-state simulation of the RTL
FOUR_STATE_ROOT ?= .
check-four-state:
	$(CHECKS_PYTHON) scripts/check_four_state.py --root $(FOUR_STATE_ROOT)

# The bad case leaves det_locked out of its port flops' reset.
check-four-state-fault:
	rm -rf $(FAULT_DIR)/four_state && mkdir -p $(FAULT_DIR)/four_state
	cp -r design.json rtl $(FAULT_DIR)/four_state/
	patch -s -p1 -d $(FAULT_DIR)/four_state < tests/cases/four_state_locked_without_reset.patch
	$(call expect_failure,four-state,det_locked,$(MAKE) --no-print-directory check-four-state \
	  FOUR_STATE_ROOT=$(FAULT_DIR)/four_state)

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
