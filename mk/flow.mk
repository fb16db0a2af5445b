# ----------------------------------------------------------------------
# flow.mk    OpenROAD-flow-scripts stages of the partition and the slice
# ----------------------------------------------------------------------
# Each stage is a file rule on the ORFS result that it writes, with the
# project's scripts among its prerequisites, so that a changed hook reruns
# its stage. The ORFS do- targets then run the stage without ORFS's own
# dependency checks.

NUM_CORES          ?= 4

# Threads of every flow run, fixed, since results repeat exactly only at
# one thread count
FLOW_CORES         := 8
FLOW_HOME          ?= /opt/orfs/flow
OPENROAD           ?= openroad
FLOW_BUILD         := $(CURDIR)/build/flow

LLR_PORT_SDC       ?= $(CURDIR)/constraints/llr_port.func.sdc
LLR_SLICE_SDC      ?= $(CURDIR)/constraints/llr_slice.func.sdc

# The platform's list plus DFFHQx4, which has no scan twin. It must be
# given here: the platform assigns DONT_USE_CELLS after the design config.
LLR_DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Stage of the partition that its views are written from. The slice's
# layout and sign-off take the hand-off views of the routed partition;
# the test command's early check of the synthesized slice takes views of
# the placed one, in a folder of their own.
PORT_ABSTRACT_FROM ?= 6_final
HANDOFF            := $(CURDIR)/$(BUILD)/handoff


# ----------------------------------------------------------------------
# ORFS invocation
# ----------------------------------------------------------------------
# $(1) level, $(2) ORFS targets, $(3) further variables
#
# ORFS's do- targets name no prerequisites, so under make -j a list such
# as 'do-5_3_fillcell do-5_route' ran both at once, and the copy to
# 5_route.odb failed ahead of the fill (make signoff, release run 4). Its
# targets are therefore made one after another.
define orfs
	mkdir -p $(FLOW_BUILD)/$(1)
	cd $(FLOW_BUILD)/$(1) && $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	    WORK_HOME=$(FLOW_BUILD)/$(1) \
	    NUM_CORES=$(FLOW_CORES) \
	    DONT_USE_CELLS='$(LLR_DONT_USE)' \
	    LLR_PORT_SDC=$(LLR_PORT_SDC) \
	    LLR_SLICE_SDC=$(LLR_SLICE_SDC) \
	    LLR_PORT_VIEWS=$(PORT_VIEWS) \
	    $(3) $(2)
endef

# Project checks run in ORFS's session set-up of a level: $(1) level,
# $(2) script, $(3) log name
define orfs_run
	$(call orfs,$(1),run,RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(3))
endef

PORT_RESULTS       := $(FLOW_BUILD)/llr_port/results/asap7/llr_port/base
SLICE_RESULTS      := $(FLOW_BUILD)/llr_slice/results/asap7/llr_slice/base
PORT_VIEWS         := $(if $(filter 6_final,$(PORT_ABSTRACT_FROM)),$(HANDOFF)/llr_port,$(PORT_RESULTS)/views_$(PORT_ABSTRACT_FROM))
PORT_VIEW_NEEDS    := $(addprefix $(PORT_VIEWS)/,llr_port.lef $(if $(filter 6_final,$(PORT_ABSTRACT_FROM)), \
                      llr_port_latency.tcl $(foreach corner,slow typical fast,llr_port_$(corner).lib)))

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------
# A stage depends on its level's stamp, which flow_stamp.py rewrites only
# when the variables and project files that the stage reads have changed,
# so that a stage reruns on content and not on dates.
FLOW_STAGES        := synth floorplan place cts grt route final
PORT_STAMPS        := $(FLOW_BUILD)/llr_port/stamps
SLICE_STAMPS       := $(FLOW_BUILD)/llr_slice/stamps

.PHONY: FORCE
FORCE:

$(foreach stage,$(FLOW_STAGES),$(FLOW_BUILD)/%/stamps/$(stage).sha): scripts/flow_stamp.py FORCE
	$(call orfs,$*,vars) > /dev/null
	python3 scripts/flow_stamp.py $(FLOW_BUILD)/$*/objects/asap7/$*/base/vars.sh $(FLOW_BUILD)/$*/stamps

.PHONY: synth-port floorplan-port place-port abstract-port check-setup-port check-floorplan-port
.PHONY: report-port images-port images-port-final cts-port grt-port route-port final-port gds-port
.PHONY: synth-slice floorplan-slice place-slice check-setup-slice check-floorplan-slice
.PHONY: report-slice images-slice images-slice-final cts-slice grt-slice route-slice final-slice gds-slice

# Pictures of a placed level: $(1) level, $(2) database
define flow_images
	mkdir -p $(FLOW_BUILD)/images
	LLR_IMAGE_ODB=$(2) LLR_IMAGE_STEM=$(FLOW_BUILD)/images/$(1) \
	    xvfb-run -a $(OPENROAD) -no_init -no_splash -exit scripts/flow_images.tcl
