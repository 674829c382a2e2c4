# Core clock of the top: root, root gates, H-tree on M6 and M7, and taps

set block [ord::get_db_block]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set tap_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Cells go on the site grid, in the orientation of the row they land in.
proc place_cell {inst x y} {
  set block [ord::get_db_block]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  lassign [$row getOrigin] origin_x origin_y
  set left [expr {$x - [[$inst getMaster] getWidth] / 2}]
  set left [expr {$origin_x + round(double($left - $origin_x) / [$site getWidth]) * [$site getWidth]}]
  set y [expr {$origin_y + round(double($y - $origin_y) / [$site getHeight]) * [$site getHeight]}]
  set orient R0
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      set orient [$row getOrient]
      break
    }
  }
  $inst setOrient $orient
  $inst setLocation $left $y
  $inst setPlacementStatus PLACED
  foreach partition [$block getInsts] {
    if {![[$partition getMaster] isBlock]} {
      continue
    }
    set box [$partition getBBox]
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      utl::error FLW 941 "clock: [$inst getName] would sit inside [$partition getName]"
    }
  }
}

# A new buffer between a driver net and a list of its sinks
proc insert_clock_buffer {master name driver_net sinks net_name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm Y] connect $net
  return $buffer
}

# root gates and partitions
set gates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq "ICGx2_ASAP7_75t_R" &&
      [regexp {^(u_lane_gate[0-9]+|u_decider_gate|u_top_gate)\.} $name -> gate]} {
    dict set gates $gate $inst
  }
}
if {[dict size $gates] != 6} {
  utl::error FLW 942 "clock: found [dict size $gates] root gates, expected 6"
}
set partitions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set driver [[[$pin getNet] getFirstOutput] getInst]
  if {$driver ni [dict values $gates]} {
    utl::error FLW 943 "clock: [$inst getName] is not clocked by a root gate"
  }
  dict set partitions [$inst getName] [list $driver $pin]
}
set top_gate [dict get $gates u_top_gate]

# Lanes have their clock pins at the inner corner by the decider, symmetric about the die
# centre. The H-tree's side branches run in the channels between the lanes and the
# decider, at the height halfway between the north and south lane pins.
set lane_pins {}
set west_edge {}
set decider [$block findInst u_decider]
foreach name [dict keys $partitions] {
  if {[string match u_lane* $name]} {
    lassign [dict get $partitions $name] gate pin
    dict set lane_pins $name [pin_centre $pin]
    set box [[$block findInst $name] getBBox]
    if {[$box xMax] < $centre_x} {
      lappend west_edge [$box xMax]
    }
  }
}
set branch_y 0
foreach point [dict values $lane_pins] {
  set branch_y [expr {$branch_y + [lindex $point 1] / double([dict size $lane_pins])}]
}
set west_x [expr {([tcl::mathfunc::max {*}$west_edge] + [[$decider getBBox] xMin]) / 2}]
set east_x [expr {2 * $centre_x - $west_x}]

# The gates sit in two rows just north of the decider, north lanes in the upper row. That
# row offset cancels the one between the branch buffers below, so that all four lane
# branches have the same length.
set gate_y [expr {[[$decider getBBox] yMax] + 8 * $row_height}]
set gate_offset [ord::microns_to_dbu 2.16]
set branch_points {}
foreach name [dict keys $lane_pins] {
  lassign [dict get $lane_pins $name] pin_x pin_y
  set side [expr {$pin_x < $centre_x ? -1 : 1}]
  set north [expr {$pin_y > $centre_y}]
  set gate [lindex [dict get $partitions $name] 0]
  place_cell $gate [expr {$centre_x + $side * $gate_offset}] [expr {$gate_y + $north * $row_height}]
  set x [expr {$side < 0 ? $west_x : $east_x}]
  set y [expr {$north ? $branch_y : $branch_y - $row_height}]
  dict set branch_points $name [list $x $y]
}

