# ----------------------------------------------------------------------
# signoff.mk    Sign-off runs and the project's own checks
# ----------------------------------------------------------------------

LEVELS := llr_port llr_slice

.PHONY: test-function test-function-% test-early-port test-early-slice check-four-state check-four-state-fails

# Function group, each level in its own output folder
test-function: $(addprefix test-function-,$(LEVELS))

test-function-%:
	signoff run signoff/$*.toml -j $(NUM_CORES) --out $(BUILD)/signoff/$*.function --only lock,design,bench,mutants,coverage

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

# ----------------------------------------------------------------------
# Budgets measured by the project
# ----------------------------------------------------------------------
# Flat timing, the clock plan's insertion and skew, hold buffers, SLVT,
# utilization, top channels and the IR drop of both levels together.
# BUDGET_STAGE = placed takes the placed databases, with wires estimated
# from placement and no clock tree, while the levels are not yet routed.
BUDGET_STAGE         ?= final
BUDGET_OUT           := $(BUILD)/checks/budgets
BUDGET_THREADS       := 2
STA                  ?= sta

ifeq ($(BUDGET_STAGE),placed)
PORT_BUDGET_ODB      ?= $(PORT_RESULTS)/3_place.odb
PORT_BUDGET_V        ?= $(BUDGET_OUT)/placed/llr_port.v
PORT_BUDGET_SPEF     ?= $(BUDGET_OUT)/placed/llr_port.spef
SLICE_BUDGET_ODB     ?= $(SLICE_RESULTS)/3_place.odb
SLICE_BUDGET_V       ?= $(BUDGET_OUT)/placed/llr_slice.v
SLICE_BUDGET_SPEF    ?= $(BUDGET_OUT)/placed/llr_slice.spef
else
PORT_BUDGET_ODB      ?= $(PORT_RESULTS)/6_final.odb
PORT_BUDGET_V        ?= $(PORT_RESULTS)/6_final.v
PORT_BUDGET_SPEF     ?= $(PORT_RESULTS)/6_final.spef
SLICE_BUDGET_ODB     ?= $(SLICE_RESULTS)/6_final.odb
SLICE_BUDGET_V       ?= $(SLICE_RESULTS)/6_final.v
SLICE_BUDGET_SPEF    ?= $(SLICE_RESULTS)/6_final.spef
endif
PORT_SIGNOFF_REPORT  ?= $(BUILD)/signoff/llr_port/report.json
SLICE_SIGNOFF_REPORT ?= $(BUILD)/signoff/llr_slice/report.json

FLAT_RUNS            := func-slow shift-slow func-fast shift-fast
CLOCK_RUNS           := flat-slow flat-fast partition-slow partition-fast
BUDGET_FLOORPLAN_LOG := $(FLOW_BUILD)/llr_slice/logs/asap7/llr_slice/base/9_budget_floorplan.log

.PHONY: check-budgets check-flat-timing check-clock-budget check-cell-budget check-budgets-fails budget-views
.PHONY: boundary-views check-flat-loads-fails
.PHONY: $(addprefix flat-timing-,$(FLAT_RUNS)) $(addprefix clock-budget-,$(CLOCK_RUNS))

# One sta or openroad session at a time, for the memory budget in
# mk/release.mk
.NOTPARALLEL: check-budgets check-flat-timing check-clock-budget
check-budgets: check-flat-timing check-clock-budget check-cell-budget

# The platform's NLDM files for the flow's Vt set, and the store macro's
# typical view, which serves every corner: $(1) slow, typical or fast
budget_libs = $(shell $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/llr_port/config.mk WORK_HOME=$(FLOW_BUILD)/llr_port \
    print-$(if $(filter slow,$(1)),WC,$(if $(filter typical,$(1)),TC,BC))_NLDM_LIB_FILES | sed -n 's/^[^:]*: //p') \
    $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib

# The budget sessions read the partition's SPEF as boundary-views writes
# it, with the coupling on its port nodes grounded
BOUNDARY_OUT         := $(BUDGET_OUT)/boundary
BOUNDARY_PORT_SPEF   := $(BOUNDARY_OUT)/llr_port.spef
BOUNDARY_LOADS       := $(BOUNDARY_OUT)/loads.txt
BOUNDARY_INSTANCES   := $(foreach port,0 1 2 3 4 5 6 7,u_port_$(port))

BUDGET_VIEWS         := LLR_STAGE=$(BUDGET_STAGE) \
                        LLR_PORT_NETLIST=$(PORT_BUDGET_V) LLR_PORT_SPEF=$(BOUNDARY_PORT_SPEF) \
                        LLR_SLICE_NETLIST=$(SLICE_BUDGET_V) LLR_SLICE_SPEF=$(SLICE_BUDGET_SPEF) \
                        LLR_BOUNDARY_LOADS=$(BOUNDARY_LOADS)

