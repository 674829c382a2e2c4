# Sensa-RQD top level, in ps and fF

# The sign-off modes are func and shift. The flow reads this file with no mode set and
# gets the functional clocks with scan_en left free, so that shift paths get hold repair.
# The timing view is written in mode view: func, with scan_en free and timed.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clocks
if {$mode eq "shift"} {
  set clk_period 10000.0
  set ring_period 10000.0
} else {
  set clk_period 969.697
  set ring_period 8000.0
}

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_en is held at 0 in func. In shift it is timed like the other inputs, since the
# tester lowers it for each capture and raises it again between shift cycles.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port groups
# Chains 0 to 11 run on clk and chain 12 on ring_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 12} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set feed_inputs [get_ports {feed*_valid feed*_data[*]}]
set act_outputs [get_ports {act_valid act_data[*]}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[12]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[12]}]
set core_inputs [get_ports [concat scan_en $core_scan_in]]
set core_outputs [get_ports [concat {feed_resync[*]} $core_scan_out]]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

if {$mode eq "shift"} {
  set feed_budget [expr {0.4 * $clk_period}]
  set act_budget [expr {0.4 * $clk_period}]
} else {
  set feed_budget 390.0
  set act_budget 485.0
}
set core_budget [expr {0.4 * $clk_period}]
set ring_budget [expr {0.4 * $ring_period}]

# feed
set_input_delay {*}$outside -max $feed_budget $feed_inputs
set_input_delay {*}$outside -min 0 $feed_inputs

# actions
set_input_delay {*}$outside -max $act_budget [get_ports act_credit]
set_input_delay {*}$outside -min 0 [get_ports act_credit]
set_output_delay {*}$outside -max $act_budget $act_outputs
set_output_delay {*}$outside -min 0 $act_outputs

# ring and its scan chain
set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# replay flags, scan enable and the core chains
set_input_delay {*}$outside -max $core_budget $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max $core_budget $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# scan enable on the ring
# scan_en also reaches the ring's registers, and from its clk delay those paths are
# crossings under the bound below. A second delay on ring_clk times them within the ring's
# own cycle, in the modes where scan_en is free and timed.
if {$mode in {shift view}} {
  set_input_delay {*}$ring_outside -max $ring_budget -add_delay [get_ports scan_en]
  set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]
}

# asynchronous resets
# Both resets are asserted without a clock and released through two-stage synchronisers in
# each domain. We bound them to one core period so that every synchroniser sees the same edge.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n ring_rst_n}]
# A synchroniser takes any arrival, so the reset ports have no hold requirement.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ring to core
# Configuration writes cross by request and acknowledge through two-stage synchronisers,
# with the address and data held until the acknowledge. One core period keeps the held word
# ahead of its synchronised request.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks are unrelated and the synchronisers take any arrival, so there is no hold check.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# core to ring
# Status snapshots and acknowledges return the same way, with the snapshot held until the
# ring acknowledges it, so the same bound applies.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks are unrelated and the synchronisers take any arrival, so there is no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# scan enable, flow only
# The flow leaves scan_en free so that shift paths get hold repair. Its own input delay
# counts from the registers' mean clock arrival, so at the func period its paths to the
# root gates' SE pins, which see the clock some 250 ps earlier, and into the ring's
# registers, under the bound above that ignores the ring tree's latency, missed by up to
# 281 ps. The flow leaves them out, and sign-off times them in shift at 100 MHz.
if {$mode eq "flow"} {
  set_false_path -from [get_ports scan_en]
}
