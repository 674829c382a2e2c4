# Flat timing of one level and its partitions' netlists, at one corner and in one mode

set top $::env(FLAT_TOP)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
file mkdir $out
file delete $out/result.txt

# libraries of this corner only
set cell_corner $corner
set cell_scratch $out
source [file join [file dirname [info script]] ../../flow/common/corner_cells.tcl]
read_liberty $::env(FLAT_SRAM_LIB)

# netlists
foreach netlist $::env(FLAT_NETLISTS) {
  if {![file readable $netlist]} {
    error "cannot read netlist $netlist"
  }
  read_verilog $netlist
}
if {![link_design -no_black_boxes $top]} {
  error "$top does not link"
}
foreach {instance module} $::env(FLAT_BLOCKS) {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || [get_property $cell ref_name] ne $module || ![get_property $cell is_hierarchical]} {
    error "$instance is not linked as the logic of $module"
  }
}

# parasitics, the top's own without a path
foreach {instance spef} $::env(FLAT_PARASITICS) {
  if {![file readable $spef]} {
    error "cannot read parasitics $spef"
  }
  if {$instance eq $top} {
    set done [read_spef $spef]
  } else {
    set done [read_spef -path $instance $spef]
  }
  if {!$done} {
    error "read_spef failed on $spef"
  }
}

# constraints of the top, on the built tree
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
# The SRAM has only a typical view. Its 10% derate stands in the partition's own SDC,
# which the flat run does not read, so it is repeated here.
set sram [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $sram]} {
  set_timing_derate -early 0.90 -cell_delay $sram
  set_timing_derate -late 1.10 -cell_delay $sram
}

# annotation
# Drivers without a load (unused SRAM outputs, the tree's dummy loads) have no parasitics
# and are not counted.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set file [open $out/annotation.rpt]
set lines [split [read $file] \n]
close $file
if {![regexp {Found (\d+) unannotated drivers} [lindex $lines 0] -> total]} {
  error "cannot read the annotation report"
}
set unannotated 0
set listing [open $out/unannotated.txt w]
foreach line [lrange $lines 1 $total] {
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [llength [get_ports -quiet $name]]} {
    set pin [sta::get_port_pin_error port [get_ports $name]]
  }
  if {$pin eq ""} {
    error "cannot find unannotated driver $name"
  }
  set net [$pin net]
  if {$net eq "NULL" && [$pin is_top_level_port]} {
    set net [[$pin term] net]
  }
  if {$net eq "NULL"} {
    continue
  }
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr unannotated
      puts $listing $name
      break
    }
  }
  $pins finish
}
close $listing
if {![regexp {Found (\d+) partially unannotated drivers} [join $lines] -> partial]} {
  error "cannot read the annotation report"
}
set cells [sta::network_leaf_instance_count]
set share [expr {100.0 * ($unannotated + $partial) / $cells}]

# unclocked registers
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {![llength [get_property $pin clocks]]} {
    incr unclocked
  }
}

# slack
set setup [worst_slack -max]
set hold [worst_slack -min]
set tns [total_negative_slack -max]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/hold.rpt

# scan enable
# In shift, scan_en is an input timed against every clock that it reaches. A session in
# which it has no timed path (held constant, or cut off by an exception) shows "-" here.
set scan_slack {}
foreach side {max min} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $side -sort_by_slack]
  if {[llength $paths]} {
    lappend scan_slack [format %.1f [get_property [lindex $paths 0] slack]]
  } else {
    lappend scan_slack -
  }
}
report_checks -from [get_ports scan_en] -path_delay min_max -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/scan_enable.rpt

set result [open $out/result.txt w]
puts $result [join [list $corner $mode [format %.1f $setup] [format %.1f $tns] [format %.1f $hold] \
  [sta::endpoint_count] [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
  $cells [expr {$unannotated + $partial}] [format %.3f $share] $unclocked {*}$scan_slack] \t]
close $result
