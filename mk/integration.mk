# pin order tables of both levels for the integration notes
OPENROAD ?= openroad
INTEGRATION_DIR = build/integration
placed_database = build/$(1)/results/ihp-sg13g2/$(1)/base/3_place.odb
PIN_ORDER_TRACK_QUAD_ODB ?= $(call placed_database,track_quad)
PIN_ORDER_DESKEW_TOP_ODB ?= $(call placed_database,deskew_top)

.PHONY: integration-tables check-pin-order-fault

# $(1) level, $(2) database, $(3) table
define pin_order
	@test -f $(2) || { echo "pin_order: $(1): $(2) is missing, make place-$(1) builds it"; exit 1; }
	PIN_ORDER_ODB=$(abspath $(2)) PIN_ORDER_OUTPUT=$(abspath $(3)) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/pin_order.tcl > $(INTEGRATION_DIR)/pin_order_$(1).log 2>&1; \
	  status=$$?; grep -E '^(pin_order|\[ERROR|Error)' $(INTEGRATION_DIR)/pin_order_$(1).log; exit $$status
endef

integration-tables:
	mkdir -p $(INTEGRATION_DIR)
	$(call pin_order,track_quad,$(PIN_ORDER_TRACK_QUAD_ODB),doc/integration_pins_track_quad.rst)
	$(call pin_order,deskew_top,$(PIN_ORDER_DESKEW_TOP_ODB),doc/integration_pins_deskew_top.rst)

# The bad case takes the pin shape off det_error[5] of the partition. The script must stop, name that pin and
# write no table.
PIN_ORDER_FAULT = $(INTEGRATION_DIR)/fault
check-pin-order-fault:
	rm -rf $(PIN_ORDER_FAULT) && mkdir -p $(PIN_ORDER_FAULT)
	FAULT_ODB=$(abspath $(PIN_ORDER_TRACK_QUAD_ODB)) FAULT_OUT=$(abspath $(PIN_ORDER_FAULT))/unplaced.odb \
	  $(OPENROAD) -no_init -no_splash -exit tests/cases/pin_order_unplaced_pin.tcl > $(PIN_ORDER_FAULT)/edit.log 2>&1 \
	  || { cat $(PIN_ORDER_FAULT)/edit.log; echo "check-pin-order-fault: the bad input could not be written"; exit 1; }
	PIN_ORDER_ODB=$(abspath $(PIN_ORDER_FAULT))/unplaced.odb PIN_ORDER_OUTPUT=$(abspath $(PIN_ORDER_FAULT))/pins.rst \
	  $(OPENROAD) -no_init -no_splash -exit scripts/pin_order.tcl > $(PIN_ORDER_FAULT)/pin_order.log 2>&1; \
	  status=$$?; cat $(PIN_ORDER_FAULT)/pin_order.log; echo "exit status $$status"; \
	  if [ $$status -ne 0 ] && grep -q '^pin_order: track_quad: det_error\[5\] is not placed' $(PIN_ORDER_FAULT)/pin_order.log \
	    && [ ! -e $(PIN_ORDER_FAULT)/pins.rst ]; then \
	    echo "check-pin-order-fault: the unplaced pin was caught"; \
	  else \
	    echo "check-pin-order-fault: the unplaced pin was not caught"; exit 1; \
	  fi

# chip stand-in on the top's abstract
# The abstract is read with the kit's LEFs as the flow reads them, placed in a larger die, given a TopMetal2 grid
# and routed to from pins at the die edge. Any error, pin access warning, pdngen warning or congestion in the log
# fails the target.
STANDIN_DIR = build/standin/deskew_top
STANDIN_LEF ?= build/views/deskew_top/deskew_top.lef
STANDIN_CORES = 4
KIT_LEF_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
STANDIN_SETTINGS = STANDIN_DESIGN=deskew_top STANDIN_KIT_LEFS="$(KIT_LEF_DIR)/sg13g2_tech.lef $(KIT_LEF_DIR)/sg13g2_stdcell.lef" \
  STANDIN_MARGIN=302.4 STANDIN_HORIZONTAL=Metal3 STANDIN_VERTICAL=Metal2 STANDIN_ROUTING_LAYERS=Metal2-Metal5 \
  STANDIN_STRAP_WIDTH=10 STANDIN_STRAP_PITCH=100 STANDIN_STRAP_OFFSET=30

.PHONY: standin-deskew_top check-standin-fault

# $(1) abstract, $(2) work folder
define standin_run
@test -s $(1) || { echo "standin: $(1) is missing, make views-deskew_top writes it"; exit 1; }
rm -rf $(2) && mkdir -p $(2)
$(STANDIN_SETTINGS) STANDIN_LEF=$(abspath $(1)) STANDIN_DIR=$(abspath $(2)) \
  openroad -no_init -no_splash -threads $(STANDIN_CORES) -exit flow/common/standin.tcl > $(2)/standin.log 2>&1; \
  status=$$?; grep -E '^(standin|CHECK) ' $(2)/standin.log; \
  if grep -n -E '\[ERROR|^Error|[Nn]o access point|\[WARNING DRT.*access|DRT-007[34]|\[WARNING PDN|GRT-0115' $(2)/standin.log; then status=1; fi; \
  test $$status -eq 0 && grep -q '^CHECK standin PASS' $(2)/standin.log || \
  { echo "standin: $(1) failed, see $(2)/standin.log"; exit 1; }
endef

standin-deskew_top:
	$(call standin_run,$(STANDIN_LEF),$(STANDIN_DIR))

# Two bad cases, each on a copy of the abstract. One moves det_error[5] under the block's obstruction, and the
# router must name that port. The other narrows the VSS strap at x = 1451.84 below a TopVia2, and the via count
# must name that strap. The run must fail on each.
STANDIN_FAULT = build/standin/fault

# $(1) case, $(2) what the log must hold
define standin_fault
rm -rf $(STANDIN_FAULT)/$(1) && mkdir -p $(STANDIN_FAULT)/$(1)
cp $(STANDIN_LEF) $(STANDIN_FAULT)/$(1)/deskew_top.lef
tests/cases/standin_$(1).sh $(STANDIN_FAULT)/$(1)/deskew_top.lef
$(MAKE) --no-print-directory standin-deskew_top STANDIN_LEF=$(STANDIN_FAULT)/$(1)/deskew_top.lef \
  STANDIN_DIR=$(STANDIN_FAULT)/$(1)/run > $(STANDIN_FAULT)/$(1)/check.log 2>&1; \
  status=$$?; grep -E '^(standin FAIL|CHECK|[0-9]+:)' $(STANDIN_FAULT)/$(1)/check.log; echo "exit status $$status"; \
  if [ $$status -ne 0 ] && grep -q -E '$(2)' $(STANDIN_FAULT)/$(1)/run/standin.log; then \
    echo "check-standin-fault: $(1) was caught"; \
  else \
    echo "check-standin-fault: $(1) was not caught"; exit 1; \
  fi
endef

check-standin-fault:
	$(call standin_fault,buried_port,No access point for u_block/det_error\[5\])
	$(call standin_fault,narrow_strap,^CHECK standin FAIL VSS straps of the abstract without a via at x = 1451.84$$)
