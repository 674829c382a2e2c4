# Clock arrival at a routed level's registers at one corner

set name $::env(HANDOFF_NAME)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)

source [file join [file dirname [info script]] corner_libraries.tcl]
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# The port budgets count from the mean arrival over the level's own registers. Registers
# inside a partition are left out, as the constraints leave them out.
set file [open $out/${name}_clock_$corner.txt w]
puts $file [format "%-10s %-8s %9s %9s %9s %9s  %s" clock corner mean_ps min_ps max_ps registers reference]
foreach clock {clk ring_clk} {
  lassign [::clock_arrival::measure $clock] clock_name pins means
  if {![dict size $means]} {
    error "no register arrivals of $clock at $corner"
  }
  set mean [expr {[lindex [dict values $means] 0] * 1e12}]
  set times {}
  set nearest ""
  set offset inf
  dict for {pin corners} $pins {
    set time [expr {[lindex [dict values $corners] 0] * 1e12}]
    lappend times $time
    if {abs($time - $mean) < $offset} {
      set offset [expr {abs($time - $mean)}]
      set nearest [get_full_name $pin]
    }
  }
  puts $file [format "%-10s %-8s %9.1f %9.1f %9.1f %9d  %s" $clock $corner $mean \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times] $nearest]
}
close $file
