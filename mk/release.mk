# ----------------------------------------------------------------------
# release.mk    Full sign-off of both levels and the hand-off views
# ----------------------------------------------------------------------

HANDOFF         := $(BUILD)/handoff

.PHONY: signoff signoff-port signoff-slice project-checks handoff handoff-port handoff-slice

# ----------------------------------------------------------------------
# Threads and memory
# ----------------------------------------------------------------------
# A whole run must fit the machine's 48 GB. The steps of 'make signoff'
# therefore run one after another, even under make -j, each at a fixed
# thread count. Peaks measured on this machine:
#
#   step                                   threads   peak
#   partition flow, detailed route         8         18.4 GB
#   slice flow, detailed route             8         11.6 GB
#   slice flow, ECO detailed route         8         12.6 GB
#   slice sign-off, with LVS               -j 8      42 GB
#   slice sign-off, with LVS               -j 4      9.5 GB   (run 3)
#   flat timing, func at FF                2         5.2 GB
#
# At -j 8 the slice's sign-off left 5 GB free, and the kernel ended a
# flat timing session that ran beside it. The flow's threads are
# FLOW_CORES in mk/flow.mk and the project checks' are set in
# mk/signoff.mk. The partition's sign-off has not been measured apart;
# it runs at the same count on about a seventh of the slice's flat
# cells.
SIGNOFF_CORES   := 4

# Each level from a clean checkout to GDS, then the sign-off command and
# the project's own checks. The partition runs first, since the slice's
# levels check reads the partition's report, and the project checks
# read both reports.
.NOTPARALLEL: signoff
signoff: signoff-port signoff-slice project-checks

signoff-port: $(PORT_RESULTS)/6_final.gds
	signoff run signoff/llr_port.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/llr_port

signoff-slice: $(SLICE_RESULTS)/6_final.gds signoff-port
	signoff run signoff/llr_slice.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/llr_slice

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------
# GDS, abstract LEF, Liberty at each corner, netlist, SPEF and both
# modes' SDC of each level. The slice's own views are written as the
# partition's are, one corner a session.
SLICE_VIEW_RUN  := RUN_SCRIPT=$(CURDIR)/scripts/flow_abstract.tcl ABSTRACT_SOURCE=6_final

handoff: handoff-port handoff-slice

handoff-port: $(PORT_RESULTS)/6_final.gds $(PORT_VIEWS)/llr_port.lef
	mkdir -p $(HANDOFF)/llr_port
	cp $(PORT_RESULTS)/6_final.gds $(HANDOFF)/llr_port/llr_port.gds
	cp $(PORT_RESULTS)/6_final.v $(HANDOFF)/llr_port/llr_port.v
	cp $(PORT_RESULTS)/6_final.spef $(HANDOFF)/llr_port/llr_port.spef
	cp $(foreach file,$(PORT_VIEW_FILES),$(PORT_VIEWS)/$(file)) $(HANDOFF)/llr_port/
	cp constraints/llr_port.func.sdc constraints/llr_port.shift.sdc $(HANDOFF)/llr_port/

handoff-slice: $(SLICE_RESULTS)/6_final.gds
	$(call orfs,llr_slice,run,$(SLICE_VIEW_RUN) RUN_LOG_NAME_STEM=generate_abstract_fast CORNERS=fast)
	$(call orfs,llr_slice,run,$(SLICE_VIEW_RUN) RUN_LOG_NAME_STEM=generate_abstract_typical CORNERS=typical \
	    TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PORT_VIEWS)/llr_port_typical.lib')
	$(call orfs,llr_slice,run,$(SLICE_VIEW_RUN) RUN_LOG_NAME_STEM=generate_abstract_slow CORNERS=slow)
	mkdir -p $(HANDOFF)/llr_slice
	cp $(SLICE_RESULTS)/6_final.gds $(HANDOFF)/llr_slice/llr_slice.gds
	cp $(SLICE_RESULTS)/6_final.v $(HANDOFF)/llr_slice/llr_slice.v
	cp $(SLICE_RESULTS)/6_final.spef $(HANDOFF)/llr_slice/llr_slice.spef
	cd $(SLICE_RESULTS) && cp llr_slice.lef llr_slice_slow.lib llr_slice_typical.lib llr_slice_fast.lib \
	    $(CURDIR)/$(HANDOFF)/llr_slice/
	cp constraints/llr_slice.func.sdc constraints/llr_slice.shift.sdc $(HANDOFF)/llr_slice/

# ----------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------
# What the sign-off command does not measure: scan shift through every
# chain, the four-state run, flat timing, the clock plan's skew and
# insertion, hold buffers, SLVT, utilization, channels and the IR drop of
# both levels together. The IR line reads both levels' sign-off reports,
# so 'make signoff' runs the levels first.
.NOTPARALLEL: project-checks
project-checks: check-scan check-four-state check-four-state-fails check-budgets check-budgets-fails
