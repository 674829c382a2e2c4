# Timing view of a partition with its clock tree, at one corner

set name $::env(VIEW_NAME)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)
set root [file normalize [file join [file dirname [info script]] ../..]]
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF typical TT} $corner]

foreach threshold {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/asap7sc7p5t_${group}_${threshold}VT_${process}_nldm_*.lib*]] 0]
  }
  read_liberty [glob $platform/asap7sc7p5t_SEQ_${threshold}VT_${process}_nldm_*.lib]
}
if {$name eq "rqd_lane"} {
  if {$corner eq "typical"} {
    read_liberty $platform/fakeregfile_128x64.lib
  } else {
    read_liberty $root/build/platform/fakeregfile_128x64_$corner.lib
  }
}
read_db $::env(VIEW_ODB)

# The port drivers stay out, because the model would count them into every arc.
set env(SIGNOFF_MODE) func
set file [open $root/constraints/$name.sdc]
set text [read $file]
close $file
regsub -all -line {^\s*set_driving_cell.*$} $text "" text
set stripped $out/${name}_$corner.sdc
set file [open $stripped w]
puts $file $text
close $file
# Propagated clocks put the tree's insertion delay into every arc.
set ::clock_tree_built 1
read_sdc $stripped

# The partitions' trees are estimated on M5, as their own flows do.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${name}_$corner -cell_name $name $out/${name}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$name.lef
}