# One sta session: $(1) script, $(2) log name, $(3) corner, $(4) further
# variables. The exit status is kept beside the log, and the verdict
# below reads both, so that every session runs before any is judged.
define budget_sta
	@mkdir -p $(BUDGET_OUT)
	@echo "$(1) $(2)"
	@$(BUDGET_VIEWS) LLR_LIBS="$(call budget_libs,$(3))" LLR_CORNER=$(3) $(4) \
	    $(STA) -threads $(BUDGET_THREADS) -no_init -exit $(1) > $(BUDGET_OUT)/$(2).log 2>&1; \
	    echo $$? > $(BUDGET_OUT)/$(2).status
endef

# Result lines of some logs, then one verdict: $(1) its words, $(2) logs
define budget_verdict
	@status=0; \
	for name in $(2); do \
	    echo "---- $$name"; \
	    grep -E '(PASS|FAIL)$$|^FAIL:|^    ' $(BUDGET_OUT)/$$name.log || true; \
	    if [ "$$(cat $(BUDGET_OUT)/$$name.status 2>/dev/null)" != 0 ] || \
	        ! grep -qx '$(1) PASS' $(BUDGET_OUT)/$$name.log; then status=1; fi; \
	done; \
	if [ $$status = 0 ]; then echo "$(1) PASS"; else echo "$(1) FAIL"; fi; \
	exit $$status
endef

# Netlists and estimated parasitics of the placed levels
budget-views:
ifeq ($(BUDGET_STAGE),placed)
	@mkdir -p $(BUDGET_OUT)/placed
	@for level in llr_port:$(PORT_BUDGET_ODB) llr_slice:$(SLICE_BUDGET_ODB); do \
	    echo "scripts/placed_views.tcl $${level#*:}"; \
	    LLR_LIBS="$(call budget_libs,slow)" LLR_VIEW_ODB=$${level#*:} LLR_VIEW_STEM=$(BUDGET_OUT)/placed/$${level%%:*} \
	        $(OPENROAD) -threads $(BUDGET_THREADS) -no_init -no_splash -exit scripts/placed_views.tcl \
	        > $(BUDGET_OUT)/placed/$${level%%:*}.log 2>&1 || { tail -3 $(BUDGET_OUT)/placed/$${level%%:*}.log; exit 1; }; \
	done
endif

# Partition SPEF with its port coupling grounded, and the wire load of
# every slice net at a partition pin
boundary-views: budget-views
	@mkdir -p $(BOUNDARY_OUT)
	@echo "scripts/boundary_spef.py $(PORT_BUDGET_SPEF)"
	@python3 scripts/boundary_spef.py $(PORT_BUDGET_SPEF) $(SLICE_BUDGET_SPEF) $(BOUNDARY_PORT_SPEF) \
	    $(BOUNDARY_LOADS) $(BOUNDARY_INSTANCES) > $(BOUNDARY_OUT)/boundary_spef.log 2>&1 || \
	    { cat $(BOUNDARY_OUT)/boundary_spef.log; exit 1; }
	@cat $(BOUNDARY_OUT)/boundary_spef.log

# Flat timing, each mode at each corner in a session of its own
check-flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))
	$(call budget_verdict,FLAT TIMING,$(addprefix flat_,$(FLAT_RUNS)))

$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%: boundary-views
	$(call budget_sta,scripts/flat_timing.tcl,flat_$*,$(lastword $(subst -, ,$*)),\
	    LLR_MODE=$(firstword $(subst -, ,$*)) LLR_REPORT_STEM=$(BUDGET_OUT)/flat_$*)

# Clock insertion and skew, flat and in the partition alone
check-clock-budget: $(addprefix clock-budget-,$(CLOCK_RUNS))
	$(call budget_verdict,CLOCK BUDGET,$(addprefix clock_,$(CLOCK_RUNS)))

$(addprefix clock-budget-,$(CLOCK_RUNS)): clock-budget-%: boundary-views
	$(call budget_sta,scripts/clock_budget.tcl,clock_$*,$(lastword $(subst -, ,$*)),\
	    LLR_SCOPE=$(firstword $(subst -, ,$*)))

