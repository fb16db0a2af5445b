# ----------------------------------------------------------------------
# boundary.mk    Partition boundary slack, views against flat timing
# ----------------------------------------------------------------------
# Every data pin of the eight partitions and every slice port, timed on
# the slice's final database with the partition's Liberty views, as
# sign-off times it, and flat with both levels' netlists and SPEF, as the
# flat timing check times it. Each mode at each corner is a session of
# its own.
#
# The inputs are this build's unless these name another build's files.
# They are read in the recipes only, so that a newer script never sends
# make back into the flow; a listing of their sizes and times stands in
# for them as a prerequisite. BOUNDARY_SIGNOFF is the slice's sign-off
# run, whose own extraction the views sessions read and whose slacks the
# table compares with theirs; left empty, the views sessions read the
# flow's SPEF. BOUNDARY_VIEWS_NAME keeps the sessions of several view
# sets apart, and the flat sessions are shared.
BOUNDARY_PORT_FROM  ?= $(PORT_RESULTS)
BOUNDARY_SLICE_FROM ?= $(SLICE_RESULTS)
BOUNDARY_PORT_VIEWS ?= $(HANDOFF)/llr_port
BOUNDARY_SIGNOFF    ?= $(BUILD)/signoff/llr_slice
BOUNDARY_DIR        ?= $(BUILD)/boundary
BOUNDARY_VIEWS_NAME ?= views
BOUNDARY_STAGE      ?= final

# Views less flat, in ps. The table reports the aim and fails only on a
# missing or unreadable input, or with BOUNDARY_GATE=--gate.
BOUNDARY_AIM        ?= 2
BOUNDARY_GATE       ?=

# Four sessions at once, at one thread each. A flat session spends most
# of its 9 min in the SDC's mean clock arrivals, which run on one thread,
# and takes about 5 GB.
BOUNDARY_JOBS       := 4
BOUNDARY_THREADS    := 1

# The flat check reads each partition's SPEF with read_spef -path, which
# drops the coupling capacitance on the partition's port nodes. Flat
# sessions of these runs read a copy with that coupling as ground, so
# that the table can tell the check's under-load from the views' error.
BOUNDARY_GROUNDED_RUNS ?= func_slow func_fast

BOUNDARY_RUNS       := func_slow func_fast shift_slow shift_fast
BOUNDARY_OUT        := $(abspath $(BOUNDARY_DIR))
BOUNDARY_VIEWS_OUT  := $(BOUNDARY_OUT)/$(BOUNDARY_VIEWS_NAME)
BOUNDARY_FLAT_OUT   := $(BOUNDARY_OUT)/flat
BOUNDARY_GROUNDED_OUT := $(BOUNDARY_OUT)/flat_grounded
BOUNDARY_GROUNDED_SPEF := $(BOUNDARY_GROUNDED_OUT)/llr_port.spef
BOUNDARY_SESSIONS   := $(foreach run,$(BOUNDARY_RUNS),$(BOUNDARY_VIEWS_OUT)/$(run).log $(BOUNDARY_FLAT_OUT)/$(run).log) \
                       $(foreach run,$(BOUNDARY_GROUNDED_RUNS),$(BOUNDARY_GROUNDED_OUT)/$(run).log)
BOUNDARY_SCRIPTS    := scripts/boundary_slack.tcl scripts/budget_lib.tcl \
                       constraints/llr_slice.func.sdc constraints/llr_slice.shift.sdc

# The shift sessions read copies of the kit's sequential libraries whose
# clock gates' clock arcs carry no when condition. Held at 1 by scan_en,
# the condition on SE passes no edge in OpenSTA, so the registers behind
# every gate went untimed in shift, and sign-off, which times them, read
# 7,026 slacks at partition pins and slice ports that the views session
# did not. In func the condition is not constant and the kit's files
# serve. This file is read ahead of mk/flow.mk, hence FLOW_HOME here.
BOUNDARY_LIBERTY    := $(BOUNDARY_OUT)/liberty
FLOW_HOME           ?= /opt/orfs/flow
boundary_libs        = $(foreach lib,$(call budget_libs,$(call boundary_corner,$(1))),$(if $(and \
                       $(filter shift,$(call boundary_mode,$(1))),$(findstring _SEQ_,$(notdir $(lib)))),\
                       $(BOUNDARY_LIBERTY)/$(notdir $(lib)),$(lib)))

$(BOUNDARY_LIBERTY)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	mkdir -p $(@D)
	awk '/^ *when : "\(ENA\) \+ \(!ENA \* SE\)";$$/ && previous ~ /timing_type : combinational/ \
	    { sub(/when.*/, ""); print; previous = $$0; next } { print; previous = $$0 }' $< > $@.run
	test $$(grep -c 'when : "(ENA)' $@.run) -lt $$(grep -c 'when : "(ENA)' $<)
	mv $@.run $@