# The decider's pin is on its west edge, closer to the root than the lane pins. Its
# branch buffer goes west along the middle channel and its gate west along the root row,
# each by the amount that brings both its segments to the lanes' lengths.
set reference {}
dict for {name point} $lane_pins {
  if {[lindex $point 0] < $centre_x && [lindex $point 1] > $centre_y} {
    set reference $name
  }
}
set second_length [manhattan [dict get $branch_points $reference] [dict get $lane_pins $reference]]
lassign [pin_centre [$decider findITerm clk]] decider_pin_x decider_pin_y
set decider_branch_x [expr {$decider_pin_x - ($second_length - abs($branch_y - $decider_pin_y))}]
set decider_gate_x [expr {$centre_x - $gate_offset - ($west_x - $decider_branch_x)}]
place_cell [dict get $gates u_decider_gate] $decider_gate_x [expr {$gate_y + $row_height}]
dict set branch_points u_decider [list $decider_branch_x $branch_y]

# The top's own gate mirrors the decider's about the centre, with its tap beside it.
place_cell $top_gate [expr {2 * $centre_x - $decider_gate_x}] [expr {$gate_y + $row_height}]

# root buffer and free tap
set port_net [[$block findBTerm clk] getNet]
set gate_pins {}
set free_sinks {}
foreach iterm [$port_net getITerms] {
  if {[$iterm getInst] in [dict values $gates]} {
    lappend gate_pins $iterm
  } else {
    lappend free_sinks $iterm
  }
}
set root [insert_clock_buffer $trunk_master clk_root_buffer $port_net $gate_pins clk_root]
place_cell $root $centre_x [expr {$gate_y + 3 * $row_height}]
set free_tap [insert_clock_buffer $tap_master clk_tap_free_buffer [$block findNet clk_root] $free_sinks clk_tap_free]
place_cell $free_tap $centre_x [expr {$gate_y + 5 * $row_height}]

# The top's gated branch has a branch buffer beside its gate, so that it passes the same
# three stages as a partition's branch.
# The write gates of the top's storage get a tap of their own. The builder does not
# balance a gated branch against the registers beside it, so each tree is delayed apart
# after the tree is built (post_cts.tcl).
set gated_net [[$top_gate findITerm GCLK] getNet]
set gated_sinks {}
set write_sinks {}
foreach iterm [$gated_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $top_gate} {
    continue
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend write_sinks $iterm
  } else {
    lappend gated_sinks $iterm
  }
}
set top_tap [insert_clock_buffer $tap_master clk_tap_top_buffer $gated_net $gated_sinks clk_tap_top]
set write_tap [insert_clock_buffer $tap_master clk_tap_write_buffer $gated_net $write_sinks clk_tap_write]
set top_branch [insert_clock_buffer $tap_master clk_branch_top $gated_net \
  [list [$top_tap findITerm A] [$write_tap findITerm A]] clk_trunk_top]
lassign [pin_centre [$top_gate findITerm GCLK]] x y
place_cell $top_branch [expr {$x + [ord::microns_to_dbu 2.16]}] $y
place_cell $top_tap [expr {$x + [ord::microns_to_dbu 4.32]}] $y
place_cell $write_tap [expr {$x + [ord::microns_to_dbu 4.32]}] [expr {$y + $row_height}]

# partition branches
# Each tap buffer sits just outside its partition's clock pin, clear of the floorplan's
# 1.08 um halo, which has no rows. The router keeps the clock layers only for nets that
# drive no register, and it takes a partition's clock pin for one, so the tap buffer makes
# the segment from the branch buffer a trunk net.
set trunk_nets [list [$port_net getName] clk_root [$gated_net getName] clk_trunk_top]
set tap_buffers {}
set clearance [ord::microns_to_dbu 1.6]
foreach name [lsort [dict keys $partitions]] {
  lassign [dict get $partitions $name] gate pin
  set gate_net [[$gate findITerm GCLK] getNet]
  set buffer [insert_clock_buffer $tap_master clk_branch_$name $gate_net [list $pin] clk_trunk_$name]
  place_cell $buffer {*}[dict get $branch_points $name]
  set tap [insert_clock_buffer $tap_master clk_tap_buffer_$name [$block findNet clk_trunk_$name] [list $pin] clk_tap_$name]
  lappend tap_buffers $tap
  lassign [pin_centre $pin] x y
  set box [[$block findInst $name] getBBox]
  set outward [expr {2 * $x > [$box xMin] + [$box xMax] ? 1 : -1}]
  place_cell $tap [expr {$x + $outward * ([[$tap getMaster] getWidth] / 2 + $clearance)}] $y
  lappend trunk_nets [$gate_net getName] clk_trunk_$name
}

