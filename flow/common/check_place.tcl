# CI checks on a placed partition: constraints, macros and supplies

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "CHECK FAIL: $message"
}

# constraints that match nothing, pattern by pattern
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::matched_$command
  proc ::$command {args} [format {
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-of_objects -filter -hsc}} {
        lappend options $word [lindex $args [incr i]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    foreach pattern $patterns {
      if {![llength [::matched_%1$s -quiet {*}$options $pattern]]} {
        fail "SDC: %1$s $pattern matches nothing"
      }
    }
    return [uplevel 1 [list ::matched_%1$s {*}$args]]
  } $command]
}
read_sdc $::env(SDC_FILE)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::matched_$command ::$command
}

# unconstrained endpoints, unclocked registers, ports without delay, loops
foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  fail "timing: [lindex $problem 0] [lrange $problem 1 10]"
}

# macros: fixed, inside the core, clear of each other, on M4 tracks, pins sideways
set block [ord::get_db_block]
set core [$block getCoreArea]
set track [expr {round(0.048 * [$block getDbUnitsPerMicron])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro: $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro: $name is in [$inst getOrient], which turns its pins off M4"
  }
  if {[$box yMin] % $track} {
    fail "macro: $name has its pins off the M4 tracks"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax]
        && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      fail "macro: $name overlaps [$other getName]"
    }
  }
}

# supplies: every supply pin on its net, then the grid reaches every pin once the
# cells are legal (in this session only)
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
detailed_placement
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "supply: $net grid: $message"
  }
}

if {[llength $failures]} {
  utl::error FLW 921 "[llength $failures] check(s) failed"
}
puts "CHECK PASS: constraints, macros and supplies"
