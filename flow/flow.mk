FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_CORES ?= 8
FLOW_VIEWS ?= $(FLOW_ROOT)/build/macros
FLOW_VARIANT ?= base
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/coloane_scrb/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/coloane_scrb/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/coloane_scrb/$(FLOW_VARIANT)

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. DFFHQx4 has
# no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
FLOW_ORFS_DONT_USE = $(FLOW_DONT_USE)

FLOW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	PROJECT_ROOT=$(FLOW_ROOT) \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	FLOW_VIEWS=$(FLOW_VIEWS) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS="$(FLOW_ORFS_DONT_USE)" \
	$(if $(FLOW_RTL_FILES),FLOW_RTL_FILES="$(abspath $(FLOW_RTL_FILES))")

# run one stage: the result if out of date, or again with FORCE=1
flow_stage = $(FLOW_ORFS) $(if $(FORCE),do-$(1),$(FLOW_RESULTS)/$(1).odb)

.PHONY: flow-views flow-synth flow-floorplan flow-macros flow-taps flow-pdn flow-scan \
	flow-global-place flow-resize flow-detail-place flow-place flow-cts flow-global-route flow-detail-route flow-eco flow-final flow-check flow-check-negative flow-clock-check flow-clock-check-negative flow-check-final flow-handoff flow-handoff-views flow-timing flow-view-trial \
	flow-picture flow-picture-negative flow-clean

flow-views: $(FLOW_VIEWS)/fakeram_256x128_wide.lef

$(FLOW_VIEWS)/fakeram_256x128_wide.lef: $(FLOW_ROOT)/flow/macros/make_wide_views.py
	$(PYTHON_EXE) $< --platform $(FLOW_HOME)/platforms/asap7 --out $(FLOW_VIEWS)

# Synthesis maps to LVT alone, so that SLVT comes in only where timing repair swaps it in.
# That holds the SLVT share far below the specification's 35%.
flow-synth: FLOW_ORFS_DONT_USE = $(FLOW_DONT_USE) *_ASAP7_75t_SL
flow-synth: flow-views
	$(FLOW_ORFS) $(if $(FORCE),clean_synth) $(FLOW_RESULTS)/1_synth.odb

flow-floorplan: flow-synth
	$(call flow_stage,2_1_floorplan)

flow-macros: flow-floorplan
	$(call flow_stage,2_2_floorplan_macro)

flow-taps: flow-macros
	$(call flow_stage,2_3_floorplan_tapcell)

flow-pdn: flow-taps
	$(call flow_stage,2_4_floorplan_pdn)
	$(FLOW_ORFS) $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc

flow-scan: flow-pdn
	$(call flow_stage,3_1_place_gp_skip_io)

flow-global-place: flow-scan
	$(FLOW_ORFS) $(FLOW_RESULTS)/3_2_place_iop.odb
	$(call flow_stage,3_3_place_gp)

flow-resize: flow-global-place
	$(call flow_stage,3_4_place_resized)

flow-detail-place: flow-resize
	$(call flow_stage,3_5_place_dp)
	$(FLOW_ORFS) $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc

flow-place: flow-detail-place

flow-cts: flow-place
	$(call flow_stage,4_1_cts)
	$(FLOW_ORFS) $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc

flow-global-route: flow-cts
	$(call flow_stage,5_1_grt)

flow-detail-route: flow-global-route
	$(call flow_stage,5_2_route)

# The route after the change runs in a session of its own. After DRT-1231 it runs again in a
# new session, with the wires of the nets listed by the failed attempt removed.
FLOW_ECO_ROUTE_ATTEMPTS ?= 5
flow_eco_route = rm -f $(FLOW_RESULTS)/5_3_eco_reroute.txt; \
	for attempt in $$(seq $(FLOW_ECO_ROUTE_ATTEMPTS)); do \
	  $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=$(1)_$$attempt && exit 0; \
	  grep -q 'FLW-0972' $(FLOW_LOGS)/$(1)_$$attempt.log || exit 1; \
	done; exit 1

