source flow/lib/kit.tcl

# INPUTS
foreach name {CORNER CELL MACROS PERTURBED INPUT_DB VIEW_SDC SPEF OUTPUT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL estimates: $name is not set"
        exit 1
    }
}
foreach name {INPUT_DB VIEW_SDC SPEF} {
    if {![file exists $::env($name)]} {
        puts "FAIL estimates: $::env($name) does not exist"
        exit 1
    }
}
set corner $::env(CORNER)

# DESIGN
# As the view was written: its own corner, the SDC it was written from, and an extraction written and read back.
# Without the written copy some pin loads of the tables differ from the view's. The copy must equal the view's own
# SPEF, which shows that the view comes from this layout.
read_kit_liberty $corner $::env(MACROS)
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_mode_constraints $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
file mkdir $::env(OUTPUT_DIR)
set extracted [file join $::env(OUTPUT_DIR) extracted_$corner.spef]
write_spef $extracted
if {[catch {exec cmp -s $extracted $::env(SPEF)}]} {
    puts "FAIL estimates $corner: the extraction of $::env(INPUT_DB) differs from $::env(SPEF)"
    exit 1
}
read_spef $extracted

# MODELS
# The plain model, then one with every timing arc of the named cells disabled. An arc of the model changes or
# goes between the two exactly when its worst path passes through one of them. Derates would not serve here,
# because the model's clock to output carries none.
set cells [get_lib_cells [lmap cell $::env(PERTURBED) { string cat */ $cell }]]
if {[llength $cells] != [llength $::env(PERTURBED)]} {
    puts "FAIL estimates: found [llength $cells] of the cells $::env(PERTURBED)"
    exit 1
}
write_timing_model -library_name plain -cell_name $::env(CELL) [file join $::env(OUTPUT_DIR) plain_$corner.lib]
set_disable_timing $cells
write_timing_model -library_name perturbed -cell_name $::env(CELL) [file join $::env(OUTPUT_DIR) perturbed_$corner.lib]
puts "PASS estimates $corner: models written"
