# Insertion delay of a partition's own tree, at one corner

set name $::env(INSERTION_NAME)
set corner $::env(INSERTION_CORNER)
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
read_db $::env(INSERTION_ODB)
# The port drivers stay out, as in the partition's timing view, so that the delay counts
# from the clock pin.
set env(SIGNOFF_MODE) func
set file [open $root/constraints/$name.sdc]
set text [read $file]
close $file
regsub -all -line {^\s*set_driving_cell.*$} $text "" text
set stripped [file rootname $::env(INSERTION_OUT)].sdc
set file [open $stripped w]
puts $file $text
close $file
set ::clock_tree_built 1
read_sdc $stripped
if {[info exists ::env(INSERTION_SPEF)]} {
  read_spef $::env(INSERTION_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# mean arrival at the registers, counted from the clock pin
source [file join [file dirname [info script]] clock_arrival.tcl]
set sinks {}
foreach pin [all_registers -clock clk -clock_pins] {
  lappend sinks [get_full_name $pin]
}
set insertion [expr {[mean_arrival $sinks] - [clock_arrival clk]}]
puts [format "%s at %s: %d clock pins, insertion delay %.1f ps" $name $corner [llength $sinks] $insertion]
set channel [open $::env(INSERTION_OUT) w]
puts $channel [format %.1f $insertion]
close $channel
