# Timing ECO on the routed top: repair with extracted parasitics, then route the touched nets

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_dont_use $::env(DONT_USE_CELLS)

proc slack_line {label} {
  utl::info FLW 960 [format "eco: %s, setup %.1f ps at SS, hold %.1f ps at FF" $label \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
}
slack_line "extracted, before"

# Cells as routed, to find what the repair touches
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers

# The router follows the repair's changes, or the resizer's callbacks find no router (a
# crash in GlobalRouter::addDirtyNet).
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental

# Slew first: with extracted wires some nets of the top broke the 320 ps limit (28 pins at
# SS in sign-off).
repair_design -verbose

# The repair re-estimates the nets it changes from placement. Setup gets a margin for the
# difference between that estimate and the extracted wires.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence sizeup,swap,vt_swap,buffer -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose

# Nets on a new, resized or moved cell are counted. Routing only those stopped at pins of
# untouched cells beside them (DRT-1231 on a word's SI pin), so every signal wire goes and
# the router lays them all again on the new guides.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
utl::info FLW 961 "eco: [dict size $touched] nets on changed cells"
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt

filler_placement $::env(FILL_CELLS)
source [file join [file dirname [info script]] connect_supplies.tcl]
check_placement -verbose
estimate_parasitics -placement
slack_line "estimated, after"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
