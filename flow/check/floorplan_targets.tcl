# Floorplan and scan targets on a placed database
#   openroad -exit -no_init floorplan_targets.tcl  with LEVEL, ODB, CONFIG and STAGE in the environment

set level $::env(LEVEL)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

proc fail {what} {
  global failures
  puts "FAIL $what"
  incr failures
}

proc pass {what} {
  puts "ok   $what"
}

proc to_um {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# specification targets
array set utilisation_target {rqd_lane 54.0 rqd_decider 60.0 rqd_top 0}
array set top_layer {rqd_lane M5 rqd_decider M5 rqd_top M7}
array set chains {rqd_lane 2 rqd_decider 2 rqd_top 3}
array set pin_edges {
  rqd_lane {msg_* {east south} upd_* {east south} ready {east south} busy {east south} unexpected {east south} rst_n {east south} clk {east south}}
  rqd_decider {upd_* {west east} cfg_* {west east} act_* {east} busy {west east} credit_error {west east} rst_n {west east} clk {west east north}}
}

# flow settings, read from the level's config.mk
set config_text ""
foreach path $::env(CONFIG) {
  set config_file [open $path]
  append config_text [read $config_file] "\n"
  close $config_file
}
proc setting {name} {
  global config_text
  if {[regexp -line "^\\s*export\\s+$name\\s*\\??=\\s*(.*)$" $config_text -> value]} {
    return [string trim $value]
  }
  return ""
}

# routing layers
set max_layer [setting MAX_ROUTING_LAYER]
if {$max_layer ne $top_layer($level)} {
  fail "routing layers: MAX_ROUTING_LAYER is '$max_layer', the specification's top layer is $top_layer($level)"
} else {
  pass "routing layers: signals up to $max_layer"
}

# utilisation: standard cells and macros over the core, fill, decap and taps aside
set core [$block getCoreArea]
set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match "*FILLER*" [$master getName]] || [string match "*DECAP*" [$master getName]] || [string match "TAPCELL*" [$master getName]]} {
    continue
  }
  set used [expr {$used + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}
set utilisation [expr {100.0 * $used / $core_area}]
set target $utilisation_target($level)
# The target holds to the whole percent on the final database. Repair, the clock tree and
# hold buffers add cells after placement (1.5% of the lane's core from detailed placement
# to the final database in run 106), so a placed database may read up to 3% under it, never over.
if {$target > 0} {
  set high [expr {$target + 0.5}]
  if {$stage eq "final"} {
    set low [expr {$target - 0.5}]
  } else {
    set low [expr {$target - 3.0}]
  }
  if {$utilisation < $low || $utilisation >= $high} {
    fail [format "utilisation %.2f%% outside %.1f to under %.1f%% at stage %s" $utilisation $low $high $stage]
  } else {
    pass [format "utilisation %.2f%% (target %.0f%%, stage %s)" $utilisation $target $stage]
  }
}

# macros: on the core edge, pins facing the core centre, halo kept clear
set halo_text [setting MACRO_ROWS_HALO_X]
set halo [expr {$halo_text eq "" ? 0.0 : [lindex $halo_text 0]}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  set orient [$inst getOrient]

  # The register file has every signal pin on its left edge in R0. That edge must face
  # open core area: neither the core's edge nor a neighbouring macro.
  set pins_east [expr {$orient in {MY R180}}]
  set pin_x [expr {$pins_east ? [$box xMax] : [$box xMin]}]
  set step [expr {$pins_east ? 2000 : -2000}]
  set facing_blocked [expr {$pin_x + $step <= [$core xMin] || $pin_x + $step >= [$core xMax]}]
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} {
      continue
    }
    set other_box [$other getBBox]
    set strip_low [expr {min($pin_x, $pin_x + $step)}]
    set strip_high [expr {max($pin_x, $pin_x + $step)}]
    if {[$other_box xMax] > $strip_low && [$other_box xMin] < $strip_high &&
        [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
      set facing_blocked 1
    }
  }
  if {$facing_blocked} {
    fail "macro $name ($orient) has its pin edge against the core edge or another macro"
  } else {
    pass "macro $name ($orient) faces the logic"
  }

  # flush with an outer edge, so that no short row is cut off
  set gaps [list [to_um [expr {[$box xMin] - [$core xMin]}]] [to_um [expr {[$core xMax] - [$box xMax]}]] \
    [to_um [expr {[$box yMin] - [$core yMin]}]] [to_um [expr {[$core yMax] - [$box yMax]}]]]
  if {[tcl::mathfunc::min {*}$gaps] > 1.5} {
    fail [format "macro %s is %.2f um from the nearest core edge" $name [tcl::mathfunc::min {*}$gaps]]
  }

  # keep-out: no placement row reaches into the halo, so no cell can be legalised there
  set margin [expr {int($halo * [$tech getDbUnitsPerMicron]) - 1}]
  set intruders 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > [$box xMin] - $margin && [$row_box xMin] < [$box xMax] + $margin &&
        [$row_box yMax] > [$box yMin] - $margin && [$row_box yMin] < [$box yMax] + $margin} {
      incr intruders
    }
  }
  if {$intruders > 0} {
    fail "macro $name: $intruders placement rows inside its $halo um halo"
  }
}

