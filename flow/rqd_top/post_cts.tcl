# Constraints again over the built tree, then setup and hold repair at both corners

# Port delays follow the built tree from here on (at_mean_arrival in the SDC). SDC_FILE is
# no longer set at this stage, so the path comes under a name of our own.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# The free tree (about 550 sinks) is shallower than the gated one (about 4,700). Buffers go
# in ahead of the free tap until the two trees' mean insertion delays at the slow corner
# are within one buffer of each other.
source [file join [file dirname [info script]] clock_arrival.tcl]
set block [ord::get_db_block]
set free_sinks [tree_sinks [$block findNet clk_tap_free]]
set gated_sinks [tree_sinks [$block findNet clk_tap_top]]
set free_tap [$block findInst clk_tap_free_buffer]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set free_mean [mean_arrival $free_sinks slow]
set gated_mean [mean_arrival $gated_sinks slow]
set stages 0
set wanted [expr {$gated_mean - $free_mean > 10.0}]
while {$stages < $wanted} {
  set buffer [odb::dbInst_create $block $delay_master clk_free_delay_$stages]
  set net [odb::dbNet_create $block clk_free_delay_$stages]
  $net setSigType CLOCK
  set tap_input [$free_tap findITerm A]
  set upstream [$tap_input getNet]
  $upstream setDoNotTouch false
  $free_tap setDoNotTouch false
  [$buffer findITerm A] connect $upstream
  $tap_input disconnect
  $tap_input connect $net
  [$buffer findITerm Y] connect $net
  foreach item [list $upstream $net $free_tap] {
    $item setDoNotTouch true
  }
  $buffer setLocation {*}[$free_tap getLocation]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch true
  estimate_parasitics -placement
  incr stages
  if {$stages == 1} {
    set stage_delay [expr {[mean_arrival $free_sinks slow] - $free_mean}]
    set wanted [expr {max(1, round(($gated_mean - $free_mean) / $stage_delay))}]
  }
}
utl::info FLW 952 [format "clock: %d buffers ahead of the free tap, free tree %.1f ps, gated tree %.1f ps at the slow corner" \
  $stages [mean_arrival $free_sinks slow] [mean_arrival $gated_sinks slow]]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# results
foreach {corner side} {slow max fast min slow min} {
  utl::info FLW 951 [format "clock: %s %s worst slack %.1f ps, total negative slack %.1f ps" $corner $side \
    [sta::worst_slack -corner $corner -$side] [sta::total_negative_slack -corner $corner -$side]]
}
report_checks -path_delay max -corner slow -group_path_count 1 -digits 1
report_checks -path_delay min -corner fast -group_path_count 1 -digits 1

# Each gate's latch must see its enable before the next root edge, while the enable
# register is clocked at the leaf.
set gate_enables {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_enables [get_pins [$inst getName]/ENA]
  }
}
report_checks -path_delay max -corner slow -to $gate_enables -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
