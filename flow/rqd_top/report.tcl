# Timing and size of a placed top: setup at the slow corner, hold at the fast corner

set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set views $::env(TOP_VIEWS)

define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach threshold {L R SL} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $platform/asap7sc7p5t_${group}_${threshold}VT_${process}_nldm_*.lib*]] 0]
    }
    read_liberty -corner $corner [glob $platform/asap7sc7p5t_SEQ_${threshold}VT_${process}_nldm_*.lib]
  }
  foreach partition {rqd_lane rqd_decider} {
    read_liberty -corner $corner $views/$partition/${partition}_$corner.lib
  }
}
read_db $::env(TOP_ODB)
read_sdc [file join [file dirname [info script]] ../../constraints/rqd_top.sdc]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# size
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cells 0
set cell_area 0.0
set registers 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* [$master getName]] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[$master isSequential]} {
    incr registers
  }
}
puts [format "top cells %d (registers %d), cell area %.1f um2" $cells $registers $cell_area]
puts [format "die %.2f x %.2f um, partitions %.1f um2" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] $macro_area]
puts [format "utilisation %.1f%% of the core, %.1f%% of the area outside the partitions" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {100 * $cell_area / ($core_area - $macro_area)}]]

# timing
foreach {corner side} {slow max fast min} {
  set slack [sta::worst_slack -corner $corner -$side]
  set total [sta::total_negative_slack -corner $corner -$side]
  puts [format "%s %s: worst slack %.1f ps, total negative slack %.1f ps" $corner $side $slack $total]
}
report_checks -path_delay max -corner slow -group_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -group_path_count 1 -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
