# Partitions and pins of the top level

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set channel_limit 12.0
set row_height 0.27
set site_width 0.054

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

lassign [master_size rqd_lane] lane_width lane_height
lassign [master_size rqd_decider] decider_width decider_height

# A partition's pins lie on the M4 tracks of its own grid (every 48 nm from 12 nm). A
# partition goes on the nearest row, up or down from the given height, where its pins also
# meet the top's M4 tracks, upright or flipped. Off the tracks, the router found no access
# to some of them (DRT-0073).
proc track_row {value height flipped direction} {
  set die_height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
  set step [expr {$direction eq "up" ? 1 : -1}]
  set row [expr {$step > 0 ? int(ceil($value / 0.27 - 1e-6)) : int(floor($value / 0.27 + 1e-6))}]
  if {$row < 0} {
    set row 0
  }
  set height_nm [expr {round($height * 1000)}]
  while {$row >= 0 && $row * 0.27 + $height <= $die_height + 1e-6} {
    set y_nm [expr {$row * 270}]
    set pin_nm [expr {$flipped ? $y_nm + $height_nm - 12 : $y_nm + 12}]
    if {$pin_nm % 48 == 12} {
      return [expr {$row * 0.27}]
    }
    incr row $step
  }
  error [format "no row %s from %.3f um puts the pins of a %.3f um partition on the M4 tracks" \
    $direction $value $height]
}

# Lanes sit flush with the west and east edges. The south lanes take the first legal row
# that leaves at most one channel between the north and south lanes, and the north lanes
# keep the same margin from the north edge.
set lane_margin [track_row [expr {($die_height - 2 * $lane_height - $channel_limit) / 2}] $lane_height 1 up]
set east_x [snap_down [expr {$die_width - $lane_width}] $site_width]
set north_y [track_row [expr {$die_height - $lane_height - $lane_margin}] $lane_height 0 down]
set decider_x [snap_down [expr {($die_width - $decider_width) / 2}] $site_width]
set decider_y [track_row [expr {($die_height - $decider_height) / 2 + 4 * $row_height}] $decider_height 0 down]

place_macro -macro_name u_lane0 -location [list 0 $north_y] -orientation R0 -exact
place_macro -macro_name u_lane1 -location [list $east_x $north_y] -orientation MY -exact
place_macro -macro_name u_lane2 -location [list 0 $lane_margin] -orientation MX -exact
place_macro -macro_name u_lane3 -location [list $east_x $lane_margin] -orientation R180 -exact
place_macro -macro_name u_decider -location [list $decider_x $decider_y] -orientation R0 -exact

# channel check
set west_channel [expr {$decider_x - $lane_width}]
set east_channel [expr {$east_x - $decider_x - $decider_width}]
set middle_channel [expr {$north_y - $lane_margin - $lane_height}]
foreach {name width} [list west $west_channel east $east_channel middle $middle_channel] {
  puts [format "floorplan: %s channel %.3f um" $name $width]
  if {$width > $channel_limit + 1e-6 || $width < 0} {
    error "the $name channel is [format %.3f $width] um, outside 0 to $channel_limit um"
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Rows go from the strips between the lanes and the north and south edges, and always from
# the edge itself. Rails on the edge lose the vias that join them to the grid, and the
# strips are too thin to hold any straps of their own.
set strip [ord::microns_to_dbu [expr {max($lane_margin, $row_height)}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [$die yMin] + $strip || [$box yMax] > [$die yMax] - $strip} {
    odb::dbRow_destroy $row
  }
}

# Pins go on track centres. Each port group is spread evenly over its stretch of edge.
proc track_centre {layer_name value direction} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$direction eq "y"} {
    set origin [ord::dbu_to_microns [lindex [$grid getGridPatternY 0] 0]]
    set step [ord::dbu_to_microns [lindex [$grid getGridPatternY 0] 2]]
  } else {
    set origin [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 0]]
    set step [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 2]]
  }
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc port_bits {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        regexp {\[(\d+)\]$} $name -> index
        if {![info exists index]} {
          set index 0
        }
        lappend bits [list $index $name]
        unset index
      }
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

proc place_edge {names edge layer low high {widening 1}} {
  set die [[ord::get_db_block] getDieArea]
  set right [ord::dbu_to_microns [$die xMax]]
  set top [ord::dbu_to_microns [$die yMax]]
  set count [llength $names]
  set step [expr {$count > 1 ? ($high - $low) / ($count - 1) : 0}]
  set minimum [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set width [expr {$widening * $minimum}]
  set depth [expr {8 * $minimum}]
  set index 0
  foreach name $names {
    set along [expr {$low + $index * $step}]
    switch $edge {
      west {
        set location [list 0 [track_centre $layer $along y]]
        set size [list $depth $width]
      }
      east {
        set location [list $right [track_centre $layer $along y]]
        set size [list $depth $width]
      }
      north {
        set location [list [track_centre $layer $along x] $top]
        set size [list $width $depth]
      }
      south {
        set location [list [track_centre $layer $along x] 0]
        set size [list $width $depth]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

set centre_x [expr {$die_width / 2}]
set centre_y [expr {$die_height / 2}]

# Feed channels run west to east over the west lanes on M6, channel 0 at the north.
set feed_pins {}
for {set channel 0} {$channel < 4} {incr channel} {
  lappend feed_pins {*}[port_bits [list feed${channel}_valid feed${channel}_data*]]
}
lappend feed_pins {*}[port_bits {feed_resync*}]
place_edge [lreverse $feed_pins] west M6 2.0 [expr {$die_height - 2.0}]

# Actions leave on the east edge around the channel between the east lanes.
set act_pins [port_bits {act_credit act_valid act_data*}]
set act_span [expr {[llength $act_pins] * 0.128}]
place_edge $act_pins east M6 [expr {$centre_y - $act_span / 2}] [expr {$centre_y + $act_span / 2}]

# The ring uses the south edge of the centre column.
set ring_pins [port_bits {ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data*}]
set ring_span [expr {[llength $ring_pins] * 0.48}]
place_edge $ring_pins south M5 [expr {$centre_x - $ring_span / 2}] [expr {$centre_x + $ring_span / 2}]

# The clock enters at the middle of the north edge on M7, with reset and scan beside it.
# Its pin is as wide as the trunk's wire (htree.tcl), so that wire and pin make one
# rectangle: a 32 nm pin under the 160 nm wire gave three Rect_Only markers on M7 (run 031).
place_edge {clk} north M7 $centre_x $centre_x 5
set west_pins [port_bits {rst_n scan_en scan_in*}]
set east_pins [port_bits {scan_out*}]
place_edge $west_pins north M5 [expr {$centre_x - 2.0 - [llength $west_pins] * 0.96}] [expr {$centre_x - 2.0}]
place_edge $east_pins north M5 [expr {$centre_x + 2.0}] [expr {$centre_x + 2.0 + [llength $east_pins] * 0.96}]

