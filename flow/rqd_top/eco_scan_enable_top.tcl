# Scan enable ECO on the routed top, after the ring write's edit (eco_ring_write.tcl): hold
# repair of scan_en's paths in shift
#
# The flow leaves scan_en's own paths out of hold repair (its SDC), and sign-off times them
# in shift: at the top, the FIFO words of crossbar slice 0, clocked behind their write gates
# up to about 80 ps after the register that the input delay refers to, miss hold from the
# port buffer's net. func holds scan_en at 0, so buffers on its paths change nothing there.
# Only new cells are placed, with every other cell locked. The nets whose pins changed here
# and in the ring write's edit lose their wires, and this session writes the database and
# a DEF of it for the route of those nets alone (eco_route.tcl).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_0_eco_ring.odb
source $::env(PLATFORM_DIR)/setRC.tcl
# Nets without parasitics in the released SPEF (the ring write's new net) are estimated.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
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
# Every hold miss in shift must start at scan_en: the repair is for its paths only.
proc hold_misses {} {
  set from_scan 0
  set other {}
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
      set start [get_full_name [get_property $path startpoint]]
      if {$start eq "scan_en"} {
        incr from_scan
      } else {
        lappend other "$start -> [get_full_name [get_property $path endpoint]]"
      }
    }
  }
  return [list $from_scan $other]
}
lassign [hold_misses] from_scan other
utl::info FLW 1060 "eco: scan enable, before: [hold_figures]; $from_scan misses from scan_en (SS and FF)"
if {[llength $other]} {
  utl::error FLW 1061 "eco: scan enable, [llength $other] hold misses in shift not from scan_en, first [lindex $other 0]"
}

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
utl::info FLW 1062 "eco: scan enable, after hold repair with new nets estimated: [hold_figures]"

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

# The nets of new, resized or moved cells and of the ring write's edit lose their wires.
set touched {}
set file [open $::env(RESULTS_DIR)/6_0_eco_ring_nets.txt]
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1063 "eco: scan enable, no net $name of the ring write's edit"
  }
  dict set touched $name $net
}
close $file
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  if {[dict exists $before $name]} {
    utl::error FLW 1064 "eco: scan enable, [$inst getName] was resized or moved"
  }
  incr added
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  utl::info FLW 1065 "eco: scan enable, [$inst getName] ([[$inst getMaster] getName]) drives [llength $loads]: [join [lrange $loads 0 2] {, }][expr {[llength $loads] > 3 ? " ..." : ""}]"
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
lassign [hold_misses] from_scan other
utl::info FLW 1066 "eco: scan enable, $added cells added, [dict size $touched] nets to route again; $from_scan misses left from scan_en with new nets estimated"
if {$from_scan || [llength $other]} {
  utl::error FLW 1067 "eco: scan enable, hold in shift still missed at [expr {$from_scan + [llength $other]}] endpoints"
}
set file [open $::env(RESULTS_DIR)/6_0_eco_nets.txt w]
puts $file [join [dict keys $touched] \n]
close $file
write_db $::env(RESULTS_DIR)/6_0_eco_edit.odb
write_def $::env(RESULTS_DIR)/6_0_eco_edit.def
