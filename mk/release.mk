# ----------------------------------------------------------------------
# release.mk    Full sign-off of both levels and the hand-off views
# ----------------------------------------------------------------------

.PHONY: signoff signoff-port signoff-slice project-checks handoff handoff-port handoff-slice handoff-trial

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
# the project's own checks. The partition's layout and views come first.
# Its sign-off (SIGNOFF_CORES) then runs beside the slice's flow
# (FLOW_CORES), which needs only the views: 12 threads on this machine's
# 15 cores, and the two peaks (18.4 GB and 12.6 GB) fit together. The
# slice's sign-off follows, since its levels check reads the partition's
# report, and the project checks read both reports. A failing step does
# not stop the later ones, since each level's verdict is wanted; the run
# fails at its end instead. As a plain prerequisite chain, the
# partition's FAIL stopped the release run before the slice's flow began.
.NOTPARALLEL: signoff
signoff:
	status=0; \
	$(MAKE) --no-print-directory gds-port abstract-port || status=1; \
	$(MAKE) --no-print-directory -j 2 -k signoff-port gds-slice || status=1; \
	$(MAKE) --no-print-directory -o signoff-port signoff-slice || status=1; \
	$(MAKE) --no-print-directory -o signoff-port -o signoff-slice project-checks || status=1; \
	exit $$status

# The release run records its own figures in runs/signoff.csv, which is
# then committed with the run's record. SIGNOFF_RECORD= leaves it as it is.
SIGNOFF_RECORD  ?= --record

signoff-port: $(PORT_RESULTS)/6_final.gds
	signoff run signoff/llr_port.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/llr_port

signoff-slice: $(SLICE_RESULTS)/6_final.gds signoff-port
	signoff run signoff/llr_slice.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/llr_slice

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------
# GDS, abstract LEF, netlist, and for each corner Liberty, SPEF and both
# modes' SDC, of each level from its final database. Every corner is
# written in a session of its own: with several loaded, every view gets
# the slow corner's clock-to-output. The SDCs carry the port budgets as
# numbers, and each is read in plain sta with the netlist and SPEF. The
# partition's Liberty views and LEF are also those that the slice's flow
# and sign-off read (mk/flow.mk).
#
# The views are written from the flow's own results unless these name the
# folders of another run's final database.
HANDOFF_PORT_FROM    ?= $(PORT_RESULTS)
HANDOFF_SLICE_FROM   ?= $(SLICE_RESULTS)

HANDOFF_CORNERS      := slow typical fast
HANDOFF_MODES        := func shift
HANDOFF_PORT_RESETS  := core_rst_n tx_rst_n rx_rst_n
HANDOFF_SLICE_RESETS := core_rst_n apb_rst_n $(foreach port,0 1 2 3 4 5 6 7,tx_rst_n_$(port) rx_rst_n_$(port))

# The slice's views are written on the partition's views, those that the
# slice was built and signed off on. The partition's views also give the
# mean clock latency at its registers.
# ORFS expands the library lists in its own run, so they pass the template
# escaped.
HANDOFF_PORT_VARS      = TYPICAL_LIB_FILES='$$$$(TC_NLDM_LIB_FILES)' LLR_VIEWS_LATENCY=1
HANDOFF_SLICE_VARS     = TYPICAL_LIB_FILES='$$$$(TC_NLDM_LIB_FILES) $$$$(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
    $(HANDOFF)/llr_port/llr_port_typical.lib' LLR_PORT_VIEWS=$(HANDOFF)/llr_port
HANDOFF_SLICE_NEEDS   := $(addprefix $(HANDOFF)/llr_port/,llr_port.lef \
    $(foreach corner,$(HANDOFF_CORNERS),llr_port_$(corner).lib))

# Files of a level: $(1) level
handoff_files = $(addprefix $(HANDOFF)/$(1)/,$(1).gds $(1).lef $(1).v \
    $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib \
        $(1)_$(corner).spef $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode)_$(corner).sdc check_$(mode)_$(corner).log)))

handoff_mode   = $(firstword $(subst _, ,$(1)))
handoff_corner = $(lastword $(subst _, ,$(1)))

