# Electrical ECO on the routed top: slew and capacitance repair with extracted wires, then
# routing of the changed nets alone
#
# The timing ECO (eco.tcl) repairs on placement estimates for the nets that it changes and
# routes every signal net again, so a long net can come out over the slew limit once
# extracted (run 024: one 53 um net behind a BUFx2, 353 ps at SS against 320). This round
# changes only the drivers of the pins over the limit on the extracted database.

source [file join [file dirname [info script]] eco_common.tcl]
utl::info FLW 965 [format "eco: electrical, before: setup %.1f ps at SS, hold %.1f ps at FF" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
report_check_types -max_slew -max_capacitance -violators

remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental
# repair_design sees no parasitics from a SPEF (EST-0027) and found nothing here, so the
# violators come from the extracted timing: a buffer that drives a pin over the slew limit
# is swapped for the smallest larger buffer that brings every load of its net 5% below the
# limit with the net's extracted parasitics. Any other driver stops the round.
sta::with_output_to_variable text { report_check_types -max_slew -violators }
set pins {}
foreach {- pin limit} [regexp -all -inline -line {^(\S+)\s+([-0-9.]+)\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $text] {
  dict set pins $pin [expr {0.95 * $limit}]
}
proc worst_load_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
set swapped 0
dict for {pin limit} $pins {
  set net [get_nets -of_objects [get_pins $pin]]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  set inst [get_cells -of_objects $driver]
  set master [get_property $inst ref_name]
  if {![regexp {^BUFx(\w+)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    utl::error FLW 968 "eco: electrical, $pin over the slew limit behind $master, which is no buffer"
  }
  set fixed 0
  foreach candidate {BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12} {
    if {[lsearch -exact {BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12} BUFx$drive] >= [lsearch -exact {BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12} $candidate]} {
      continue
    }
    replace_cell $inst ${candidate}_ASAP7_75t_$flavour
    if {[worst_load_slew $net] <= $limit} {
      set fixed 1
      break
    }
  }
  if {!$fixed} {
    utl::error FLW 969 "eco: electrical, no buffer brings $pin under [format %.0f $limit] ps"
  }
  utl::info FLW 970 [format "eco: electrical, %s %s to %s, worst load slew %.1f ps" \
    [get_full_name $inst] $master [get_property $inst ref_name] [worst_load_slew $net]]
  incr swapped
}
utl::info FLW 971 [format "eco: electrical, %d drivers swapped; setup %.1f ps at SS, hold %.1f ps at FF" \
  $swapped [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]

# Only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets on new, resized or moved cells, and nets that gained or lost a pin, lose their wires.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set touched [dict merge $touched [moved_pin_nets $pin_nets]]

# The trunk's nets (non-default rule, twice the spacing on M6 and M7) are routed again
# too. The timing ECO kept their wires and routed the signal nets beside them, and the
# router then held those kept wires to the default spacing only: sign-off's check found 66
# spacing markers between trunk and signal wires on M6 and M7 (run 024). Routed again, the
# trunk's nets get their own rule, and the router moves the signal wires in their way.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 966 "eco: electrical, [dict size $touched] nets routed again"
global_route -end_incremental
if {[dict size $touched] > 0} {
  detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/5_eco_electrical_drc.rpt
}

filler_placement $::env(FILL_CELLS)
source [file join [file dirname [info script]] connect_supplies.tcl]
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
