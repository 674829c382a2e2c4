# Clock arrival at a partition's registers, counted from its clk pin, at one corner

set level $::env(FIGURES_LEVEL)
set corner $::env(FIGURES_CORNER)
set odb $::env(FIGURES_ODB)
set spef $::env(FIGURES_SPEF)
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set root [file normalize [file join [file dirname [info script]] ../..]]

foreach file [list $odb $spef $root/constraints/$level.sdc] {
  if {![file readable $file]} {
    puts "clock FAIL: cannot read $file"
    exit 1
  }
}

# libraries of the corner
set process [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/asap7sc7p5t_${group}_${vt}_${process}_nldm_*]] 0]
  }
}
read_liberty $platform/fakeregfile_128x64.lib
read_db $odb
read_spef $spef

# The port drivers are dropped, so that the arrival counts from the pin itself, where the
# top's tap report ends.
set env(SIGNOFF_MODE) func
set file [open $root/constraints/$level.sdc]
set constraints [read $file]
close $file
regsub -all -line {^\s*set_driving_cell.*$} $constraints "" constraints
file mkdir $::env(FIGURES_OUT)
set stripped $::env(FIGURES_OUT)/${level}_$corner.sdc
set file [open $stripped w]
puts $file $constraints
close $file
read_sdc $stripped
set_propagated_clock [all_clocks]
set_cmd_units -time ps

# latest rising arrival at every register clock pin
set arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    puts "clock FAIL: no clock arrival at [get_full_name $pin]"
    exit 1
  }
  lappend arrivals $arrival
}
if {[llength $arrivals] == 0} {
  puts "clock FAIL: no registers on clk in $level"
  exit 1
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "clock %s %s registers %d min %.1f max %.1f mean %.1f ps" $level $corner [llength $arrivals] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