# Rules of a level: $(1) level, $(2) folder of its final database, $(3)
# reset pins, $(4) variables of its runs, $(5) views of the level below.
# The typical corner's libraries are given here, as the platform names
# none for it.
define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(2)/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

# 6_final.v is written with the final database, ahead of the GDS
$(HANDOFF)/$(1)/$(1).v: $(2)/6_final.gds
	mkdir -p $$(@D)
	cp $(2)/6_final.v $$@

# Written by the slow corner's extraction, ahead of its SPEF
$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF)/$(1)/$(1)_slow.spef
	test -s $$@ && touch $$@

# Extraction and, at the slow corner, the LEF
$(HANDOFF)/$(1)/$(1)_%.spef: $(2)/6_final.gds scripts/handoff_extract.tcl
	mkdir -p $$(@D)
	$$(call orfs,$(1),run,RUN_SCRIPT=$(CURDIR)/scripts/handoff_extract.tcl RUN_LOG_NAME_STEM=handoff_extract_$$* \
	    CORNERS=$$* $(4) LLR_HANDOFF_LEF=$$(if $$(filter slow,$$*),1,0) \
	    LLR_HANDOFF_SOURCE=$(2) LLR_HANDOFF_DIR=$$(@D))
	test -s $$@

# Liberty with late and early arcs, whose reset pins' checks are then
# marked as recovery and removal
$(HANDOFF)/$(1)/$(1)_%.lib: $(HANDOFF)/$(1)/$(1)_%.spef scripts/timing_views.tcl flow/tcl/abstract_views.tcl $(5)
	$$(call orfs,$(1),run,RUN_SCRIPT=$(CURDIR)/scripts/timing_views.tcl RUN_LOG_NAME_STEM=handoff_views_$$* \
	    CORNERS=$$* $(4) LLR_HANDOFF_SOURCE=$(2) LLR_HANDOFF_DIR=$$(@D) LLR_RESET_PINS="$(3)")
	LLR_ABSTRACT_LIBS="$$@" LLR_RESET_PINS="$(3)" LLR_IDEAL_CLOCK_VIEWS=0 LLR_INPUT_SLEW_LIMIT=$(KIT_SLEW_LIMIT) \
	    $(OPENROAD) -no_init -no_splash -exit flow/tcl/abstract_views.tcl || { rm -f $$@; exit 1; }

# $* is the mode and corner, as in func_slow
$(HANDOFF)/$(1)/$(1)_%.sdc: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib) \
    scripts/handoff_sdc.tcl $(foreach mode,$(HANDOFF_MODES),constraints/$(1).$(mode).sdc)
	$$(call orfs,$(1),run,RUN_SCRIPT=$(CURDIR)/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$$* \
	    CORNERS=$$(call handoff_corner,$$*) $(4) LLR_HANDOFF_MODE=$$(call handoff_mode,$$*) \
	    LLR_HANDOFF_SDC=$(CURDIR)/constraints/$(1).$$(call handoff_mode,$$*).sdc \
	    LLR_HANDOFF_SOURCE=$(2) LLR_HANDOFF_DIR=$$(@D))
	test -s $$@

# Plain sta: the log must end in PASS, with no warning from reading and
# checking the SDC
$(HANDOFF)/$(1)/check_%.log: $(HANDOFF)/$(1)/$(1)_%.sdc $(HANDOFF)/$(1)/$(1).v scripts/handoff_check.tcl
	$$(call orfs,$(1),run,RUN_SCRIPT=$(CURDIR)/scripts/handoff_check.tcl RUN_LOG_NAME_STEM=handoff_check_$$* \
	    OPENROAD_EXE=sta CORNERS=$$(call handoff_corner,$$*) $(4) LLR_CHECK_DESIGN=$(1) LLR_CHECK_DIR=$$(@D) \
	    LLR_CHECK_MODE=$$(call handoff_mode,$$*) LLR_CHECK_CORNER=$$(call handoff_corner,$$*) \
	    LLR_CHECK_VIEWS="$$(@D)/$(1)_$$(call handoff_corner,$$*).lib" \
	    LLR_RESET_PINS="$(3)") > $$@.run 2>&1 \
	    || { cat $$@.run; exit 1; }
	awk '/^SDC READ/ { on = 1 } /^SDC CHECKED/ { on = 0 } on && /^(Warning|Error)/ { print; bad = 1 } END { exit bad }' \
	    $$@.run
	grep -q '^HANDOFF CHECK PASS' $$@.run
	mv $$@.run $$@
