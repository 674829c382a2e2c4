# Decider pins: updates on the west edge, configuration and actions on the east edge,
# which faces order entry
source $::env(COMMON_DIR)/pins.tcl

set die [[ord::get_db_block] getDieArea]
set height [expr {[$die dy] / double([[ord::get_db_block] getDbUnitsPerMicron])}]

# west: updates centred, clock and control below them
set start [expr {$height / 2 - 11.0}]
set next [place_edge_pins west $start [concat upd_valid [bus_bits upd_data 105] upd_credit]]
place_edge_pins west [expr {$start - 4.0}] {clk}
place_edge_pins west [expr {$start - 8.0}] [concat rst_n scan_en [bus_bits scan_in 2] [bus_bits scan_out 2]]

# east: actions centred, configuration above them
set start [expr {$height / 2 - 10.0}]
set next [place_edge_pins east $start [concat act_valid [bus_bits act_data 96] act_credit busy credit_error]]
place_edge_pins east [expr {$next + 1.0}] [concat cfg_valid [bus_bits cfg_addr 7] [bus_bits cfg_data 24]]
