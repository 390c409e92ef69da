# PIN TABLE
# Read from the routed DEF, which is not a prerequisite, so that make never
# rebuilds the layout for the table.
PIN_TABLE_DEF ?= $(BUILD)/layout/final.def
PIN_TABLE ?= doc/pins.rst

.PHONY: pin-table
pin-table:
	@test -f $(PIN_TABLE_DEF) || { echo "pin table: no routed design at $(PIN_TABLE_DEF)"; exit 1; }
	$(PYTHON) flow/pin_table.py $(PIN_TABLE_DEF) --interface doc/interface.rst --order flow/pin_order.cfg \
	  --config $(SIGNOFF_CONFIG) > $(PIN_TABLE).tmp || { rm -f $(PIN_TABLE).tmp; exit 1; }
	mv $(PIN_TABLE).tmp $(PIN_TABLE)
