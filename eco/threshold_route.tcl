# Route the changed nets around the held wiring

source $::env(SCRIPTS_DIR)/util.tcl

# Read the libraries and the design with every kept wire held as special
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_0_scratch.def
set block [ord::get_db_block]
set open_nets 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        incr open_nets
    }
}
puts "ECO route: $open_nets nets to route"

# Route globally and in detail as the flow does
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_threshold.rpt -verbose
set route_args [list -output_drc $::env(REPORTS_DIR)/6_threshold_drc.rpt -or_seed $::env(OR_SEED) \
                    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
set markers [drt::detailed_route_num_drvs]
puts "ECO route: the router ended with $markers markers"
if {$markers != 0} {
    utl::error FLW 976 "The ECO's route ended with $markers markers."
}
write_db $::env(RESULTS_DIR)/6_0_scratch_routed.odb
