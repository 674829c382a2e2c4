# Stage report after the tree and after global route: slack, clock, hold buffers, area

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set report $::env(REPORTS_DIR)/${::backend_stage}_backend.rpt
set summary [open $::env(REPORTS_DIR)/${::backend_stage}_backend.txt w]
proc backend_figure {channel name value} {
  puts "$name $value"
  puts $channel "$name $value"
}

# slack at both corners
foreach corner {slow fast} {
  backend_figure $summary setup_wns_${corner}_ps [format %.1f [sta::worst_slack -max -corner $corner]]
  backend_figure $summary setup_tns_${corner}_ps [format %.1f [sta::total_negative_slack -max -corner $corner]]
  backend_figure $summary hold_wns_${corner}_ps [format %.1f [sta::worst_slack -min -corner $corner]]
}
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Clock latency over both corners: the minimum is the fast corner's and the maximum
# the slow corner's, with the 5% derates applied.
report_clock_latency -clock clk -digits 1 >> $report
report_clock_skew -digits 1 >> $report
set latest 0.0
set earliest inf
foreach pin [all_registers -clock_pins] {
  set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  set earliest [expr {min($earliest, [get_property $pin arrival_min_rise])}]
}
backend_figure $summary clock_latency_min_fast_ps [format %.1f $earliest]
backend_figure $summary clock_latency_max_slow_ps [format %.1f $latest]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach terminal {rclk wclk} {
      set pin [get_pins [$inst getName]/$terminal]
      backend_figure $summary "clock_latency_ps [$inst getName]/$terminal" \
        "[format %.1f [get_property $pin arrival_min_rise]] [format %.1f [get_property $pin arrival_max_rise]]"
    }
  }
}

# cells, hold buffers and utilisation (taps and macros count, fill does not)
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]
set cell_area 0.0
set hold_area 0.0
set fixed_area 0.0
set cells 0
set hold_buffers 0
set clock_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    set fixed_area [expr {$fixed_area + $area}]
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_buffers
  }
  if {[string match clkbuf* [$inst getName]]} {
    incr clock_buffers
  }
}
backend_figure $summary cells $cells
backend_figure $summary cell_area_um2 [format %.1f $cell_area]
backend_figure $summary clock_buffers $clock_buffers
backend_figure $summary hold_buffers $hold_buffers
backend_figure $summary hold_buffer_area_um2 [format %.1f $hold_area]
backend_figure $summary hold_buffer_share_pct [format %.2f [expr {100 * $hold_area / $cell_area}]]
backend_figure $summary utilisation_pct [format %.1f [expr {100 * ($cell_area + $fixed_area) / $core_area}]]
close $summary
