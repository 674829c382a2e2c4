# Routing ECO on the routed top: the nets named in ECO_NETS lose their wires and are routed
# again, together, on new guides, while every other trunk net (non-default rule) is held
# (route_hold.tcl). For markers that sign-off's routing check finds and the router's own
# check does not: run 025 left two M6 spacing markers between trunk nets after the
# electrical round, whose router reported none. Routing four nets again with nothing held
# cleared them, but the router moved seven other trunk nets as well and one partition tap
# by 47 ps.
#
# The router's own check runs in no session of this round. Run before the hold, it left
# the router with the trunk as it stood before (run 026): the router then laid signal
# wires over clk_root's held shapes (ten shorts that sign-off and a check in a new session
# found), and the same check after the round, in the same session, reported none of them.
# The router also keeps held shapes only at the default spacing and corner rule, so a
# round can leave a marker beside the trunk that the next round, on that net, mends: the
# nets come from sign-off's routing check (top.mk).

source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] route_hold.tcl]
utl::info FLW 992 [format "eco: nets, before: setup %.1f ps at SS, hold %.1f ps at FF" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]

set targets {}
foreach name $::env(ECO_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 990 "eco: no net $name"
  }
  set rule [$net getNonDefaultRule]
  utl::info FLW 991 "eco: $name routed again ([expr {$rule eq "NULL" ? "default rule" : [$rule getName]}], [$net getSigType])"
  dict set targets $name $net
}
set hold {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && ![dict exists $targets [$net getName]]} {
    lappend hold $net
  }
}

remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
set held [hold_nets $hold $::env(RESULTS_DIR)/6_eco_nets_hold.def]
global_route -start_incremental
foreach net [dict values $targets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/5_eco_nets_drc.rpt
release_nets $held
file delete $::env(RESULTS_DIR)/6_eco_nets_hold.def

filler_placement $::env(FILL_CELLS)
source [file join [file dirname [info script]] connect_supplies.tcl]
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