# Cell budgets of both levels. The top channels are read from the
# floorplan check, run here on the slice's budget database. The failing
# case below logs under its own name, so that it leaves the check's log.
CELL_BUDGET_LOG      ?= $(BUDGET_OUT)/cell_budget.log
check-cell-budget: export LLR_CHECK_ODB := $(abspath $(SLICE_BUDGET_ODB))
check-cell-budget: NUM_CORES := $(BUDGET_THREADS)
check-cell-budget:
	@mkdir -p $(BUDGET_OUT)
	rm -f $(BUDGET_FLOORPLAN_LOG) $(BUDGET_OUT)/floorplan_llr_slice.log
	$(call orfs_run,llr_slice,scripts/check_floorplan.py,9_budget_floorplan)
	-cp $(BUDGET_FLOORPLAN_LOG) $(BUDGET_OUT)/floorplan_llr_slice.log
	LLR_PORT_ODB=$(PORT_BUDGET_ODB) LLR_SLICE_ODB=$(SLICE_BUDGET_ODB) \
	LLR_PORT_LOGS=$(FLOW_BUILD)/llr_port/logs/asap7/llr_port/base \
	LLR_SLICE_LOGS=$(FLOW_BUILD)/llr_slice/logs/asap7/llr_slice/base \
	LLR_PORT_REPORT=$(PORT_SIGNOFF_REPORT) LLR_SLICE_REPORT=$(SLICE_SIGNOFF_REPORT) \
	LLR_FLOORPLAN_LOG=$(BUDGET_OUT)/floorplan_llr_slice.log \
	    $(OPENROAD) -threads $(BUDGET_THREADS) -no_init -no_splash -exit -python scripts/cell_budget.py \
	    2>&1 | tee $(CELL_BUDGET_LOG); exit $${PIPESTATUS[0]}

# Each script on one bad input: flat timing without the slice's SPEF,
# and the others with their limits tightened a hundredfold
check-budgets-fails: boundary-views
	$(call budget_sta,scripts/flat_timing.tcl,fails_flat,slow,\
	    LLR_MODE=func LLR_REPORT_STEM=$(BUDGET_OUT)/fails_flat LLR_SLICE_SPEF=$(BUDGET_OUT)/absent.spef)
	grep -q 'FAIL: missing file .*absent.spef' $(BUDGET_OUT)/fails_flat.log
	test "$$(cat $(BUDGET_OUT)/fails_flat.status)" != 0
	$(call budget_sta,scripts/clock_budget.tcl,fails_clock,slow,LLR_SCOPE=partition LLR_LIMIT_FACTOR=0.01)
	grep -Eq '^slow skew core_clk .*FAIL$$' $(BUDGET_OUT)/fails_clock.log
	grep -qx 'CLOCK BUDGET FAIL' $(BUDGET_OUT)/fails_clock.log
	test "$$(cat $(BUDGET_OUT)/fails_clock.status)" != 0
	$(MAKE) --no-print-directory check-cell-budget LLR_LIMIT_FACTOR=0.01 CELL_BUDGET_LOG=$(BUDGET_OUT)/fails_cell_budget.log \
	    > $(BUDGET_OUT)/fails_cell.log 2>&1; \
	    test $$? != 0
	grep -Eq '^llr_port SLVT cells .*FAIL$$' $(BUDGET_OUT)/fails_cell.log
	grep -qx 'CELL BUDGET FAIL' $(BUDGET_OUT)/fails_cell.log
	@echo "budget scripts fail on a missing SPEF and on tightened limits"

# Flat timing on the partition's SPEF as read before its port coupling
# was grounded must fail the load check. The mac_tx pin with the most
# coupling then gets a setup margin 1 ps under what that session reads
# through it, which the loaded session must fail.
FAILS_THROUGH = u_port_0/$$(grep -m 1 '^mac_tx_' $(BOUNDARY_LOADS).coupled | cut -d ' ' -f 1)

check-flat-loads-fails: boundary-views
	$(call budget_sta,scripts/flat_timing.tcl,fails_loads_raw,slow,\
	    LLR_MODE=func LLR_REPORT_STEM=$(BUDGET_OUT)/fails_loads_raw LLR_PORT_SPEF=$(PORT_BUDGET_SPEF) \
	    LLR_THROUGH=$(FAILS_THROUGH))
	grep -Eq '^loads at partition pins .*FAIL$$' $(BUDGET_OUT)/fails_loads_raw.log
	test "$$(cat $(BUDGET_OUT)/fails_loads_raw.status)" != 0
	sed -n 's/^func slow setup through [^ ]* *\([-+0-9.]*\) ps .*PASS$$/\1/p' $(BUDGET_OUT)/fails_loads_raw.log | \
	    awk '$$1 >= 1 {print $$1 - 1}' | grep . > $(BUDGET_OUT)/fails_loads.margin
	$(call budget_sta,scripts/flat_timing.tcl,fails_loads_margin,slow,\
	    LLR_MODE=func LLR_REPORT_STEM=$(BUDGET_OUT)/fails_loads_margin LLR_THROUGH=$(FAILS_THROUGH) \
	    LLR_SLACK_MARGIN=$$(cat $(BUDGET_OUT)/fails_loads.margin))
	grep -Eq '^loads at partition pins .*PASS$$' $(BUDGET_OUT)/fails_loads_margin.log
	grep -Eq '^func slow setup through .*FAIL$$' $(BUDGET_OUT)/fails_loads_margin.log
	test "$$(cat $(BUDGET_OUT)/fails_loads_margin.status)" != 0
	@grep -hE '^(loads|func slow setup through)' $(BUDGET_OUT)/fails_loads_raw.log $(BUDGET_OUT)/fails_loads_margin.log
	@echo "flat timing rejects the under-loaded partition SPEF, and the loaded path at the old reading's slack less 1 ps"

