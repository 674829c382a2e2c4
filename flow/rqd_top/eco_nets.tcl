# Routing ECO on the routed top: the nets named in ECO_NETS lose their wires and are routed
# again, together, on their guides. For markers that sign-off's routing check finds and the
# router's own check does not (run 025: two M6 spacing markers between clock nets after the
# electrical round, whose router reported none).

source [file join [file dirname [info script]] eco_common.tcl]
remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental
foreach name $::env(ECO_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 990 "eco: no net $name"
  }
  utl::info FLW 991 "eco: $name routed again (rule [$net getNonDefaultRule], [$net getSigType])"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/5_eco_nets_drc.rpt
filler_placement $::env(FILL_CELLS)
source [file join [file dirname [info script]] connect_supplies.tcl]
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