endef

# ----------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------
synth-port: $(PORT_RESULTS)/1_synth.odb
floorplan-port: $(PORT_RESULTS)/2_floorplan.odb
place-port: $(PORT_RESULTS)/3_place.odb check-setup-port
abstract-port: $(PORT_VIEW_NEEDS)

$(PORT_RESULTS)/1_synth.odb: $(PORT_STAMPS)/synth.sha
	rm -f $(PORT_RESULTS)/1_*
	$(call orfs,llr_port,synth)

$(PORT_RESULTS)/2_floorplan.odb: $(PORT_RESULTS)/1_synth.odb $(PORT_STAMPS)/floorplan.sha
	$(call orfs,llr_port,do-floorplan)

$(PORT_RESULTS)/3_place.odb: $(PORT_RESULTS)/2_floorplan.odb $(PORT_STAMPS)/place.sha
	$(call orfs,llr_port,do-place)


cts-port: $(PORT_RESULTS)/4_cts.odb
grt-port: $(PORT_RESULTS)/5_1_grt.odb
route-port: $(PORT_RESULTS)/5_route.odb
final-port: $(PORT_RESULTS)/6_final.odb
gds-port: $(PORT_RESULTS)/6_final.gds

$(PORT_RESULTS)/4_cts.odb: $(PORT_RESULTS)/3_place.odb $(PORT_STAMPS)/cts.sha
	$(call orfs,llr_port,do-cts)

$(PORT_RESULTS)/5_1_grt.odb: $(PORT_RESULTS)/4_cts.odb $(PORT_STAMPS)/grt.sha
	$(call orfs,llr_port,do-grt)

# Fill reads 5_2_route.odb, so the router's result is kept as
# 5_2_route_base.odb and the timing ECO writes 5_2_route.odb from it. The
# router's result is a target of its own, so that a change of the ECO
# reruns the ECO and fill only.
# The ECO's repair sees its new nets without wire load, so slew and
# capacitance are repaired this many percent under their limits, and the
# drivers of paths within this many ps of failing setup are sized.
export LLR_ECO_LIMIT_MARGIN := 5
export LLR_ECO_SETUP_GUARD  := 5

$(PORT_RESULTS)/5_2_route_base.odb: $(PORT_RESULTS)/5_1_grt.odb $(PORT_STAMPS)/route.sha
	$(call orfs,llr_port,do-5_2_route)
	mv $(PORT_RESULTS)/5_2_route.odb $@

$(PORT_RESULTS)/5_route.odb: $(PORT_RESULTS)/5_2_route_base.odb $(PORT_STAMPS)/route.sha flow/tcl/eco.tcl flow/tcl/clock_hang.tcl flow/tcl/clock_slew.tcl flow/tcl/clock_split.tcl \
    flow/tcl/eco_common.tcl flow/tcl/eco_route.tcl flow/tcl/stream_nets.tcl flow/tcl/wire_ends.tcl
	$(call orfs_run,llr_port,flow/tcl/eco.tcl,5_2_eco)
	$(call orfs,llr_port,do-5_3_fillcell do-5_route do-5_route.sdc)

$(PORT_RESULTS)/6_final.odb: $(PORT_RESULTS)/5_route.odb $(PORT_STAMPS)/final.sha
	$(call orfs,llr_port,do-finish)

$(PORT_RESULTS)/6_final.gds: $(PORT_RESULTS)/6_final.odb
	$(call orfs,llr_port,do-gds)

check-setup-port: $(PORT_RESULTS)/3_place.odb
	$(call orfs_run,llr_port,scripts/flow_check_setup.tcl,3_9_check_setup)

report-port: $(PORT_RESULTS)/3_place.odb
	$(call orfs_run,llr_port,scripts/flow_place_report.tcl,3_9_place_report)

images-port: $(PORT_RESULTS)/3_place.odb
	$(call flow_images,llr_port,$<)

images-port-final: $(PORT_RESULTS)/6_final.odb
	$(call flow_images,llr_port_final,$<)

# The routed partition's views are its hand-off views (mk/release.mk),
# with the mean clock latency at its registers for the slice's clock
# balance. Before routing, views are written from the placed partition
# with ideal clocks and no extraction, one corner a session, since with
# several loaded the fast view would carry the slow corner's
# clock-to-output. abstract_views.tcl then marks the reset pins' checks as
# recovery checks and leaves the clock tree paths out.
PORT_RESET_PINS    := core_rst_n tx_rst_n rx_rst_n

# Every view input takes the kit's transition limit
KIT_SLEW_LIMIT      = $(shell zcat -f $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz | \
    sed -n 's/^ *default_max_transition *: *\([0-9.]*\).*/\1/p' | head -1)

