# Set-up shared by the top's ECO rounds (eco.tcl, eco_electrical.tcl): the routed database
# with its extracted parasitics and the func mode's constraints, and a record of every
# cell's master and place and every pin's net as routed, to find what a round changes.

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

set block [ord::get_db_block]
set before {}
set pin_nets {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set pin_nets [$inst getName]/[[$iterm getMTerm] getName] [$net getName]
    }
  }
}

# Nets on both sides of every pin that is on another net than before (the repair moves
# loads between nets): each keeps an old wire on a pin that is now another net's.
proc moved_pin_nets {pin_nets} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      if {[dict exists $pin_nets $pin] && [dict get $pin_nets $pin] ne [$net getName]} {
        dict set nets [$net getName] $net
        set old [$block findNet [dict get $pin_nets $pin]]
        if {$old ne "NULL"} {
          dict set nets [$old getName] $old
        }
      }
    }
  }
  return $nets
}

# New and resized cells legalised while every unchanged placed cell is locked, so that
# only those move. Returns the new and resized cells.
proc legalise_changed {before} {
  set changed {}
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return $changed
}