endef

$(eval $(call handoff_level,llr_port,$(HANDOFF_PORT_FROM),$(HANDOFF_PORT_RESETS),$(HANDOFF_PORT_VARS)))
$(eval $(call handoff_level,llr_slice,$(HANDOFF_SLICE_FROM),$(HANDOFF_SLICE_RESETS),$(HANDOFF_SLICE_VARS),$(HANDOFF_SLICE_NEEDS)))

handoff: handoff-port handoff-slice

handoff-port: $(call handoff_files,llr_port)

handoff-slice: $(call handoff_files,llr_slice)

.SECONDARY: $(call handoff_files,llr_port) $(call handoff_files,llr_slice)

# ----------------------------------------------------------------------
# Hand-off trial
# ----------------------------------------------------------------------
# The slice's hand-off views are read as chip integration reads them, in
# a fresh sta with the kit's INVBUF cells for the port drivers, the view
# of the corner, a wrapper netlist written from the LEF and the func SDC.
# The slice's final database is timed in OpenROAD on the partition's
# views, on which sign-off times it and the slice's views are written
# ("stacked"). Every corner is a session of its own, and each session is
# compared port by port with sign-off.
#
# The trial writes below HANDOFF_TRIAL_DIR only. Views of another build,
# linked in as build/handoff, are older than this checkout's scripts, and
# make writes them again unless the hand-off scripts and constraints are
# named with -o.
HANDOFF_TRIAL_DIR        ?= $(BUILD)/handoff_trial
HANDOFF_TRIAL_SIGNOFF    ?= $(BUILD)/signoff/llr_slice/timing/func

# 'make handoff' logs its views sessions in this build's ORFS folder of
# each level, also where the final databases come from another build.
HANDOFF_TRIAL_SLICE_LOGS ?= $(FLOW_BUILD)/llr_slice/logs/asap7/llr_slice/base
HANDOFF_TRIAL_PORT_LOGS  ?= $(FLOW_BUILD)/llr_port/logs/asap7/llr_port/base

HANDOFF_TRIAL_OUT        := $(abspath $(HANDOFF_TRIAL_DIR))
HANDOFF_TRIAL_VIEWS      := $(call handoff_files,llr_port) $(call handoff_files,llr_slice)
HANDOFF_TRIAL_SESSIONS   := $(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(HANDOFF_TRIAL_OUT)/, \
                            trial_$(corner).log stacked_$(corner).log))
HANDOFF_TRIAL_TIMING     := $(foreach kit,SS TT FF,$(HANDOFF_TRIAL_SIGNOFF)/$(kit)/sta.tsv)
HANDOFF_TRIAL_RESETS     := core_rst_n core_clk apb_rst_n apb_clk \
                            $(foreach port,0 1 2 3 4 5 6 7,tx_rst_n_$(port) tx_clk_$(port) rx_rst_n_$(port) rx_clk_$(port))

# The kit's RVT buffers and inverters of a corner, which drive the
# trial's ports: $(1) corner
handoff_trial_driver      = $(strip $(foreach lib,$(call budget_libs,$(1)),$(if $(findstring _INVBUF_RVT_,$(notdir $(lib))),$(lib))))

# Both sessions on the final database, at the corner of the rule ($*)
HANDOFF_TRIAL_STACKED     = LLR_STACKED_ODB=$(HANDOFF_SLICE_FROM)/6_final.odb LLR_STACKED_BLOCKS="u_port_*" \
                            LLR_STACKED_LIBS="$(call budget_libs,$*)" \
                            LLR_STACKED_SPEF=$(HANDOFF)/llr_slice/llr_slice_$*.spef \
                            LLR_STACKED_SDC=$(HANDOFF)/llr_slice/llr_slice_func_$*.sdc

