# Placement report: func-mode slack at both corners, area, cells by Vt, layout picture

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The func mode as sign-off reads it, with scan_en held at 0 and ideal clocks
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set summary [open $::env(REPORTS_DIR)/3_place_summary.txt w]
proc figure {name value} {
  upvar summary summary
  puts "$name $value"
  puts $summary "$name $value"
}

# timing
figure setup_wns_slow_ps [format %.1f [sta::worst_slack -max -corner slow]]
figure setup_tns_slow_ps [format %.1f [sta::total_negative_slack -max -corner slow]]
figure setup_wns_fast_ps [format %.1f [sta::worst_slack -max -corner fast]]
figure hold_wns_fast_ps [format %.1f [sta::worst_slack -min -corner fast]]
figure hold_wns_slow_ps [format %.1f [sta::worst_slack -min -corner slow]]
set paths $::env(REPORTS_DIR)/3_place_paths.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pin} -digits 1 > $paths
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $paths
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths

# area and utilisation (standard cells, taps and macros over the core)
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set counts [dict create L 0 R 0 SL 0]
set cells 0
set taps 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
    incr taps
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
    if {[string match SDFH* [$master getName]]} {
      incr flops
    }
  }
}
figure core_area_um2 [format %.1f $core_area]
figure cell_area_um2 [format %.1f $cell_area]
figure tap_area_um2 [format %.1f $tap_area]
figure macro_area_um2 [format %.1f $macro_area]
figure utilisation_pct [format %.1f [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
figure cells $cells
figure taps $taps
figure scan_flops $flops
dict for {vt count} $counts {
  figure cells_$vt $count
}
figure slvt_share_pct [format %.1f [expr {100.0 * [dict get $counts SL] / $cells}]]
close $summary

# picture, without the supply nets so that the cells show
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(REPORTS_DIR)/3_place.png
