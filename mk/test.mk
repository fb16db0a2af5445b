# ----------------------------------------------------------------------
# test.mk    The test command: function, early checks and placed partition
# ----------------------------------------------------------------------

PORT_PLACED      = $(PORT_RESULTS)/3_place.odb
SLICE_NETLIST    = $(SLICE_RESULTS)/1_2_yosys.v
BAD_PIN_ODB      := $(CURDIR)/$(BUILD)/checks/llr_port_pin_north.odb

.PHONY: test test-flow early-port early-slice check-floorplan-fails check-wire-ends-fails

test: check-four-state check-four-state-fails check-wire-ends-fails test-function test-flow

# Partition through placement, with its checks; slice synthesized
test-flow: place-port check-floorplan-port check-floorplan-fails early-port early-slice

early-port: $(PORT_PLACED)
	signoff run signoff/llr_port.toml -j $(NUM_CORES) --out $(BUILD)/signoff/llr_port.early --early $(PORT_PLACED)

# The slice is synthesized against the placed partition's views
EARLY_VIEWS      := $(PORT_RESULTS)/views_3_place

early-slice: $(PORT_PLACED)
	$(MAKE) --no-print-directory synth-slice PORT_ABSTRACT_FROM=3_place
	signoff run signoff/llr_slice.toml -j $(NUM_CORES) --out $(BUILD)/signoff/llr_slice.early \
	    -D port_views=$(EARLY_VIEWS) --early $(SLICE_NETLIST)

# The floorplan check must reject a partition with a MAC pin on the north edge
check-floorplan-fails: $(PORT_PLACED)
	mkdir -p $(BUILD)/checks
	LLR_MOVE_IN=$(PORT_PLACED) LLR_MOVE_OUT=$(BAD_PIN_ODB) \
	    $(OPENROAD) -no_init -no_splash -exit tests/cases/move_pin_north.tcl > $(BUILD)/checks/move_pin.log 2>&1
	! LLR_CHECK_ODB=$(BAD_PIN_ODB) $(MAKE) --no-print-directory check-floorplan-port > $(BUILD)/checks/bad_pin.log 2>&1
	grep -q "FAULT: pin mac_tx_valid is on the north edge" $(BUILD)/checks/bad_pin.log
	@echo "floorplan check rejects the moved pin"

# The ECO's wire end search must list a scan-enable wire cut on its pin at
# a gcell line, and not one that ends beside it
check-wire-ends-fails:
	mkdir -p $(BUILD)/checks
	FLOW_HOME=$(FLOW_HOME) LLR_FLOW_TCL=$(CURDIR)/flow/tcl \
	    $(OPENROAD) -no_init -no_splash -exit tests/cases/wire_end_on_pin.tcl > $(BUILD)/checks/wire_ends.log 2>&1
	grep -q "^WIRE END cut_end cut_end_flop/SE M2 2850 45$$" $(BUILD)/checks/wire_ends.log
	@echo "wire end search lists the cut end"
