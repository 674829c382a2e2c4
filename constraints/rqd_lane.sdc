# rqd_lane constraints for the flow and for the func and shift modes (ps, fF)

# SIGNOFF_MODE selects func or shift. The flow reads this file without it and then
# times func with scan_en left free, so that the shift paths also get hold repair. The
# timing views are written in mode view: func, with scan_en free and timed.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# clock
if {$mode eq "shift"} {
    set period 10000.0
} else {
    set period 969.697
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical Liberty view, read at both corners. Its delays are
# derated by 10% instead of 5%, and every figure through it is an estimate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# scan mode
# scan_en is held at 0 in func. In shift it is an input like any other, since the tester
# lowers it for each capture and raises it again between shift cycles.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "flow"} {
    # The flow leaves scan_en free so that shift paths get hold repair, but leaves out
    # scan_en's own paths: timed at the func period they made the flow's repair rework the
    # scan enable tree until 79 SE pins broke the slew limit. Sign-off times them in shift.
    set_false_path -from [get_ports scan_en]
}

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port groups
set message_inputs [get_ports {rst_n msg_valid msg_data[*] upd_credit}]
set update_outputs [get_ports {upd_valid upd_data[*] ready busy unexpected}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# port budgets
# Every port is registered on both sides of the boundary: a top register, M6/M7 wire,
# and a lane register. The top and the lane each get half of the cycle.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs [concat $message_inputs $scan_inputs]
set outputs [concat $update_outputs $scan_outputs]
if {$mode eq "shift"} {
    set_input_delay {*}$outside -max [expr {0.4 * $period}] $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max [expr {0.4 * $period}] $outputs
    set_output_delay {*}$outside -min 0 $outputs
} else {
    set_input_delay {*}$outside -max 485 $inputs
    set_input_delay {*}$outside -min 30 $inputs
    set_output_delay {*}$outside -max 485 $outputs
    set_output_delay {*}$outside -min 0 $outputs
}