# The routed block is mended against its extracted parasitics, which a session of its own
# writes: the clock tree first, then slew, setup and hold, with an incremental route of the
# nets that the change touched and fill cells, and in a further session flavour swaps for what
# that route left. These stand in for the flow's fill stage.
$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_RESULTS)/5_2_route.odb $(FLOW_ROOT)/flow/scripts/eco.tcl \
		$(FLOW_ROOT)/flow/scripts/eco_extract.tcl $(FLOW_ROOT)/flow/scripts/eco_clock.tcl \
		$(FLOW_ROOT)/flow/scripts/eco_swap.tcl $(FLOW_ROOT)/flow/scripts/eco_procs.tcl $(FLOW_ROOT)/flow/scripts/spef_without.py $(FLOW_ROOT)/flow/scripts/spef_with_estimates.py \
		$(FLOW_ROOT)/flow/scripts/hold_buffers.tcl $(FLOW_ROOT)/flow/scripts/endpoint_slacks.tcl \
		$(FLOW_ROOT)/flow/scripts/via_resistance.tcl $(FLOW_ROOT)/flow/scripts/eco_route.tcl
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_3_eco_extract
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_3_eco
	$(call flow_eco_route,5_3_eco_route)
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco_swap.tcl RUN_LOG_NAME_STEM=5_3_eco_swap

flow-eco: flow-detail-route $(FLOW_RESULTS)/5_3_fillcell.odb
	$(FLOW_ORFS) $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc

flow-final: flow-eco
	$(FLOW_ORFS) $(FLOW_LOGS)/6_report.log $(FLOW_RESULTS)/6_final.gds

# The floorplan and scan checks and the early sign-off run read the globally placed database,
# which has the chains stitched, so that CI stops before legalization.
FLOW_CHECK_STAGE ?= 3_3_place_gp

# Before legalization the cells do not stand on their rails, so the supply check there covers
# the grid and the fixed instances, every macro and tap cell among them.
flow-check:
	$(PYTHON_EXE) $(FLOW_ROOT)/scripts/floorplan_check.py --odb $(FLOW_RESULTS)/$(FLOW_CHECK_STAGE).odb \
		--config $(FLOW_ROOT)/flow/config.mk --flow-makefile $(FLOW_ROOT)/flow/flow.mk \
		--reports $(FLOW_REPORTS)
	FLOW_GRID_DB=$(FLOW_RESULTS)/$(FLOW_CHECK_STAGE).odb FLOW_GRID_FIXED_ONLY=1 \
		openroad -exit -no_splash $(FLOW_ROOT)/flow/scripts/grid_check.tcl

flow-timing:
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/unit_paths.tcl RUN_LOG_NAME_STEM=unit_paths \
		FLOW_UNIT_PATHS_DB=$(or $(FLOW_TIMING_DB),3_place.odb)

# Hand-off views. Each timing view is written in a session of its own, since with several
# corners loaded the fast view takes the slow clock-to-output, and without the inputs' driving
# cell. The kit has one set of extraction rules, so the parasitics of the three corners are the
# same extraction.
FLOW_HANDOFF = $(FLOW_WORK)/handoff/$(FLOW_VARIANT)
FLOW_HANDOFF_VIEW = $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/timing_view.tcl FLOW_HANDOFF=$(FLOW_HANDOFF)

flow-handoff: flow-final
	$(MAKE) --no-print-directory flow-handoff-views

flow-handoff-views:
	mkdir -p $(FLOW_HANDOFF)
	$(FLOW_HANDOFF_VIEW) RUN_LOG_NAME_STEM=timing_view_slow CORNERS=slow
	$(FLOW_HANDOFF_VIEW) RUN_LOG_NAME_STEM=timing_view_typ CORNERS=typ
	$(FLOW_HANDOFF_VIEW) RUN_LOG_NAME_STEM=timing_view_fast CORNERS=fast
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_HANDOFF)/coloane_scrb.gds
	cp $(FLOW_RESULTS)/6_final.v $(FLOW_HANDOFF)/coloane_scrb.v
	cp $(FLOW_RESULTS)/6_final.odb $(FLOW_HANDOFF)/coloane_scrb.odb
	for corner in slow typ fast; do cp $(FLOW_RESULTS)/6_final.spef $(FLOW_HANDOFF)/coloane_scrb_$$corner.spef; done
	cp $(FLOW_ROOT)/constraints/func.sdc $(FLOW_HANDOFF)/coloane_scrb_func.sdc
	cp $(FLOW_ROOT)/constraints/shift.sdc $(FLOW_HANDOFF)/coloane_scrb_shift.sdc
	PIN_ORDER_DB=$(FLOW_RESULTS)/6_final.odb PIN_ORDER_OUT=$(FLOW_HANDOFF)/pin_order.csv \
		openroad -exit -no_splash $(FLOW_ROOT)/flow/scripts/pin_order.tcl

