# Majuro-ADT flow settings

# Design
export DESIGN_NAME     = majuro_adt
export DESIGN_NICKNAME = majuro_adt
export PLATFORM        = asap7

ifeq ($(origin VERILOG_FILES), undefined)
  export VERILOG_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
endif
export VERILOG_TOP_PARAMS = COLUMNS 8

export WORK_HOME ?= build/flow
# Eight threads: detailed routing then takes about 80 minutes and 25 GB,
# so one run to GDS fits beside smaller jobs. Results repeat at a fixed count.
export NUM_CORES  = 8
export OR_SEED    = 7

# Constraints
# The flow keeps scan_en and scan_mode free (see the SDC), and names the SDC
# again for the clock tree hook, since SDC_FILE is unset by then.
export SDC_FILE        = flow/constraints/majuro_adt_func.sdc
export FLOW_SDC_FILE   = $(SDC_FILE)
export SCAN_PORTS_FREE = 1
export ABC_CLOCK_PERIOD_IN_PS = 891

# Weight SRAM, used in place from the platform
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS   = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Keep the platform's list and add to it. DFFHQx4 has no scan twin, and
# flops stay off SLVT. Override, because the platform sets this list after
# this file is read.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
  DFFHQx4_ASAP7_75t_* *DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL

# Floorplan
# The core holds 54% utilization of standard cells plus SRAMs at the first
# synthesis: 8,560 um2 of cells and 8 x 702.2 um2 of SRAM make 14,178 um2,
# so the core needs 26,256 um2. At 2:1 that is 229.2 x 114.6 um, taken as
# 229.392 um (eight equal slices on the site grid) by 114.48 um (424 rows).
# The die adds a 2.7 um margin on every side for the M8/M9 ring.
export CORE_AREA = 2.7 2.7 232.092 117.18
export DIE_AREA  = 0 0 234.792 119.88

export PRE_FLOORPLAN_TCL   = flow/scripts/pre_floorplan.tcl
export POST_FLOORPLAN_TCL  = flow/scripts/scan_replace.tcl
export MACRO_PLACEMENT_TCL = flow/scripts/macro_place.tcl
export MACRO_PLACE_HALO    = 1 1
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1
export PDN_TCL             = flow/scripts/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scripts/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = flow/scripts/io_constraints.tcl
export POST_DETAIL_PLACE_TCL         = flow/scripts/post_place.tcl
export PLACE_DENSITY_LB_ADDON        = 0.2
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1

# Repair slew to 75% of the limit, after placement and after global routing.
# A configuration decode net of 89 loads, under the limit on the global
# route's estimate, came out of routing 3.7% over it, which only a new route
# could mend (release-3). At 25% the repair splits it before routing.
export SLEW_MARGIN = 25

# Clock tree
# Port budgets follow the built tree, so timing repair after the tree runs
# in the hook, once the SDC has been read again. The hold margin covers the
# gap between the flow's parasitics and sign-off's extraction.
export PRE_CTS_TCL            = flow/scripts/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10

# Build the tree from LVT buffers, so that no clock buffer is SLVT, and
# leave the branches below the clock gates to the hook. With insertion
# delay on, the tree builder put up to two delay buffers ahead of each gate
# from its own estimate of the branch below, and the gates' clocks then
# spread over 118 ps at the slow corner (cts-2).
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ARGS     = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
  -buf_list {$(CTS_BUF_LIST)}

# Routing
# Fill with plain filler cells only, because decap cells carry M1 shapes
# that can break spacing to the wires once they are placed after routing.
# The filler placer matches each gap's Vt implant, so every Vt is listed.
override export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L \
  FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL

# Reports
export SKIP_REPORT_METRICS  = 1
export PRE_FINAL_REPORT_TCL = flow/scripts/pre_final_report.tcl
