# Inclusive-threshold ECO on release 1.2's routed database

THRESHOLD_SYNTH     = $(THRESHOLD_DIR)/flow/results/asap7/majuro_adt/base
THRESHOLD_RESULTS   = $(FLOW_WORK)/results/asap7/majuro_adt/threshold
THRESHOLD_FINAL     = $(THRESHOLD_RESULTS)/6_final.odb
THRESHOLD_REGISTERS = u_score/passed\[[0-7]\]\$$_DFF_P_

.PHONY: threshold-synth threshold-cone threshold-eco threshold-finish threshold-layout threshold-signoff-run threshold-measure

# Synthesize the patched copy as the flow synthesizes release 1.2
threshold-synth:
	test -f $(THRESHOLD_DIR)/design.json
	rm -rf $(THRESHOLD_DIR)/flow
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(THRESHOLD_DIR)/flow \
		VERILOG_FILES="$$(python3 -c "import json; print(' '.join(json.load(open('$(THRESHOLD_DIR)/design.json'))['files']))")" synth

# Take the new fan-in cones of the changed registers
threshold-cone:
	mkdir -p $(THRESHOLD_RESULTS)
	CONE_NETLIST_ODB=$(THRESHOLD_SYNTH)/1_synth.odb CONE_REGISTERS='$(THRESHOLD_REGISTERS)' \
		CONE_FILE=$(THRESHOLD_RESULTS)/threshold_cone.tcl \
		openroad -no_init -threads 1 -exit eco/threshold_cone.tcl

# Edit release 1.2's final database and route the changed nets around the
# kept wiring, held as special nets in a scratch database, then splice their
# wires in, check them against the kept wires, fill, extract and stream
THRESHOLD_LOGS = $(FLOW_WORK)/logs/asap7/majuro_adt/threshold

threshold-eco:
	test -f $(ECO_RESULTS)/6_final.odb
	test -f $(THRESHOLD_RESULTS)/threshold_cone.tcl
	rm -f $(THRESHOLD_RESULTS)/6_* $(THRESHOLD_LOGS)/6_*
	mkdir -p $(THRESHOLD_LOGS)
	date +%s > $(THRESHOLD_LOGS)/6_0_start
	$(FLOW_MAKE) FLOW_VARIANT=threshold ECO_SOURCE_DIR=$(ECO_RESULTS) \
		CONE_FILE=$(THRESHOLD_RESULTS)/threshold_cone.tcl run \
		RUN_SCRIPT=eco/threshold_eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	SPECIAL_SOURCE_ODB=$(THRESHOLD_RESULTS)/6_0_edited.odb SPECIAL_ADDED_CELLS=$(THRESHOLD_RESULTS)/6_0_added.txt \
		SPECIAL_RELEASED_ODB=$(THRESHOLD_RESULTS)/6_0_released.odb SPECIAL_REROUTED_NETS=$(THRESHOLD_RESULTS)/6_0_rerouted.txt \
		SPECIAL_TARGET_DEF=$(THRESHOLD_RESULTS)/6_0_scratch.def \
		openroad -python -exit eco/special_nets.py > $(THRESHOLD_LOGS)/6_0_special.log 2>&1; \
		status=$$?; grep special_nets: $(THRESHOLD_LOGS)/6_0_special.log; exit $$status
	$(FLOW_MAKE) FLOW_VARIANT=threshold run \
		RUN_SCRIPT=eco/threshold_route.tcl RUN_LOG_NAME_STEM=6_0_route
	SPLICE_EDITED_ODB=$(THRESHOLD_RESULTS)/6_0_released.odb SPLICE_ROUTED_ODB=$(THRESHOLD_RESULTS)/6_0_scratch_routed.odb \
		SPLICE_TARGET_ODB=$(THRESHOLD_RESULTS)/6_0_routed.odb SPLICE_TILES=$(THRESHOLD_RESULTS)/6_0_tiles.txt \
		openroad -python -exit eco/splice_wires.py > $(THRESHOLD_LOGS)/6_0_splice.log 2>&1; \
		status=$$?; grep splice_wires: $(THRESHOLD_LOGS)/6_0_splice.log; exit $$status
	$(FLOW_MAKE) FLOW_VARIANT=threshold run RUN_SCRIPT=eco/threshold_check.tcl RUN_LOG_NAME_STEM=6_0_check
	$(MAKE) --no-print-directory threshold-finish
	echo "threshold-eco: the ECO stage took $$(( $$(date +%s) - $$(cat $(THRESHOLD_LOGS)/6_0_start) )) s"

# Fill, time, swap where needed, extract and stream the spliced database
threshold-finish:
	rm -f $(THRESHOLD_RESULTS)/6_1_* $(THRESHOLD_RESULTS)/6_final.*
	$(FLOW_MAKE) FLOW_VARIANT=threshold ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_REGISTERS='u_score/passed*' run \
		RUN_SCRIPT=eco/threshold_finish.tcl RUN_LOG_NAME_STEM=6_0_finish
	SWAP_ODB=$(THRESHOLD_RESULTS)/6_1_fill.odb SWAP_LIST=$(THRESHOLD_RESULTS)/6_0_swaps.txt \
		openroad -python -exit eco/apply_swaps.py > $(THRESHOLD_LOGS)/6_0_swaps.log 2>&1; \
		status=$$?; grep apply_swaps: $(THRESHOLD_LOGS)/6_0_swaps.log; exit $$status
	$(FLOW_MAKE) FLOW_VARIANT=threshold do-6_report do-gds
	cp $(THRESHOLD_RESULTS)/6_1_fill.sdc $(THRESHOLD_RESULTS)/6_final.sdc

threshold-layout: threshold-copy threshold-synth threshold-cone threshold-eco

threshold-signoff-run:
	signoff run $(THRESHOLD_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/majuro_adt_threshold

# Own measurements of the ECO's layout
threshold-measure:
	RESET_X_BUILD=build/reset_x_threshold scripts/reset_x.sh $(THRESHOLD_DIR)/design.json
	DESIGN_FILE=$(THRESHOLD_SYNTH)/1_2_yosys.v openroad -no_init -threads 1 -exit scripts/cell_shares.tcl
	DESIGN_FILE=$(THRESHOLD_FINAL) openroad -no_init -threads 1 -exit scripts/cell_shares.tcl
	SCAN_SHIFT_BUILD=build/scan_shift_threshold scripts/scan_shift.sh $(THRESHOLD_FINAL)
	POWER_BUILD=build/power_workloads_threshold POWER_BENCH_DIR=$(THRESHOLD_DIR)/tb \
		scripts/power_workloads.sh $(THRESHOLD_FINAL)
	DESIGN_FILE=$(THRESHOLD_FINAL) SPEF_FILE=$(THRESHOLD_FINAL:.odb=.spef) \
		openroad -exit -no_init -threads 4 scripts/clock_report.tcl
	DESIGN_FILE=$(THRESHOLD_FINAL) MAX_UTILIZATION=0.75 openroad -no_init -threads 1 -exit scripts/utilization.tcl