# the insertion-delay target on the final database
FLOW_CLOCK_CHECK = $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/clock_check.tcl CORNERS=slow

flow-clock-check:
	$(FLOW_CLOCK_CHECK) RUN_LOG_NAME_STEM=clock_check CLOCK_CHECK_DB=$(FLOW_RESULTS)/6_final.odb \
		CLOCK_CHECK_SPEF=$(FLOW_RESULTS)/6_final.spef
	grep -q '^clock check: 0 failed' $(FLOW_LOGS)/clock_check.log

# The check must fail on a copy in which one register is clocked about 160 ps late.
flow-clock-check-negative:
	mkdir -p $(FLOW_WORK)/broken
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/clock_check_break.tcl CORNERS=slow RUN_LOG_NAME_STEM=clock_break \
		CLOCK_CHECK_DB=$(FLOW_RESULTS)/6_final.odb CLOCK_CHECK_BROKEN=$(FLOW_WORK)/broken/6_final.odb
	$(FLOW_CLOCK_CHECK) RUN_LOG_NAME_STEM=clock_check_broken CLOCK_CHECK_DB=$(FLOW_WORK)/broken/6_final.odb \
		CLOCK_CHECK_SPEF=$(FLOW_RESULTS)/6_final.spef
	grep -q '^FAIL insertion delay ' $(FLOW_LOGS)/clock_check_broken.log
	! grep -q '^clock check: 0 failed' $(FLOW_LOGS)/clock_check_broken.log

# the floorplan targets again on the final database, and the supply connectivity of every
# cell, which needs legal placement
# The changed block keeps the floorplan of the signed-off one, whose reports hold the core size.
FLOW_FLOORPLAN_REPORTS ?= $(FLOW_REPORTS)

flow-check-final:
	$(PYTHON_EXE) $(FLOW_ROOT)/scripts/floorplan_check.py --odb $(FLOW_RESULTS)/6_final.odb \
		--config $(FLOW_ROOT)/flow/config.mk --flow-makefile $(FLOW_ROOT)/flow/flow.mk \
		--reports $(FLOW_FLOORPLAN_REPORTS)
	FLOW_GRID_DB=$(FLOW_RESULTS)/6_final.odb openroad -exit -no_splash $(FLOW_ROOT)/flow/scripts/grid_check.tcl

# pin access and a global route to the wide views' pins
flow-view-trial:
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/view_trial.tcl RUN_LOG_NAME_STEM=view_trial \
		FLOW_TRIAL_DB=$(or $(FLOW_TRIAL_DB),3_place.odb)

# a picture of the block at a stage, cells coloured by unit and macros named
FLOW_PICTURE_STAGE ?= 3_place

flow-picture:
	$(PYTHON_EXE) $(FLOW_ROOT)/flow/scripts/layout_picture.py --odb $(FLOW_RESULTS)/$(FLOW_PICTURE_STAGE).odb \
		--out $(FLOW_REPORTS)/$(FLOW_PICTURE_STAGE).png

flow-picture-negative:
	PYTHON_EXE=$(PYTHON_EXE) sh $(FLOW_ROOT)/tests/picture/picture_negative.sh $(FLOW_RESULTS) $(FLOW_WORK)/picture_negative

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/objects $(FLOW_WORK)/reports

# The check must fail on a broken copy of the settings (a top layer of M9, 60% utilization),
# on a broken copy of the design (key maps turned R90, region table lowered by 8 um, one
# trial-state file lowered by 2 um), and on a copy with one macro's VDD pin off its net and
# the VSS grid cut from its M7 straps.
FLOW_BROKEN = $(FLOW_WORK)/broken