# ----------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------
# Either netlist may be a Verilog file or a database (.odb), for example
# SCAN_PORT_NETLIST=$(PORT_RESULTS)/3_place.odb before routing.
SCAN_PORT_NETLIST  ?= $(PORT_RESULTS)/6_final.v
SCAN_SLICE_NETLIST ?= $(SLICE_RESULTS)/6_final.v
SCAN_PORT_ORDER    ?= $(FLOW_BUILD)/llr_port/reports/asap7/llr_port/base/scan_chains.txt
SCAN_SLICE_ORDER   ?= $(FLOW_BUILD)/llr_slice/reports/asap7/llr_slice/base/scan_chains.txt
SCAN_BUILD         := $(BUILD)/scan_sim
SCAN_JOBS          := 4
SCAN_SIM           := python3 scripts/scan_shift_sim.py --jobs $(SCAN_JOBS)

.PHONY: check-scan check-scan-port check-scan-slice check-scan-fails

check-scan: check-scan-port check-scan-slice check-scan-fails check-scan-hops check-scan-hops-fails

check-scan-port:
	$(SCAN_SIM) $(SCAN_PORT_NETLIST) --top llr_port --order $(SCAN_PORT_ORDER) --out $(SCAN_BUILD)/port

# The slice chains run through the eight partitions, so both netlists
check-scan-slice:
	$(SCAN_SIM) $(SCAN_SLICE_NETLIST) --top llr_slice --order $(SCAN_SLICE_ORDER) \
	    --block-netlist $(SCAN_PORT_NETLIST) --block-order $(SCAN_PORT_ORDER) --out $(SCAN_BUILD)/slice

# The same check on a copy of the partition with chains 3 and 5 cut must
# fail on exactly those two chains
check-scan-fails:
	rm -rf $(SCAN_BUILD)/cut
	python3 tests/cases/scan_cut.py $(SCAN_PORT_NETLIST) $(SCAN_BUILD)/cut/llr_port_cut.v
	$(SCAN_SIM) $(SCAN_BUILD)/cut/llr_port_cut.v --top llr_port --order $(SCAN_PORT_ORDER) \
	    --out $(SCAN_BUILD)/cut > $(SCAN_BUILD)/cut/check.log 2>&1; test $$? -eq 1
	grep -E "^(3|5) .* FAIL$$" $(SCAN_BUILD)/cut/check.log | wc -l | grep -qx 2
	grep -E "^[0-7] .* PASS$$" $(SCAN_BUILD)/cut/check.log | wc -l | grep -qx 6
	grep -qx "SCAN SHIFT FAIL: 2 chains" $(SCAN_BUILD)/cut/check.log
	@grep -E "^(chain|[0-7] ) |chain [35]:|^SCAN" $(SCAN_BUILD)/cut/check.log
	@echo "scan shift check rejects the cut chains 3 and 5"

# No chain hop may cross the slice: every hop of the routed slice is held
# to one column's width plus the store band's height
SCAN_HOPS_DB        ?= $(SLICE_RESULTS)/6_final.odb

check-scan-hops:
	mkdir -p $(SCAN_BUILD)
	LLR_FLOW_TCL=$(CURDIR)/flow/tcl LLR_HOPS_DB=$(SCAN_HOPS_DB) \
	    $(OPENROAD) -no_init -no_splash -exit scripts/scan_hops.tcl 2>&1 | tee $(SCAN_BUILD)/hops.log
	grep -q "^SCAN HOPS PASS" $(SCAN_BUILD)/hops.log

# The same check with a 1 um limit must fail
check-scan-hops-fails:
	mkdir -p $(SCAN_BUILD)
	! LLR_FLOW_TCL=$(CURDIR)/flow/tcl LLR_HOPS_DB=$(SCAN_HOPS_DB) LLR_HOPS_LIMIT=1 \
	    $(OPENROAD) -no_init -no_splash -exit scripts/scan_hops.tcl > $(SCAN_BUILD)/hops_fails.log 2>&1
	grep -q "^SCAN HOPS FAIL" $(SCAN_BUILD)/hops_fails.log
	@echo "scan hop check rejects a 1 um limit"
