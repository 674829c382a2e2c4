# Clock tree of a placed partition, for the load of its clock pin until its own tree is built

set name $::env(ESTIMATE_NAME)
set root [file normalize [file join [file dirname [info script]] ../..]]
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach threshold {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/asap7sc7p5t_${group}_${threshold}VT_SS_nldm_*.lib*]] 0]
  }
  read_liberty [glob $platform/asap7sc7p5t_SEQ_${threshold}VT_SS_nldm_*.lib]
}
read_db $::env(ESTIMATE_IN)
read_sdc $root/constraints/$name.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# the partitions' own tree settings
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -sink_clustering_enable -repair_clock_nets
detailed_placement
write_db $::env(ESTIMATE_OUT)
