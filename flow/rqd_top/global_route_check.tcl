# Global route of the top after its clock tree, and the layers of the trunk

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
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] ../../constraints/rqd_top.sdc]

# The flow's stage stops in pin access on three partition pins (DRT-0073), so the router
# runs here without it, with the platform's adjustment and the clock layers of the tree.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7
global_route -congestion_iterations 10 -allow_congestion -verbose

set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  set lengths {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
  }
  set text {}
  dict for {layer length} $lengths {
    lappend text [format "%s %.1f" $layer [ord::dbu_to_microns $length]]
  }
  puts "trunk [$net getName]: guides [join $text {, }] um"
}
write_db $::env(TOP_GRT_ODB)