ifeq ($(PORT_ABSTRACT_FROM),6_final)
$(PORT_VIEWS)/llr_port_latency.tcl: $(foreach corner,slow typical fast,$(PORT_VIEWS)/llr_port_$(corner).lib)
	cat $(foreach corner,slow typical fast,$(PORT_VIEWS)/llr_port_latency_$(corner).tcl) > $@
else
PORT_IDEAL_VIEWS   := $(if $(filter 1_% 2_% 3_%,$(PORT_ABSTRACT_FROM)),1,0)
PORT_ABSTRACT_RUN  := RUN_SCRIPT=$(CURDIR)/scripts/flow_abstract.tcl ABSTRACT_SOURCE=$(PORT_ABSTRACT_FROM)
PORT_VIEW_FILES    := llr_port.lef llr_port_views.sdc $(foreach corner,slow typical fast,llr_port_$(corner).lib)

$(PORT_VIEWS)/llr_port.lef: $(PORT_RESULTS)/$(PORT_ABSTRACT_FROM).odb scripts/flow_abstract.tcl \
    flow/tcl/abstract_views.tcl
	$(call orfs,llr_port,run,$(PORT_ABSTRACT_RUN) RUN_LOG_NAME_STEM=generate_abstract_fast CORNERS=fast)
	$(call orfs,llr_port,run,$(PORT_ABSTRACT_RUN) RUN_LOG_NAME_STEM=generate_abstract_typical CORNERS=typical \
	    TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES)')
	$(call orfs,llr_port,run,$(PORT_ABSTRACT_RUN) RUN_LOG_NAME_STEM=generate_abstract_slow CORNERS=slow)
	mkdir -p $(PORT_VIEWS)
	cd $(PORT_RESULTS) && mv $(PORT_VIEW_FILES) $(PORT_VIEWS)/
	if [ $(PORT_IDEAL_VIEWS) = 0 ]; then \
	    cd $(PORT_RESULTS) && cat $(foreach corner,slow typical fast,llr_port_latency_$(corner).tcl) \
	        > $(PORT_VIEWS)/llr_port_latency.tcl; fi
	LLR_ABSTRACT_LIBS="$(foreach corner,slow typical fast,$(PORT_VIEWS)/llr_port_$(corner).lib)" \
	LLR_RESET_PINS="$(PORT_RESET_PINS)" LLR_IDEAL_CLOCK_VIEWS=$(PORT_IDEAL_VIEWS) LLR_INPUT_SLEW_LIMIT=$(KIT_SLEW_LIMIT) \
	    $(OPENROAD) -no_init -no_splash -exit flow/tcl/abstract_views.tcl || { rm -f $@; exit 1; }

endif

check-floorplan-port: $(PORT_RESULTS)/3_place.odb
	$(call orfs_run,llr_port,scripts/check_floorplan.py,3_9_check_floorplan)

# ----------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------
synth-slice: $(SLICE_RESULTS)/1_synth.odb
floorplan-slice: $(SLICE_RESULTS)/2_floorplan.odb
place-slice: $(SLICE_RESULTS)/3_place.odb check-setup-slice

$(SLICE_RESULTS)/1_synth.odb: $(SLICE_STAMPS)/synth.sha $(PORT_VIEW_NEEDS)
	rm -f $(SLICE_RESULTS)/1_*
	$(call orfs,llr_slice,synth)

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_RESULTS)/1_synth.odb $(SLICE_STAMPS)/floorplan.sha
	$(call orfs,llr_slice,do-floorplan)

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_STAMPS)/place.sha
	$(call orfs,llr_slice,do-place)

cts-slice: $(SLICE_RESULTS)/4_cts.odb
grt-slice: $(SLICE_RESULTS)/5_1_grt.odb
route-slice: $(SLICE_RESULTS)/5_route.odb
final-slice: $(SLICE_RESULTS)/6_final.odb
gds-slice: $(SLICE_RESULTS)/6_final.gds

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb $(SLICE_STAMPS)/cts.sha
	$(call orfs,llr_slice,do-cts)

$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_RESULTS)/4_cts.odb $(SLICE_STAMPS)/grt.sha
	$(call orfs,llr_slice,do-grt)

$(SLICE_RESULTS)/5_2_route_base.odb: $(SLICE_RESULTS)/5_1_grt.odb $(SLICE_STAMPS)/route.sha
	$(call orfs,llr_slice,do-5_2_route)
	mv $(SLICE_RESULTS)/5_2_route.odb $@

