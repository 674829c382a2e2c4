# Lane pins: all on the east edge near the south-east corner, which faces the die
# centre for u_lane0 (R0). Updates come first from the corner, then the clock, then
# the messages from the crossbar slice.
source $::env(COMMON_DIR)/pins.tcl

set next [place_edge_pins east 3.0 [concat [bus_bits upd_data 103] upd_valid upd_credit]]
set next [place_edge_pins east [expr {$next + 1.0}] {busy ready unexpected}]
set next [place_edge_pins east [expr {$next + 1.0}] {clk}]
set next [place_edge_pins east [expr {$next + 1.0}] [concat rst_n msg_valid [bus_bits msg_data 41]]]
set next [place_edge_pins east [expr {$next + 1.0}] [concat scan_en [bus_bits scan_in 2] [bus_bits scan_out 2]]]
