# Timing view and parasitics of a routed level at one corner

set name $::env(HANDOFF_NAME)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)

source [file join [file dirname [info script]] corner_libraries.tcl]
read_db $::env(HANDOFF_ODB)

# parasitics
# ASAP7 has one set of extraction rules, so every corner gets the same parasitics.
if {$::env(HANDOFF_EXTRACTION) eq "placement"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $out/${name}_$corner.spef
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/${name}_$corner.spef
  read_spef $out/${name}_$corner.spef
}

# constraints without port drivers
# write_timing_model would count the input driver into every arc, so set_driving_cell
# is left out of this copy. With no mode set, scan_en stays free and the model holds
# the arcs of both modes.
set file [open $::env(HANDOFF_SDC)]
set text [read $file]
close $file
regsub -all -line {^\s*set_driving_cell.*$} $text "" text
set stripped $out/logs/${name}_${corner}_model.sdc
set file [open $stripped w]
puts $file $text
close $file
unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_sdc $stripped
set_propagated_clock [all_clocks]

write_timing_model -library_name ${name}_$corner -cell_name $name $out/${name}_$corner.lib