# Pins sit at different places in mirrored cells. Each branch buffer, then each gate, is
# moved along x until its two segments match those of the north-west lane to a site.
proc branch_lengths {name} {
  set block [ord::get_db_block]
  set buffer [$block findInst clk_branch_$name]
  set tap [$block findInst clk_tap_buffer_$name]
  set gate [[[$buffer findITerm A] getNet] getFirstOutput]
  return [list [manhattan [pin_centre $gate] [pin_centre [$buffer findITerm A]]] \
    [manhattan [pin_centre [$buffer findITerm Y]] [pin_centre [$tap findITerm A]]]]
}

proc match_length {inst pin_name target length} {
  set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  set point [pin_centre [$inst findITerm $pin_name]]
  set error [expr {$length - [manhattan $point $target]}]
  set direction [expr {[lindex $point 0] > [lindex $target 0] ? 1 : -1}]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + round($direction * $error / double($site_width)) * $site_width}] $y
}

lassign [branch_lengths $reference] first_length second_length
foreach name [dict keys $partitions] {
  set buffer [$block findInst clk_branch_$name]
  set gate [[[$buffer findITerm A] getNet] getFirstOutput]
  match_length $buffer Y [pin_centre [[$block findInst clk_tap_buffer_$name] findITerm A]] $second_length
  match_length [$gate getInst] GCLK [pin_centre [$buffer findITerm A]] $first_length
  lassign [branch_lengths $name] first second
  utl::info FLW 944 [format "clock: %s branch %.2f um to its buffer, %.2f um to the tap buffer" \
    $name [ord::dbu_to_microns $first] [ord::dbu_to_microns $second]]
}

# Trunk nets route on M6 and M7 at five times the width (160 nm, the first wide width in
# the layers' width table). The kit forbids widths of an even multiple of the minimum on
# M6 and M7 (M6.W.3, M7.W.3), which double width broke. The layer range holds for every
# clock net that drives no register, so only the leaf nets of the trees below the taps use
# the lower layers.
# The spacing is twice the minimum, and the spacing table adds its 72 nm beside a wide
# wire. At 160 nm the global router could not fit the branches north of the decider and
# took the rule off them one by one (GRT-0273, run 030). The electrical ECO routes a few
# trunk nets beside kept ones and widens the spacing for that (eco_electrical.tcl).
create_ndr -name clock_trunk -width {M6:M7 *5} -spacing {M6:M7 *2}
foreach name $trunk_nets {
  set net [$block findNet $name]
  $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
  $net setDoNotTouch true
}
# Trunk cells keep their place and size through detailed placement and repair.
set trunk_cells [concat [dict values $gates] $tap_buffers [list $root $free_tap $top_branch $top_tap $write_tap]]
foreach name [dict keys $partitions] {
  lappend trunk_cells [$block findInst clk_branch_$name]
}
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch true
}
set_routing_layers -clock M6-M7

# The platform estimates clock wires at 51 ohm/um. The trunk is on M6 and M7 and the trees
# below the taps on M4 and M5, all at about 20 ohm/um or less, so M5 stands for them.
set_wire_rc -clock -layer M5

# The builder gets the two taps of the top and the source of every other clock (the ring).
# Left out of the list, a net gets no tree, and listed alone the taps leave the trunk as it
# is.
set tree_nets {clk_tap_top clk_tap_write clk_tap_free}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && $net ne $port_net && [$net getSigType] eq "CLOCK"} {
    lappend tree_nets [$net getName]
  }
}
# Each write gate's output net is listed too, or its registers get no tree. The builder
# balances them with the other registers, so a gate sees the clock some 150 ps ahead of
# them. The builder takes the list through the environment, which loses the escapes in
# hierarchical names, so these nets are renamed first.
set write_gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ni [dict values $gates]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      $net rename clk_write_$write_gates
      lappend tree_nets clk_write_$write_gates
      incr write_gates
    }
  }
}
utl::info FLW 946 "clock: $write_gates write gates with trees of their own"
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -apply_ndr none]
utl::info FLW 945 "clock: [llength $trunk_nets] trunk nets, trees on [llength $tree_nets] nets,\
  [llength $free_sinks] sinks on the free tap, [llength $gated_sinks] on the gated one and [llength $write_sinks] write gates"
