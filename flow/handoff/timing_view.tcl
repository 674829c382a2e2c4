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

# Output pins without capacitance
# The model's arc to an output is indexed by the load outside the level and already holds
# the level's own wire to the pin: rqd_lane alone at FF with 4 fF on upd_data[21] reads
# 176.7 ps, and its table at 4 fF 176.6 ps. The model also gives that pin a capacitance of
# 11.0 fF, which the timer adds to the outside load at the top (13.2 fF in place of 2.3), so
# every output arc counted the level's wire twice: at FF the top read hold from that pin
# into the arbiter 20.9 ps better than flat timing did (+7.0 against -13.9 ps, release run
# 031). With the output pins at 0 fF it read -11.1 ps on the same database.
set file [open $out/${name}_$corner.lib]
set text [read $file]
close $file
set outputs [regexp -all {direction : output;} $text]
set zeroed [regsub -all {(direction : output;\s*capacitance : )[-+0-9.eE]+} $text {\10.0000} text]
if {$outputs == 0 || $zeroed != $outputs} {
  error "timing view: $zeroed of $outputs output pins of $name given 0 fF"
}
set file [open $out/${name}_$corner.lib w]
puts -nonewline $file $text
close $file
utl::info FLW 1011 "timing view: $outputs output pins of $name at 0 fF"
