# The partitions stay black boxes. Their instances lose the parameters that the RTL
# carries (localparams among them), which the placer's netlist reader can't take.
foreach partition {rqd_lane rqd_decider} {
  set names {}
  foreach line [split [tee -q -s result.string dump t:$partition] "\n"] {
    if {[regexp {^\s*parameter \\(\S+)} $line -> name]} {
      lappend names $name
    }
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$partition
  }
}
