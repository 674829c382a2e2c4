# Final report at one corner (CORNERS) and in one mode (BACKEND_MODE, func by default):
# slack, insertion delay and skew with extracted parasitics

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

set corner $::env(CORNERS)
set mode func
if {[info exists ::env(BACKEND_MODE)]} {
  set mode $::env(BACKEND_MODE)
}
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(BACKEND_SDC)

set summary [open $::env(REPORTS_DIR)/6_${mode}_$corner.txt w]
proc figure {channel name value} {
  puts "$name $value"
  puts $channel "$name $value"
}

# slack
figure $summary setup_wns_ps [format %.1f [sta::worst_slack -max]]
figure $summary setup_tns_ps [format %.1f [sta::total_negative_slack -max]]
figure $summary hold_wns_ps [format %.1f [sta::worst_slack -min]]
figure $summary hold_tns_ps [format %.1f [sta::total_negative_slack -min]]
set paths $::env(REPORTS_DIR)/6_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 5 -digits 1 >> $paths
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths

# Insertion delay of a register is taken midway between its early and late arrival,
# which removes the 5% derates. Skew is the spread of those figures.
set sum 0.0
set count 0
set earliest inf
set latest 0.0
foreach pin [all_registers -clock_pins] {
  # A register that the mode's constants cut off from its clock has no arrival.
  if {[catch {expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}} arrival]
      || [catch {expr {abs($arrival) > 1e6}} far] || $far} {
    continue
  }
  set sum [expr {$sum + $arrival}]
  incr count
  set earliest [expr {min($earliest, $arrival)}]
  set latest [expr {max($latest, $arrival)}]
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    figure $summary "sram_clock_latency_ps [get_full_name $pin]" [format %.1f $arrival]
  }
}
figure $summary clock_sinks $count
# OpenSTA passes no rising edge through a clock gate whose enable is held at 1, so a mode
# that held the top's scan_en there would leave no register with an arrival here.
if {$count > 0} {
  figure $summary insertion_delay_mean_ps [format %.1f [expr {$sum / $count}]]
  figure $summary insertion_delay_min_ps [format %.1f $earliest]
  figure $summary insertion_delay_max_ps [format %.1f $latest]
  figure $summary clock_skew_ps [format %.1f [expr {$latest - $earliest}]]
}
report_clock_latency -clock clk -digits 1 >> $paths
report_clock_skew -digits 1 >> $paths
close $summary

# layout picture for the README, supplies hidden so that cells and wires show
if {$corner eq "slow" && $mode eq "func"} {
  save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(REPORTS_DIR)/6_final.png
}
