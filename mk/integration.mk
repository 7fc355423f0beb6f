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