boundary_mode        = $(firstword $(subst _, ,$(1)))
boundary_corner      = $(lastword $(subst _, ,$(1)))
boundary_view        = $(abspath $(BOUNDARY_PORT_VIEWS))/llr_port_$(1).lib
boundary_spef        = $(abspath $(if $(BOUNDARY_SIGNOFF),$(BOUNDARY_SIGNOFF)/parasitics/$(if $(filter slow,$(1)),SS,FF).spef,\
                       $(BOUNDARY_SLICE_FROM)/6_final.spef))

BOUNDARY_VIEWS_INPUTS = $(abspath $(BOUNDARY_SLICE_FROM)/6_final.odb) $(call boundary_spef,slow) $(call boundary_spef,fast) \
                        $(call boundary_view,slow) $(call boundary_view,fast)
BOUNDARY_FLAT_INPUTS  = $(abspath $(addprefix $(BOUNDARY_SLICE_FROM)/,6_final.v 6_final.spef) \
                        $(addprefix $(BOUNDARY_PORT_FROM)/,6_final.v 6_final.spef))

.PHONY: boundary-table boundary-table-fails boundary-inputs

# Listing of a session kind's inputs, rewritten only when it changes:
# $(1) files. A missing file fails here, before any session starts.
define boundary_listing
	@mkdir -p $(@D)
	@for file in $(1); do test -f $$file || { echo "FAIL: missing file $$file"; exit 1; }; done
	@ls -lL --time-style=full-iso $(1) > $@.run
	@if cmp -s $@.run $@; then rm $@.run; else mv $@.run $@; fi
endef

boundary-inputs:
	@true

$(BOUNDARY_VIEWS_OUT)/inputs.txt: boundary-inputs
	$(call boundary_listing,$(BOUNDARY_VIEWS_INPUTS))

$(BOUNDARY_FLAT_OUT)/inputs.txt: boundary-inputs
	$(call boundary_listing,$(BOUNDARY_FLAT_INPUTS))

# One session from an empty environment, at the mode and corner of the
# rule's stem: $(1) views or flat, $(2) further variables and command.
# The log is kept only when the session reaches its last line, so that a
# failed session runs again.
define boundary_session
	mkdir -p $(@D)
	$(if $(filter $(BOUNDARY_LIBERTY)/%,$(call boundary_libs,$*)),$(MAKE) --no-print-directory \
	    $(filter $(BOUNDARY_LIBERTY)/%,$(call boundary_libs,$*)))
	env -i PATH="$$PATH" HOME=$(@D) LLR_BOUNDARY_SESSION=$(1) LLR_BOUNDARY_TAG=$* \
	    LLR_BOUNDARY_TABLE=$(@D)/$*.tsv LLR_MODE=$(call boundary_mode,$*) LLR_CORNER=$(call boundary_corner,$*) \
	    LLR_STAGE=$(BOUNDARY_STAGE) LLR_LIBS="$(call boundary_libs,$*)" \
	    $(2) $(CURDIR)/scripts/boundary_slack.tcl > $@.run 2>&1 \
	    || { tail -3 $@.run; echo "FAIL: $(1) session $*, see $@.run"; exit 1; }
	grep -qx 'BOUNDARY DONE $*' $@.run || { echo "FAIL: $(1) session $* did not finish"; exit 1; }
	mv $@.run $@
endef

# Slice on the partition's views
$(BOUNDARY_VIEWS_OUT)/%.log: $(BOUNDARY_VIEWS_OUT)/inputs.txt $(BOUNDARY_SCRIPTS)
	$(call boundary_session,views,LLR_SLICE_ODB=$(abspath $(BOUNDARY_SLICE_FROM))/6_final.odb \
	    LLR_SLICE_SPEF=$(call boundary_spef,$(call boundary_corner,$*)) LLR_PORT_LIB=$(call boundary_view,$(call boundary_corner,$*)) \
	    $(OPENROAD) -no_init -no_splash -threads $(BOUNDARY_THREADS) -exit)

# Slice and partitions flat, in the flat timing check's own session:
# $(1) the partition's SPEF
boundary_flat = $(call boundary_session,flat,LLR_SLICE_NETLIST=$(abspath $(BOUNDARY_SLICE_FROM))/6_final.v \
    LLR_SLICE_SPEF=$(abspath $(BOUNDARY_SLICE_FROM))/6_final.spef \
    LLR_PORT_NETLIST=$(abspath $(BOUNDARY_PORT_FROM))/6_final.v LLR_PORT_SPEF=$(1) \
    $(STA) -no_init -no_splash -threads $(BOUNDARY_THREADS) -exit)

$(BOUNDARY_FLAT_OUT)/%.log: $(BOUNDARY_FLAT_OUT)/inputs.txt scripts/flat_session.tcl $(BOUNDARY_SCRIPTS)
	$(call boundary_flat,$(abspath $(BOUNDARY_PORT_FROM))/6_final.spef)