# The slice's ECO splits long clock leaves and mends hold before those
# leaves are routed. In release run 2 the routed split leaves of the
# status registers then missed FF hold by up to 19.4 ps on 14 endpoints,
# so a second round mends hold on the first round's extraction. It splits
# no leaf: a split of its own left its hold fix 42.7 ps short on the
# estimate of the unrouted leaf.
$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/5_2_route_base.odb $(SLICE_STAMPS)/route.sha flow/tcl/eco.tcl flow/tcl/clock_hang.tcl flow/tcl/clock_slew.tcl flow/tcl/clock_split.tcl \
    flow/tcl/eco_common.tcl flow/tcl/eco_route.tcl flow/tcl/stream_nets.tcl flow/tcl/wire_ends.tcl
	$(call orfs_run,llr_slice,flow/tcl/eco.tcl,5_2_eco)
	mv $(SLICE_RESULTS)/5_2_route.odb $(SLICE_RESULTS)/5_2_route_eco_1.odb
	$(call orfs,llr_slice,run,RUN_SCRIPT=$(CURDIR)/flow/tcl/eco.tcl RUN_LOG_NAME_STEM=5_2_eco_2 LLR_ECO_BASE=5_2_route_eco_1 \
	    LLR_ECO_SPLIT=0)
	$(call orfs,llr_slice,do-5_3_fillcell do-5_route do-5_route.sdc)

$(SLICE_RESULTS)/6_final.odb: $(SLICE_RESULTS)/5_route.odb $(SLICE_STAMPS)/final.sha
	$(call orfs,llr_slice,do-finish)

$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/6_final.odb $(PORT_RESULTS)/6_final.gds
	$(call orfs,llr_slice,do-gds)

check-setup-slice: $(SLICE_RESULTS)/3_place.odb
	$(call orfs_run,llr_slice,scripts/flow_check_setup.tcl,3_9_check_setup)

report-slice: $(SLICE_RESULTS)/3_place.odb
	$(call orfs_run,llr_slice,scripts/flow_place_report.tcl,3_9_place_report)

# Own cells of the slice by role, at synthesis, placement and final. The
# databases are read as they are, so that another build's results can be
# named, and one that is missing fails the count.
TOP_CELL_ODBS      ?= $(addprefix $(SLICE_RESULTS)/,1_synth.odb 3_place.odb 6_final.odb)
TOP_CELL_OUT       := $(BUILD)/reports/top_cells
TOP_CELL_COUNT     := $(OPENROAD) -threads 1 -no_init -no_splash -exit scripts/top_cell_count.tcl

.PHONY: report-slice-cells report-slice-cells-fails

report-slice-cells:
	mkdir -p $(TOP_CELL_OUT)
	LLR_CELL_ODBS="$(TOP_CELL_ODBS)" $(TOP_CELL_COUNT) 2>&1 | tee $(TOP_CELL_OUT)/top_cells.txt; \
	    test $${PIPESTATUS[0]} = 0
	grep -qx "TOP CELL COUNT DONE" $(TOP_CELL_OUT)/top_cells.txt

# The count must reject an empty database, and a copy of the synthesized
# slice with one buffer of no known role
report-slice-cells-fails:
	mkdir -p $(TOP_CELL_OUT)
	: > $(TOP_CELL_OUT)/empty.odb
	! LLR_CELL_ODBS=$(TOP_CELL_OUT)/empty.odb $(TOP_CELL_COUNT) > $(TOP_CELL_OUT)/fails_empty.log 2>&1
	grep -q "^FAIL: .*empty.odb is empty" $(TOP_CELL_OUT)/fails_empty.log
	LLR_STRAY_IN=$(firstword $(TOP_CELL_ODBS)) LLR_STRAY_OUT=$(TOP_CELL_OUT)/stray.odb \
	    $(OPENROAD) -threads 1 -no_init -no_splash -exit tests/cases/stray_buffer.tcl > $(TOP_CELL_OUT)/stray.log 2>&1
	! LLR_CELL_ODBS=$(TOP_CELL_OUT)/stray.odb $(TOP_CELL_COUNT) > $(TOP_CELL_OUT)/fails_stray.log 2>&1
	grep -qx "  unclassified  stray_buffer (BUFx2_ASAP7_75t_R)" $(TOP_CELL_OUT)/fails_stray.log
	grep -q "^FAIL: .*stray.odb: cells of no known role: 1$$" $(TOP_CELL_OUT)/fails_stray.log
	grep -qx "TOP CELL COUNT FAIL" $(TOP_CELL_OUT)/fails_stray.log
	@echo "top cell count rejects an empty database and a buffer of no known role"

images-slice: $(SLICE_RESULTS)/3_place.odb
	$(call flow_images,llr_slice,$<)

images-slice-final: $(SLICE_RESULTS)/6_final.odb
	$(call flow_images,llr_slice_final,$<)

check-floorplan-slice: $(SLICE_RESULTS)/3_place.odb
	$(call orfs_run,llr_slice,scripts/check_floorplan.py,3_9_check_floorplan)
