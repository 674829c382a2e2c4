# SRAM clock pins onto the register tree, then timing repair with the built tree

# Each SRAM gets a clock buffer of its own beside its clock pins, driven from the net
# above the nearest leaf buffer. It is then clocked one tree level down like the flops
# around it. Hung on leaf nets directly, three SRAMs (150 fF of clock pins) shared one
# leaf and were clocked about 100 ps after the flops.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    lappend leaves $inst
  }
}
if {![llength $leaves]} {
  utl::error FLW 932 "clock: no leaf buffers found after the tree"
}
set sram_pins {}
foreach pin $::sram_clock_pins {
  dict lappend sram_pins [lindex $pin 0] [lindex $pin 1]
}
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set index 0
dict for {name terminals} $sram_pins {
  set sram [$block findInst $name]
  set x 0
  set y 0
  foreach terminal $terminals {
    set box [[$sram findITerm $terminal] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2 / [llength $terminals]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2 / [llength $terminals]}]
  }
  set nearest {}
  set best inf
  foreach leaf $leaves {
    set box [$leaf getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set parent [[$nearest findITerm A] getNet]

  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach terminal $terminals {
    [$sram findITerm $terminal] connect $net
  }
  utl::info FLW 933 "clock: $name on clkbuf_sram_$index from [$parent getName],\
    [format %.1f [expr {double($best) / $unit}]] um from the nearest leaf buffer"
  incr index
}
detailed_placement

# Port delays follow the built tree from here on (at_mean_arrival in the SDC), and
# SDC_FILE is no longer set at this stage, so the flow gets its own copy of the path.
set ::clock_tree_built 1
read_sdc $::env(BACKEND_SDC)
source [file join [file dirname [info script]] clock_padding.tcl]
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_timing_helper

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

set ::backend_stage 4_1_cts
source [file join [file dirname [info script]] report_stage.tcl]