# One session from an empty environment at one thread: $(1) variables and
# command. The log is kept only when the session reaches its last line,
# so that a failed session runs again.
define handoff_trial_session
	mkdir -p $(HANDOFF_TRIAL_OUT)
	env -i PATH="$$PATH" HOME=$(HANDOFF_TRIAL_OUT) LLR_TRIAL_OUT=$(HANDOFF_TRIAL_OUT) LLR_TRIAL_TAG=$(basename $(@F)) \
	    $(1) > $@.run 2>&1 || { tail -3 $@.run; echo "FAIL: session $(basename $(@F)), see $@.run"; exit 1; }
	grep -qx 'TRIAL DONE $(basename $(@F))' $@.run || { echo "FAIL: session $(basename $(@F)) did not finish"; exit 1; }
	mv $@.run $@
endef

# Trial on the slice's views
$(HANDOFF_TRIAL_OUT)/trial_%.log: $(HANDOFF_TRIAL_VIEWS) scripts/handoff_trial.tcl scripts/handoff_trial_lib.tcl
	$(call handoff_trial_session,LLR_TRIAL_DESIGN=llr_slice LLR_TRIAL_CORNER=$* LLR_TRIAL_VIEWS=$(HANDOFF)/llr_slice \
	    LLR_TRIAL_DRIVER_LIB=$(call handoff_trial_driver,$*) \
	    LLR_TRIAL_SDC=$(HANDOFF)/llr_slice/llr_slice_func_$*.sdc LLR_TRIAL_RESETS="$(HANDOFF_TRIAL_RESETS)" \
	    $(STA) -no_init -no_splash -threads 1 -exit $(CURDIR)/scripts/handoff_trial.tcl)

# Final database on the partition's views ("stacked"). The trial less
# this session is the error of the slice's views alone.
$(HANDOFF_TRIAL_OUT)/stacked_%.log: $(HANDOFF_TRIAL_VIEWS) $(HANDOFF_SLICE_FROM)/6_final.odb \
    scripts/handoff_stacked.tcl scripts/handoff_trial_lib.tcl
	$(call handoff_trial_session,$(HANDOFF_TRIAL_STACKED) LLR_STACKED_PORT_VIEW=$(HANDOFF)/llr_port/llr_port_$*.lib \
	    LLR_TRIAL_RESETS="$(HANDOFF_TRIAL_RESETS)" \
	    $(OPENROAD) -no_init -no_splash -threads 1 -exit $(CURDIR)/scripts/handoff_stacked.tcl)

# The two readers stop with a FAIL line on a missing file or a line that
# they cannot parse
$(HANDOFF_TRIAL_OUT)/views.txt: $(HANDOFF_TRIAL_VIEWS) scripts/handoff_trial_views.py
	python3 scripts/handoff_trial_views.py $(HANDOFF)/llr_slice $(HANDOFF_TRIAL_SLICE_LOGS) $(HANDOFF_TRIAL_PORT_LOGS) \
	    > $@.run || { tail -1 $@.run; exit 1; }
	mv $@.run $@

$(HANDOFF_TRIAL_OUT)/tables.txt: $(HANDOFF_TRIAL_SESSIONS) $(HANDOFF_TRIAL_TIMING) scripts/handoff_trial_tables.py
	python3 scripts/handoff_trial_tables.py $(HANDOFF_TRIAL_OUT) $(abspath $(HANDOFF_TRIAL_SIGNOFF)) \
	    > $@.run || { tail -1 $@.run; exit 1; }
	mv $@.run $@

# A comparison, not a gate on slack. A port that misses setup or hold in
# the trial is reported in tables.txt and does not fail the target; a
# failed session, a missing file or an unparsed line does. The sessions
# run one after another.
.NOTPARALLEL: handoff-trial
handoff-trial: $(HANDOFF_TRIAL_TIMING) $(HANDOFF_TRIAL_SESSIONS) $(HANDOFF_TRIAL_OUT)/views.txt $(HANDOFF_TRIAL_OUT)/tables.txt
	@echo "handoff trial: $(HANDOFF_TRIAL_OUT)/tables.txt and views.txt"

# ----------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------
# What the sign-off command does not measure: scan shift through every
# chain, the four-state run, flat timing, the clock plan's skew and
# insertion, hold buffers, SLVT, utilization, channels and the IR drop of
# both levels together. The IR line reads both levels' sign-off reports,
# so 'make signoff' runs the levels first.
.NOTPARALLEL: project-checks
project-checks: check-scan check-four-state check-four-state-fails check-budgets check-budgets-fails check-flat-loads-fails
