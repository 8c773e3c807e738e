# Majuro-ADT build

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR ?= /tmp

SIGNOFF_CONFIG = signoff/majuro_adt.toml
RESULTS        = build/flow/results/asap7/majuro_adt/base
PLACED_GP      = $(RESULTS)/3_3_place_gp.odb
PLACED         = $(RESULTS)/3_place.odb
FINAL          = build/flow/results/asap7/majuro_adt/eco/6_final.odb

include flow/flow.mk

.PHONY: help model cases bench mutants coverage function reset-x shares-synth shares-final \
        utilization early ci signoff signoff-run measure handoff scan-shift power-workloads clock-report \
        exception-endpoints layout-picture

help:
	@echo "make ci         checks that CI runs: model, cases, bench, mutants, flow to global placement, early sign-off"
	@echo "make signoff    rebuild every stage to GDS, run signoff and the own measurements"
	@echo "make handoff    write GDS, LEF, Liberty, netlist, SPEF and SDC into build/handoff"

# Model and cases
model:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py
	git diff --exit-code -- tests/cases

# Function checks by signoff
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

# Proofs for the mutants that no bench run catches, and for the unit clock
# gates, which no bench run can see; each control is a mutation that is not
# equivalent, and its proof must fail
PROOFS = column_select column_tree_valid bias_clock core_schedule unit_gates

.PHONY: proofs proof-controls

proofs: $(PROOFS:%=proof-%) proof-controls

proof-%:
	tests/formal/prove.sh $*

proof-controls:
	tests/formal/prove.sh column_select tests/cases/column_select_requant.patch --expect-fail
	tests/formal/prove.sh bias_clock tests/cases/bias_clock_reset.patch --expect-fail
	tests/formal/prove.sh core_schedule tests/cases/core_schedule_empty.patch --expect-fail
	tests/formal/prove.sh unit_gates tests/cases/unit_gates_requant.patch --expect-fail
	tests/formal/prove.sh unit_gates tests/cases/unit_gates_access.patch --expect-fail

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Own checks
reset-x:
	scripts/reset_x.sh design.json

shares-synth:
	DESIGN_FILE=$(RESULTS)/1_2_yosys.v openroad -no_init -threads 1 -exit scripts/cell_shares.tcl

shares-final:
	DESIGN_FILE=$(FINAL) openroad -no_init -threads 1 -exit scripts/cell_shares.tcl

utilization:
	DESIGN_FILE=$(PLACED) MAX_UTILIZATION=0.70 openroad -no_init -threads 1 -exit scripts/utilization.tcl

# Early sign-off on the globally placed database
early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_GP) --out build/signoff/early

# Continuous integration
ci: model cases function reset-x ci-flow shares-synth early

# Full rebuild, sign-off and own measurements
signoff:
	rm -rf build/flow
	$(MAKE) flow-all
	$(MAKE) signoff-run measure

# A release passes SIGNOFF_FLAGS=--release
signoff-run:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/majuro_adt

measure: reset-x shares-synth shares-final scan-shift power-workloads clock-report
	DESIGN_FILE=$(FINAL) MAX_UTILIZATION=0.75 openroad -no_init -threads 1 -exit scripts/utilization.tcl

scan-shift:
	scripts/scan_shift.sh $(FINAL)

clock-report:
	DESIGN_FILE=$(FINAL) SPEF_FILE=$(FINAL:.odb=.spef) openroad -exit -no_init -threads 4 scripts/clock_report.tcl

power-workloads:
	scripts/power_workloads.sh $(FINAL)

# Endpoints under each timing exception of both modes
exception-endpoints:
	DESIGN_FILE=$(FINAL) SPEF_FILE=$(FINAL:.odb=.spef) openroad -exit -no_init -threads 4 scripts/exception_endpoints.tcl

# Layout picture of the final database, unless PICTURE_FINAL names another
PICTURE_FINAL ?= $(FINAL)

layout-picture:
	mkdir -p build
	klayout -zz -r scripts/layout_picture.py -rd odb=$(PICTURE_FINAL) -rd png=build/layout.png

# Hand-off views from the final database, one corner per session. Each
# corner is a triple of name, ORFS library list and the clock-to-output edge
# its model carries: the fast view serves hold at the top.
ORFS_PRINT    = $(MAKE) -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow
SRAM_LIB      = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
HANDOFF_DIR  ?= build/handoff
HANDOFF_FINAL ?= $(FINAL)
VIEW_CORNERS  = slow:WC:late typical:TC:late fast:BC:early
VIEW_LIBS     = $$($(ORFS_PRINT) print-$${view\#*:}_NLDM_LIB_FILES | sed 's/^[^:]*: //') $(SRAM_LIB)
HANDOFF_RUN   = FINAL_ODB=$(HANDOFF_FINAL) HANDOFF_DIR=$(HANDOFF_DIR) RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
                openroad -no_init -threads 4 -exit scripts/handoff.tcl

.PHONY: handoff-views check-views check-views-spoiled

handoff: handoff-views
	$(MAKE) --no-print-directory check-views

handoff-views:
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_FINAL:.odb=.gds) $(HANDOFF_DIR)/majuro_adt.gds
	set -e; shared=1; for triple in $(VIEW_CORNERS); do \
	    corner=$${triple%%:*}; view=$${triple%:*}; edge=$${triple##*:}; libs="$(VIEW_LIBS)"; \
	    VIEW_CORNER=$$corner VIEW_STEP=timing OUTPUT_EDGE=$$edge LIB_FILES="$$libs" WRITE_SHARED=$$shared \
	        SDC_FILE=flow/constraints/majuro_adt_func.sdc $(HANDOFF_RUN); \
	    for mode in func shift; do \
	        VIEW_CORNER=$$corner VIEW_STEP=$$mode LIB_FILES="$$libs" \
	            SDC_FILE=flow/constraints/majuro_adt_$$mode.sdc $(HANDOFF_RUN); \
	    done; \
	    shared=0; \
	done
	ls -l $(HANDOFF_DIR)

# Check the views as an integrator reads them
CHECK_VIEWS = set -e; for triple in $(VIEW_CORNERS); do \
	    view=$${triple%:*}; export LIBS_$${triple%%:*}="$(VIEW_LIBS)"; \
	done; FINAL_ODB=$(HANDOFF_FINAL) VIEW_CORNERS="$(VIEW_CORNERS)" scripts/check_views.sh

check-views:
	$(CHECK_VIEWS) $(HANDOFF_DIR)

# Spoil a copy of the views and see the check fail on each spoiled item
check-views-spoiled:
	$(CHECK_VIEWS) --spoil $(HANDOFF_DIR)
