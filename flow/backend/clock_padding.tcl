# Clock padding: buffers between the clock pin and the tree's root until the partition's
# mean insertion delay at SS reaches the common target (CLOCK_INSERTION_TARGET, ps).
# The lane's SRAMs make its tree the longer one, so the lane needs none and the decider
# a few. Arrivals here carry the 5% late derate, which is taken out.

set target $::env(CLOCK_INSERTION_TARGET)
set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
set pin_box [$clock_port getBBox]
set core [$block getCoreArea]
set pad_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set pad_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [$pad_master getWidth])}]
set pad_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [$pad_master getHeight])}]

proc mean_insertion {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise] / 1.05}]
    incr count
  }
  return [expr {$sum / $count}]
}

estimate_parasitics -placement
set insertion [mean_insertion]
set pads 0
while {$target - $insertion > 6.0 && $pads < 8} {
  set root_net [$clock_port getNet]
  insert_buffer -buffer_cell [$pad_master getName] -net [$root_net getName] \
    -location [list [ord::dbu_to_microns $pad_x] [ord::dbu_to_microns $pad_y]] \
    -buffer_name clkpad_$pads -net_name clknet_pad_$pads
  estimate_parasitics -placement
  set before $insertion
  set insertion [mean_insertion]
  utl::info FLW 934 "clock: pad buffer $pads, mean insertion at SS [format %.1f $before] -> [format %.1f $insertion] ps"
  incr pads
}
utl::info FLW 935 "clock: $pads pad buffers, mean insertion at SS [format %.1f $insertion] ps against $target ps"