flow-check-negative:
	mkdir -p $(FLOW_BROKEN)
	sed -e 's/^export MAX_ROUTING_LAYER = M7$$/export MAX_ROUTING_LAYER = M9/' \
		-e 's/^export FLOW_UTILIZATION = 0.54$$/export FLOW_UTILIZATION = 0.60/' \
		$(FLOW_ROOT)/flow/config.mk > $(FLOW_BROKEN)/config.mk
	FLOW_BROKEN_INPUT=$(FLOW_RESULTS)/$(FLOW_CHECK_STAGE).odb FLOW_BROKEN_OUTPUT=$(FLOW_BROKEN)/$(FLOW_CHECK_STAGE).odb \
		openroad -exit -no_splash $(FLOW_ROOT)/flow/scripts/break_floorplan.tcl > $(FLOW_BROKEN)/break.log
	! $(PYTHON_EXE) $(FLOW_ROOT)/scripts/floorplan_check.py --odb $(FLOW_RESULTS)/$(FLOW_CHECK_STAGE).odb \
		--config $(FLOW_BROKEN)/config.mk --flow-makefile $(FLOW_ROOT)/flow/flow.mk \
		--reports $(FLOW_REPORTS) > $(FLOW_BROKEN)/settings.log
	grep 'FAIL settings: top routing layer' $(FLOW_BROKEN)/settings.log
	grep 'FAIL settings: utilization' $(FLOW_BROKEN)/settings.log
	! $(PYTHON_EXE) $(FLOW_ROOT)/scripts/floorplan_check.py --odb $(FLOW_BROKEN)/$(FLOW_CHECK_STAGE).odb \
		--config $(FLOW_ROOT)/flow/config.mk --flow-makefile $(FLOW_ROOT)/flow/flow.mk \
		--reports $(FLOW_REPORTS) > $(FLOW_BROKEN)/design.log
	grep 'FAIL orientation fakeram_256x128_wide' $(FLOW_BROKEN)/design.log
	grep 'FAIL macro on a core edge.*u_region_table' $(FLOW_BROKEN)/design.log
	grep 'FAIL macro on a core edge.*u_trial_state_high' $(FLOW_BROKEN)/design.log
	FLOW_BROKEN_INPUT=$(FLOW_RESULTS)/$(FLOW_CHECK_STAGE).odb FLOW_BROKEN_OUTPUT=$(FLOW_BROKEN)/grid.odb \
		openroad -exit -no_splash $(FLOW_ROOT)/flow/scripts/break_grid.tcl > $(FLOW_BROKEN)/break_grid.log
	! FLOW_GRID_DB=$(FLOW_BROKEN)/grid.odb FLOW_GRID_FIXED_ONLY=1 \
		openroad -exit -no_splash $(FLOW_ROOT)/flow/scripts/grid_check.tcl > $(FLOW_BROKEN)/grid.log 2>&1
	grep 'FAIL grid .*/VDD has no net' $(FLOW_BROKEN)/grid.log
	grep 'FAIL grid VSS:' $(FLOW_BROKEN)/grid.log

# the late change's stages on the copied routed block, without the stages before it
eco-stages: eco-extract eco-change eco-route eco-slew

eco-extract:
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_3_eco_extract

eco-change:
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_3_eco \
		FLOW_ECO_CHANGE_TCL=$(FLOW_ROOT)/flow/scripts/late_change.tcl

eco-route:
	$(call flow_eco_route,5_3_eco_route)
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco_swap.tcl RUN_LOG_NAME_STEM=5_3_eco_swap

# Loads that still slew past the swaps' aim on the extraction, and drivers past their
# capacitance limit, are mended and routed again, and the swaps run once more, up to
# FLOW_ECO_SLEW_ROUNDS times. A round that finds nothing ends the stage without a route.
FLOW_ECO_SLEW_ROUNDS ?= 2
eco-slew:
	for round in $$(seq $(FLOW_ECO_SLEW_ROUNDS)); do \
	  $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco_slew.tcl RUN_LOG_NAME_STEM=5_3_eco_slew_$${round} || exit 1; \
	  [ -f $(FLOW_RESULTS)/5_3_eco_slew.txt ] || exit 0; \
	  ( $(call flow_eco_route,5_3_eco_slew_route_$${round}) ) || exit 1; \
	  $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco_swap.tcl RUN_LOG_NAME_STEM=5_3_eco_slew_swap_$${round} || exit 1; \
	done

eco-finish:
	$(FLOW_ORFS) do-5_route do-5_route.sdc do-finish do-gds
