# Hand-off views of one corner
# Environment: FINAL_ODB, HANDOFF_DIR, VIEW_CORNER, LIB_FILES, RCX_RULES, SDC_FILE, WRITE_SHARED (1: also LEF, netlist, SDC)
foreach name {FINAL_ODB HANDOFF_DIR VIEW_CORNER LIB_FILES RCX_RULES SDC_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "handoff: FAIL, $name is not set"
        exit 1
    }
}
set out $::env(HANDOFF_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $out

# Read the final layout with this corner's libraries only
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(FINAL_ODB)

# Extract parasitics and write them
puts "handoff: extracting parasitics ($corner)"
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/majuro_adt_$corner.spef
read_spef $out/majuro_adt_$corner.spef

# Read the functional constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Write the timing model from ideal input edges: the integrator's drivers
# replace the SDC's, and a driver counted here would be counted twice.
set_input_transition 0 [all_inputs]
write_timing_model -library_name majuro_adt_$corner $out/majuro_adt_$corner.lib
puts "handoff: wrote majuro_adt_$corner.lib and .spef"

# Write the corner-free views once
if {[info exists ::env(WRITE_SHARED)] && $::env(WRITE_SHARED) == 1} {
    write_abstract_lef -bloat_occupied_layers $out/majuro_adt.lef
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/majuro_adt.v
    write_sdc -no_timestamp $out/majuro_adt_func.sdc
    puts "handoff: wrote majuro_adt.lef, majuro_adt.v and majuro_adt_func.sdc"
}
puts "handoff: PASS ($corner)"
