# Majuro-ADT flow targets

FLOW_WORK    ?= build/flow
FLOW_MAKE     = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK)
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/majuro_adt/base
FLOOR_CHECK   = openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

.PHONY: flow-synth flow-floorplan flow-place check-floorplan ci-flow

# Run the flow by stage
flow-synth:
	$(FLOW_MAKE) synth

flow-floorplan:
	$(FLOW_MAKE) floorplan

# Stop after detailed placement
flow-place:
	$(FLOW_MAKE) place

# Hold the placed design to the floorplan and scan targets
check-floorplan:
	CHECK_ODB=$(FLOW_RESULTS)/3_place.odb $(FLOOR_CHECK)

# Run through global placement, then fail on an unconstrained endpoint, a
# query that matches nothing, an illegal macro or an unconnected supply
ci-flow:
	$(FLOW_MAKE) $(FLOW_RESULTS)/3_3_place_gp.odb
	$(FLOW_MAKE) run RUN_SCRIPT=flow/scripts/ci_check.tcl RUN_LOG_NAME_STEM=ci_check
	CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb $(FLOOR_CHECK)
