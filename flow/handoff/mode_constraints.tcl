# Constraints of a routed level in one mode, as the timer holds them

set name $::env(HANDOFF_NAME)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_OUT)

source [file join [file dirname [info script]] corner_libraries.tcl]
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# The mean clock arrival that the port budgets refer to is measured on the built tree.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# The SRAM's library is named by corner in the flow's copies, and the hand-off names none.
set written $out/${name}_$mode.sdc
write_sdc -no_timestamp -digits 3 $written
set file [open $written]
set text [read $file]
close $file
regsub -all {get_lib_cells \{[^/\}]+/} $text "get_lib_cells \{*/" text
set file [open $written w]
puts -nonewline $file $text
close $file
