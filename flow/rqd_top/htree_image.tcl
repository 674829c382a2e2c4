# Picture of the core clock: partitions, the H-tree trunk with its buffers, and the top's trees
read_db $::env(TOP_ODB)
set block [ord::get_db_block]

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Layers/M6" visible true
gui::set_display_controls "Layers/M7" visible true

# The trunk nets carry the clock_trunk rule. Of the trees below the taps only the nets
# between buffers are drawn, because the leaf nets would hide everything else.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match *ring_clk* [$net getName]]} {
    continue
  }
  if {[$net getNonDefaultRule] ne "NULL"} {
    gui::highlight_net [$net getName] 0
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    gui::highlight_net [$net getName] 3
  }
}
# tap buffers in a colour of their own
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clk_tap_* $name]} {
    gui::highlight_inst $name 2
  } elseif {[string match ICG* [[$inst getMaster] getName]] || [string match clk_branch_* $name] ||
      [string match clk_root* $name] || [string match clk_free_delay* $name]} {
    gui::highlight_inst $name 1
  }
}

# After global routing, the centre lines of the trunk's guides on M6 and M7 are drawn too.
set index 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ni {M6 M7}} {
      continue
    }
    set box [$guide getBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    if {[$box dx] > [$box dy]} {
      set y0 [expr {($y0 + $y1) / 2}]
      set y1 $y0
    } else {
      set x0 [expr {($x0 + $x1) / 2}]
      set x1 $x0
    }
    gui::add_ruler $x0 $y0 $x1 $y1 "" trunk_$index
    incr index
  }
}

set die [$block getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set resolution [expr {[ord::dbu_to_microns [$die dx]] / 900.0}]
save_image -area $area -resolution $resolution $::env(TOP_IMAGE)