# pins: signals on M4, supplies on M5, each group on its inner edges
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set signal [$bterm getSigType]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$signal in {POWER GROUND}} {
        if {$layer ne "M5" && $level ne "rqd_top"} {
          fail "supply pin $name on $layer, not M5"
        }
        continue
      }
      if {$level ne "rqd_top" && $layer ne "M4"} {
        fail "pin $name on $layer, not M4"
      }
      set edges {}
      if {[$box xMin] <= [$die xMin]} { lappend edges west }
      if {[$box xMax] >= [$die xMax]} { lappend edges east }
      if {[$box yMin] <= [$die yMin]} { lappend edges south }
      if {[$box yMax] >= [$die yMax]} { lappend edges north }
      if {![info exists pin_edges($level)]} {
        continue
      }
      foreach {pattern allowed} $pin_edges($level) {
        if {[string match $pattern $name]} {
          set inside 0
          foreach edge $edges {
            if {$edge in $allowed} { set inside 1 }
          }
          if {!$inside} {
            fail "pin $name on edge '$edges', expected one of $allowed"
          }
          break
        }
      }
    }
  }
}
pass "pins checked"

# The flop whose SI a chain link reaches, through repair buffers and inverters
proc next_scan_flop {net depth} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  if {$depth == 0} {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    set cell [[[$iterm getInst] getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "A" && ([string match "BUF*" $cell] || [string match "INV*" $cell])} {
      set flop [next_scan_flop [[[$iterm getInst] findITerm Y] getNet] [expr {$depth - 1}]]
      if {$flop ne "NULL"} {
        return $flop
      }
    }
  }
  return "NULL"
}

# scan: every register a scan flop, chains balanced and complete
set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match "DFFHQN*" $master_name] || [string match "DFFHQx*" $master_name]} {
    incr plain
  }
  if {[string match "SDFH*" $master_name]} {
    lappend scan_flops $inst
  }
}
if {$plain > 0} {
  fail "$plain registers are not scan flops"
}
set lengths {}
foreach bterm [$block getBTerms] {
  if {![string match "scan_in*" [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set seen {}
  while {$net ne "NULL" && $length <= [llength $scan_flops]} {
    set next "NULL"
    set flop [next_scan_flop $net 4]
    if {$flop ne "NULL"} {
      incr length
      set next [[$flop findITerm QN] getNet]
    }
    set net $next
  }
  lappend lengths $length
}
set total 0
foreach length $lengths { incr total $length }
if {[llength $lengths] != $chains($level)} {
  fail "[llength $lengths] scan inputs, expected $chains($level) chains"
} elseif {$total != [llength $scan_flops]} {
  fail "chains hold $total of [llength $scan_flops] scan flops (lengths $lengths)"
} elseif {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chains unbalanced: $lengths"
} else {
  pass "scan chains $lengths"
}

if {$failures > 0} {
  puts "FLOORPLAN TARGETS FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN TARGETS PASS"
