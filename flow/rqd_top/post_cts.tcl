# Constraints again over the built tree, then setup and hold repair at both corners

# Port delays follow the built tree from here on (at_mean_arrival in the SDC). SDC_FILE is
# no longer set at this stage, so the path comes under a name of our own.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# The top's own registers must see the clock when the partitions' registers do, and the
# words behind the write gates with them (clock_balance.tcl). Here the groups of each tree
# are balanced, each tree is brought to the latest, and the partitions' taps to that: their
# registers' mean is estimated as the taps' mean arrival plus their common insertion delay
# (CLOCK_INSERTION_TARGET, derated by 5% like the arrivals here). The ECO, with extracted
# wires and each partition's measured tree, corrects what is left between the levels.
source [file join [file dirname [info script]] clock_balance.tcl]
set block [ord::get_db_block]
set ::delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
proc refresh_parasitics {} {
  estimate_parasitics -placement
}

proc delay_tap {tap_name index} {
  set block [ord::get_db_block]
  set tap [$block findInst $tap_name]
  set buffer [odb::dbInst_create $block $::delay_master ${tap_name}_delay_$index]
  set net [odb::dbNet_create $block ${tap_name}_delay_net_$index]
  $net setSigType CLOCK
  set tap_input [$tap findITerm A]
  set upstream [$tap_input getNet]
  $upstream setDoNotTouch false
  $tap setDoNotTouch false
  [$buffer findITerm A] connect $upstream
  $tap_input disconnect
  $tap_input connect $net
  [$buffer findITerm Y] connect $net
  foreach item [list $upstream $net $tap $buffer] {
    $item setDoNotTouch true
  }
  $buffer setLocation {*}[$tap getLocation]
  $buffer setPlacementStatus PLACED
  refresh_parasitics
}

# Delay buffers ahead of a tap until its tree's mean arrival is within half a buffer of
# the wanted figure
proc pad_tree {tap_name net_name wanted} {
  set sinks [tree_sinks [[ord::get_db_block] findNet $net_name]]
  set mean [mean_arrival $sinks slow]
  set stage 15.0
  set count 0
  while {$wanted - $mean > $stage / 2 && $count < 24} {
    delay_tap $tap_name $count
    set after [mean_arrival $sinks slow]
    set stage [expr {max(5.0, $after - $mean)}]
    set mean $after
    incr count
  }
  utl::info FLW 952 [format "clock: %d buffers ahead of %s, mean arrival %.1f ps against %.1f ps at the slow corner" \
    $count $tap_name $mean $wanted]
  return $mean
}

set trees {clk_tap_top_buffer clk_tap_top clk_tap_write_buffer clk_tap_write clk_tap_free_buffer clk_tap_free}

# 1. groups within each tree, in two passes
foreach pass {1 2} {
  foreach {tap net} $trees {
    balance_groups $net
  }
  refresh_parasitics
}
foreach {tap net} $trees {
  lassign [group_spread $net] earliest latest
  utl::info FLW 973 [format "clock: %s groups from %.1f to %.1f ps after balancing" $net $earliest $latest]
}

# 2. trees to the latest of them
set target 0.0
foreach {tap net} $trees {
  set target [expr {max($target, [mean_arrival [tree_sinks [$block findNet $net]] slow])}]
}
foreach {tap net} $trees {
  pad_tree $tap $net $target
}

# 3. partitions' taps alike, up to the top's trees. The write gates' enables come from the
# lanes, so a delay there comes off their gating check, which the repair below restores.
# A partition's registers come at its tap plus its own tree: measured on its routed
# database where there is one (TAP_INSERTION, make top-partition-insertion), else the
# common target derated by 5% like the arrivals here.
set tap_pins {}
set partition_taps {}
set own_trees {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tap_pins [$inst getName]/clk
    lappend partition_taps clk_tap_buffer_[$inst getName]
    set own [expr {1.05 * $::env(CLOCK_INSERTION_TARGET)}]
    set file [expr {[info exists ::env(TAP_INSERTION)] ? "$::env(TAP_INSERTION)/[[$inst getMaster] getName]_slow.txt" : ""}]
    if {$file ne "" && [file exists $file]} {
      set channel [open $file]
      set own [string trim [read $channel]]
      close $channel
    }
    lappend own_trees $own
  }
}
set own_tree [expr {[::tcl::mathop::+ {*}$own_trees] / [llength $own_trees]}]

# The path from the root to each partition tap is trunk: M6 across and M7 up and down, at
# the trunk rule's width. Estimated with the M5 wire of the trees below the taps, it read
# 8% late against extraction of the routed trunk (346 against 320 ps in run 025), so the
# taps are estimated with those two layers' wire, its resistance divided by the rule's
# width over the layer's own.
proc trunk_wire_rc {} {
  set rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
  foreach scene [sta::scenes] {
    set values {}
    foreach name {M6 M7} {
      set layer [[ord::get_db_tech] findLayer $name]
      set widening [expr {double([[$rule getLayerRule $layer] getWidth]) / [$layer getWidth]}]
      lappend values [expr {[est::layer_resistance $layer $scene] / $widening}] [est::layer_capacitance $layer $scene]
    }
    est::set_h_wire_clk_rc_cmd $scene [lindex $values 0] [lindex $values 1]
    est::set_v_wire_clk_rc_cmd $scene [lindex $values 2] [lindex $values 3]
  }
}
proc partition_estimate {tap_pins own_tree} {
  trunk_wire_rc
  estimate_parasitics -placement
  set taps [mean_arrival $tap_pins slow]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  return [expr {$taps + $own_tree}]
}
utl::info FLW 978 [format "clock: partitions' own trees %.1f ps (mean), taps %.1f ps on the trunk's wire" $own_tree \
  [expr {[partition_estimate $tap_pins $own_tree] - $own_tree}]]
set estimate [partition_estimate $tap_pins $own_tree]
set count 0
set stage 15.0
while {$target - $estimate > $stage / 2 && $count < 12} {
  foreach tap $partition_taps {
    delay_tap $tap p$count
  }
  set after [partition_estimate $tap_pins $own_tree]
  set stage [expr {max(5.0, $after - $estimate)}]
  set estimate $after
  incr count
}
utl::info FLW 974 [format "clock: %d buffers ahead of each partition's tap, its registers at %.1f ps (estimate) against %.1f ps, write gates' check %.1f ps before repair" \
  $count $estimate $target [gating_slack]]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 3 -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1
write_db $::env(RESULTS_DIR)/4_1_cts_unrepaired.odb

repair_timing_helper
detailed_placement
check_placement -verbose
source [file join [file dirname [info script]] connect_supplies.tcl]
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
