# ----------------------------------------------------------------------
# signoff.mk    Sign-off runs and the project's own checks
# ----------------------------------------------------------------------

LEVELS := llr_port llr_slice

.PHONY: test-function test-function-% test-early-port test-early-slice check-four-state check-four-state-fails

# Function group, each level in its own output folder
test-function: $(addprefix test-function-,$(LEVELS))

test-function-%:
	signoff run signoff/$*.toml -j $(NUM_CORES) --out $(BUILD)/signoff/$*.function --only lock,design,bench,mutants

# Four-state run of the slice after reset
check-four-state:
	scripts/check_four_state.sh $(BUILD)/four_state/good

# The same run on a copy of the RTL whose framing flags have lost their reset
check-four-state-fails:
	rm -rf $(BUILD)/four_state/bad_rtl
	mkdir -p $(BUILD)/four_state/bad_rtl
	cp rtl/*.sv $(BUILD)/four_state/bad_rtl/
	patch -d $(BUILD)/four_state/bad_rtl -p1 < tests/cases/four_state_bad.patch
	! scripts/check_four_state.sh $(BUILD)/four_state/bad $(BUILD)/four_state/bad_rtl > $(BUILD)/four_state/bad.log 2>&1
	grep -q "unknown control output" $(BUILD)/four_state/bad.log
	@echo "four-state check rejects the RTL without the reset"