$(BOUNDARY_GROUNDED_SPEF): $(BOUNDARY_FLAT_OUT)/inputs.txt scripts/spef_ground_ports.py
	mkdir -p $(@D)
	python3 scripts/spef_ground_ports.py $(abspath $(BOUNDARY_PORT_FROM))/6_final.spef $@.run
	mv $@.run $@

$(BOUNDARY_GROUNDED_OUT)/%.log: $(BOUNDARY_GROUNDED_SPEF) scripts/flat_session.tcl $(BOUNDARY_SCRIPTS)
	$(call boundary_flat,$(BOUNDARY_GROUNDED_SPEF))

$(BOUNDARY_VIEWS_OUT)/table.txt: $(BOUNDARY_SESSIONS) scripts/boundary_table.py
	python3 scripts/boundary_table.py --views $(BOUNDARY_VIEWS_OUT) --flat $(BOUNDARY_FLAT_OUT) \
	    $(if $(BOUNDARY_GROUNDED_RUNS),--grounded $(BOUNDARY_GROUNDED_OUT)) $(if $(BOUNDARY_SIGNOFF),--signoff $(abspath $(BOUNDARY_SIGNOFF))/timing) --aim $(BOUNDARY_AIM) $(BOUNDARY_GATE) \
	    > $@.run || { cat $@.run; exit 1; }
	mv $@.run $@

# Sign-off's tables are read each time, since they come from its own run
.NOTPARALLEL: boundary-table boundary-table-fails
boundary-table:
	$(MAKE) --no-print-directory $(sort $(foreach run,$(BOUNDARY_RUNS),$(filter $(BOUNDARY_LIBERTY)/%,$(call boundary_libs,$(run)))))
	$(MAKE) --no-print-directory -j $(BOUNDARY_JOBS) $(BOUNDARY_SESSIONS)
	rm -f $(BOUNDARY_VIEWS_OUT)/table.txt
	$(MAKE) --no-print-directory $(BOUNDARY_VIEWS_OUT)/table.txt
	@cat $(BOUNDARY_VIEWS_OUT)/table.txt

# ----------------------------------------------------------------------
# Failing cases
# ----------------------------------------------------------------------
# A views session without its view must stop, and a view whose late
# clock-to-output tables of sw_ready are 20 ps longer must fail the table
# at those pins, with the good sessions of the other modes and corners.
BOUNDARY_BAD        := $(BOUNDARY_OUT)/bad
BOUNDARY_SHIFTED    := $(BOUNDARY_BAD)/shifted

boundary-table-fails: $(BOUNDARY_SESSIONS)
	rm -rf $(BOUNDARY_BAD)
	mkdir -p $(BOUNDARY_BAD)/missing $(BOUNDARY_SHIFTED)
	! $(MAKE) --no-print-directory $(BOUNDARY_BAD)/missing/func_slow.log BOUNDARY_VIEWS_NAME=bad/missing \
	    BOUNDARY_PORT_VIEWS=$(BOUNDARY_BAD)/absent > $(BOUNDARY_BAD)/missing.txt 2>&1
	grep -q 'FAIL: missing file .*/bad/absent/llr_port_slow.lib' $(BOUNDARY_BAD)/missing.txt
	python3 tests/cases/shift_view_arc.py $(call boundary_view,slow) $(BOUNDARY_SHIFTED)/views/llr_port_slow.lib \
	    --pin sw_ready --ps 20
	cp $(call boundary_view,fast) $(BOUNDARY_SHIFTED)/views/
	$(MAKE) --no-print-directory $(BOUNDARY_SHIFTED)/func_slow.log BOUNDARY_VIEWS_NAME=bad/shifted \
	    BOUNDARY_PORT_VIEWS=$(BOUNDARY_SHIFTED)/views
	cp $(foreach run,func_fast shift_slow shift_fast,$(BOUNDARY_VIEWS_OUT)/$(run).log $(BOUNDARY_VIEWS_OUT)/$(run).tsv) \
	    $(BOUNDARY_SHIFTED)/
	! python3 scripts/boundary_table.py --views $(BOUNDARY_SHIFTED) --flat $(BOUNDARY_FLAT_OUT) --show 'u_port_[0-7]/sw_ready' --gate \
	    > $(BOUNDARY_BAD)/shifted.txt
	grep -q '^BOUNDARY AIM FAIL' $(BOUNDARY_BAD)/shifted.txt
	test $$(grep -cE '^  u_port_[0-7]/sw_ready +\S+ +\S+ +-(19|2[0-3])\.[0-9]+ .*clock-to-output arc$$' $(BOUNDARY_BAD)/shifted.txt) = 8
	@tail -3 $(BOUNDARY_BAD)/missing.txt
	@grep -E 'u_port_[0-7]/sw_ready|^BOUNDARY' $(BOUNDARY_BAD)/shifted.txt
	@echo "boundary table rejects a missing view and a view with a shifted arc"
