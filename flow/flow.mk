# Majuro-ADT flow targets

FLOW_WORK    ?= build/flow
FLOW_MAKE     = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK)
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/majuro_adt/base
ECO_RESULTS   = $(FLOW_WORK)/results/asap7/majuro_adt/eco
ECO_ROUTE_RESULTS = $(FLOW_WORK)/results/asap7/majuro_adt/eco_route
FLOOR_CHECK   = openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

.PHONY: flow-synth flow-floorplan flow-place flow-cts flow-route flow-final flow-eco flow-all \
	check-floorplan check-clock check-cells ci-flow

# Run the flow by stage
flow-synth:
	$(FLOW_MAKE) synth

flow-floorplan:
	$(FLOW_MAKE) floorplan

# Stop after detailed placement
flow-place:
	$(FLOW_MAKE) place

# Build the clock tree and repair timing against it
flow-cts:
	$(FLOW_MAKE) cts

# Route globally and in detail, then fill
flow-route:
	$(FLOW_MAKE) route

# Write the final database, its report and the GDS
flow-final:
	$(FLOW_MAKE) finish

# Repair the routed database and stream it again, in two passes
# Each pass writes the database unchanged when nothing fails, so that
# sign-off always reads the variant eco. Both raise hold slack under
# ECO_HOLD_MARGIN (ps) by threshold-voltage swaps, which keep the wiring.
# The first pass, the variant eco_route, gives what the swaps leave under
# the margin hold buffers and routes the design again from its guides; its
# final report extracts the new wiring. The second, the variant eco, trims
# the clock skew to ECO_CLOCK_SKEW (ps) at the slow corner on those
# parasitics, then mends setup, slew and hold by swaps only. Flat timing at
# the top can read hold inside a block some 4 to 6 ps worse than the block
# alone, and the flow's extraction read hold 0.7 to 0.8 ps better than
# sign-off's on route-2, so the margin is 8 ps. The trim aims under the
# 44.55 ps (5% of the period) that the tree must meet, since sign-off
# extracts its own parasitics.
ECO_HOLD_MARGIN ?= 8
ECO_CLOCK_SKEW  ?= 40

flow-eco: flow-final
	rm -f $(ECO_ROUTE_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.odb
	$(FLOW_MAKE) FLOW_VARIANT=eco_route ECO_SOURCE_DIR=$(FLOW_RESULTS) \
		ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_BUFFERS=1 ECO_CLOCK_SKEW= run \
		RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -f $(ECO_ROUTE_RESULTS)/6_1_fill.odb
	$(FLOW_MAKE) FLOW_VARIANT=eco_route do-6_report
	$(FLOW_MAKE) FLOW_VARIANT=eco ECO_SOURCE_DIR=$(ECO_ROUTE_RESULTS) \
		ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_BUFFERS=0 ECO_CLOCK_SKEW=$(ECO_CLOCK_SKEW) run \
		RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -f $(ECO_RESULTS)/6_1_fill.odb
	$(FLOW_MAKE) FLOW_VARIANT=eco do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

# Run everything from synthesis to the ECO's GDS
flow-all: flow-eco

# Hold the placed design to the floorplan and scan targets
check-floorplan:
	CHECK_ODB=$(FLOW_RESULTS)/3_place.odb $(FLOOR_CHECK)

# Report insertion delay, skew, SRAM clock arrival and hold buffers
check-clock:
	DESIGN_FILE=$(FLOW_RESULTS)/4_cts.odb openroad -exit -no_init -threads 4 scripts/clock_report.tcl

# Hold the final database to the gated-flop and SLVT shares
check-cells:
	DESIGN_FILE=$(ECO_RESULTS)/6_final.odb openroad -exit -no_init -threads 1 scripts/cell_shares.tcl

# Run through global placement, then fail on an unconstrained endpoint, a
# query that matches nothing, an illegal macro or an unconnected supply
ci-flow:
	$(FLOW_MAKE) $(FLOW_RESULTS)/3_3_place_gp.odb
	$(FLOW_MAKE) run RUN_SCRIPT=flow/scripts/ci_check.tcl RUN_LOG_NAME_STEM=ci_check
	CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb $(FLOOR_CHECK)
