# Scan enable ECO on a routed partition: a buffer at the scan_en port, then hold repair of
# scan_en's paths in shift with extracted wires
#
# The flow leaves scan_en's own paths out (its SDC), so the port drives SE pins directly
# and nothing held them to the shift mode's hold check, which sign-off makes since scan_en
# is timed in shift. Only new cells are placed, with every other cell locked, and only the
# nets whose pins changed lose their wires.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
read_sdc $::env(BACKEND_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc hold_figures {} {
  return [format "hold %.1f ps at SS, %.1f ps at FF, setup %.1f ps at SS (shift)" \
    [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast] [sta::worst_slack -max -corner slow]]
}
utl::info FLW 1050 "eco: scan enable, before: [hold_figures]"

remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental

# port buffer beside the pin, driving every load of the port
set port [$block findBTerm scan_en]
set port_net [$port getNet]
set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set micron [$block getDbUnitsPerMicron]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
set loads [get_pins -of_objects [get_nets [$port_net getName]] -filter "direction==input"]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$port_net getName]] -load_pins $loads \
  -location [list $x $y] -buffer_name eco_scan_en_port -net_name eco_scan_en_port_net
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
utl::info FLW 1051 "eco: scan enable, port buffer for [llength $loads] loads: [hold_figures]"

# Hold in shift, which only scan_en's paths miss here: func holds scan_en at 0, so the
# buffers change nothing there.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
utl::info FLW 1052 "eco: scan enable, after hold repair with new nets estimated: [hold_figures]"

# Only new cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets on new, resized or moved cells lose their wires.
set touched {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr added [expr {![dict exists $before $name]}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    utl::info FLW 1054 "eco: scan enable, [$inst getName] ([[$inst getMaster] getName]) drives [join [lrange $loads 0 3] {, }][expr {[llength $loads] > 4 ? " and [expr {[llength $loads] - 4}] more" : ""}]"
  }
}
utl::info FLW 1053 "eco: scan enable, $added cells added, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/5_eco_scan_enable_drc.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
