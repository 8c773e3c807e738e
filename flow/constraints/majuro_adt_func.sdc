# Majuro-ADT functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 891 [get_ports clk]
create_clock -name ring_clk -period 20000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate once the tree exists
# The flow sets ::clock_tree_built to 1 after clock tree synthesis and reads
# this file again, so that the port budgets below count from the built tree.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan controls
# The flow exports SCAN_PORTS_FREE=1 and leaves scan_en and scan_mode free,
# so that shift paths are timed, and hold-repaired, in the same run.
# Sign-off reads this file without it and holds both low.
set flow_view [expr {[info exists ::env(SCAN_PORTS_FREE)] && $::env(SCAN_PORTS_FREE)}]
if {!$flow_view} {
    # Hold the shift enable low in functional mode.
    set_case_analysis 0 [get_ports scan_en]
    # Hold the test mode low, so that the reset synchronizers are used.
    set_case_analysis 0 [get_ports scan_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Widen the SRAM's arcs to 10% because its view is typical-only and is
# used unchanged at the slow and fast corners.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# clk: west port
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 400 [get_ports west_*]
set_input_delay {*}$core -min 0 [get_ports west_*]
# Ask the flow for 10 ps more hold on the west inputs. Repaired to the
# flow's 10 ps margin after the tree, these paths came out at 3.5 to 7.4 ps
# once routed and extracted (rebuild-1), because the budget follows the mean
# clock arrival and the input wires, which both move in routing.
if {$flow_view} {
    set_input_delay {*}$core -min -10 [get_ports west_*]
}

# clk: east port
set_output_delay {*}$core -max 445 [get_ports east_*]
set_output_delay {*}$core -min 0 [get_ports east_*]

# clk: scan chains 0 to 14, 40% of the period
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 356.4 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 356.4 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# clk: scan controls, 40% of the period
# The flow gives them no external delay, because they stay still while the
# clocks run. With the budget on top of the core tree's latency, their paths
# into the ring clock's registers would miss the one-period crossing bound.
if {$flow_view} {
    set_input_delay {*}$core 0 [get_ports {scan_en scan_mode}]
    # Leave setup from the scan controls into the ring clock's registers
    # untimed in the flow, because the controls stay still while the clocks
    # run and the core tree's latency already fills most of the crossing
    # bound. Hold into them stays timed.
    set_false_path -setup -from [get_ports {scan_en scan_mode}] -to [get_clocks ring_clk]
} else {
    set_input_delay {*}$core -max 356.4 [get_ports {scan_en scan_mode}]
    set_input_delay {*}$core -min 0 [get_ports {scan_en scan_mode}]
}

# ring_clk: parameter ring, 40% of the period
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 8000 [get_ports {ring_in ring_shift ring_update}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in ring_shift ring_update}]
set_output_delay {*}$ring -max 8000 [get_ports ring_out]
set_output_delay {*}$ring -min 0 [get_ports ring_out]

# ring_clk: scan chain 15, 40% of the period
set_input_delay {*}$ring -max 8000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max 8000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[15]}]

# Resets
# Both resets are asynchronous, so their input delay names no clock. The
# bounds below time them instead.
set_input_delay 0 [get_ports {rst_n ring_rst_n}]

# Bound the asynchronous resets to one core period into their synchronizers.
set_max_delay 891 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Drop hold on the resets, because assertion is asynchronous and release
# is retimed by the synchronizer.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Bound each clock crossing to one core period. The request and acknowledge pass
# two-flop synchronizers, and the held word and result stay still during the
# handshake, so only the skew among their bits must stay within a core cycle.
set_max_delay 891 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Bound the crossings from the ring side likewise, for the same reason.
set_max_delay 891 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Drop hold between the asynchronous clocks, which have no fixed phase.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Drop hold from the ring side likewise.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
