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
        utilization early ci signoff signoff-run measure handoff scan-shift power-workloads clock-report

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

# Full rebuild and sign-off
signoff:
	rm -rf build/flow
	$(MAKE) flow-all
	$(MAKE) signoff-run measure

signoff-run:
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/majuro_adt

measure: reset-x shares-synth shares-final scan-shift power-workloads clock-report
	DESIGN_FILE=$(FINAL) MAX_UTILIZATION=0.75 openroad -no_init -threads 1 -exit scripts/utilization.tcl

scan-shift:
	scripts/scan_shift.sh $(FINAL)

clock-report:
	DESIGN_FILE=$(FINAL) SPEF_FILE=$(FINAL:.odb=.spef) openroad -exit -no_init -threads 4 scripts/clock_report.tcl

power-workloads:
	scripts/power_workloads.sh $(FINAL)

# Hand-off views, one corner per session
ORFS_PRINT = $(MAKE) -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow
SRAM_LIB   = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

handoff:
	mkdir -p build/handoff
	cp $(FINAL:.odb=.gds) build/handoff/majuro_adt.gds
	set -e; shared=1; for pair in slow:WC typical:TC fast:BC; do \
	    libs="$$($(ORFS_PRINT) print-$${pair#*:}_NLDM_LIB_FILES | sed 's/^[^:]*: //') $(SRAM_LIB)"; \
	    FINAL_ODB=$(FINAL) HANDOFF_DIR=build/handoff VIEW_CORNER=$${pair%%:*} LIB_FILES="$$libs" \
	    RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules SDC_FILE=flow/constraints/majuro_adt_func.sdc \
	    WRITE_SHARED=$$shared openroad -no_init -threads 4 -exit scripts/handoff.tcl; shared=0; \
	done
	ls -l build/handoff
