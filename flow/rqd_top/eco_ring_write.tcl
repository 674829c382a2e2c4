# Functional ECO on the routed top: the ring's configuration node takes a write only while
# the ring's link reset is high (eco/ring_write_reset_rtl.patch)
#
# Synthesis gives the node's take condition one gate, an OR of the inverted terms (take
# low), and every user of it hangs off that gate's output through buffers: the done bit's
# set, the enables of the held address and data, and the request. One OR2 of that net
# with the link reset register's QN, put between the gate and its loads, gives exactly the
# patched RTL's take. Only the new cell is placed, in filler sites next to the old gate.
# This session makes the edit and names the nets whose pins changed; the scan enable's
# hold repair (eco_scan_enable_top.tcl) follows, and the route of the changed nets alone
# (eco_route.tcl, eco_merge.tcl).

source [file join [file dirname [info script]] eco_common.tcl]
set setup_before [sta::worst_slack -max -corner slow]
set hold_before [sta::worst_slack -min -corner fast]
utl::info FLW 1030 [format "eco: ring write, before: setup %.1f ps at SS, hold %.1f ps at FF" $setup_before $hold_before]

# netlist lookups
proc plain {name} {
  return [string map {\\ {}} $name]
}
proc find_register {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [plain [$inst getName]]] == 0 && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 1031 "eco: ring write, [llength $found] registers named $prefix*"
  }
  return [lindex $found 0]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc is_buffer {inst} {
  return [string match BUFx* [[$inst getMaster] getName]]
}
# a net traced back through buffers to the first other driver
proc source_net {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
# the cells that a net reaches through buffers, buffers left out
proc reached_cells {net} {
  set cells {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        dict set cells [$inst getName] $inst
      }
    }
  }
  return $cells
}
proc data_driver {register} {
  set driver [driver_of [[$register findITerm D] getNet]]
  if {$driver eq "NULL"} {
    utl::error FLW 1032 "eco: ring write, [plain [$register getName]] has no driver on D"
  }
  return [$driver getInst]
}

# take, low
# The done bit's D is NAND2(input_frame[32] QN, take low): the input that does not come from
# the frame register leads back to the take gate.
set node u_ring.u_config_node
set done_register [find_register $node.out_frame\[32\]]
set done_gate [data_driver $done_register]
set frame_register [find_register u_ring.input_frame\[32\]]
set candidates {}
foreach iterm [$done_gate getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set net [source_net [$iterm getNet]]
  set driver [driver_of $net]
  if {$driver ne "NULL" && [$driver getInst] ne $frame_register} {
    lappend candidates $net
  }
}
if {[llength $candidates] != 1 || ![string match NAND2* [[$done_gate getMaster] getName]]} {
  utl::error FLW 1033 "eco: ring write, done bit's D behind [[$done_gate getMaster] getName] with [llength $candidates] other sources"
}
set take_low [lindex $candidates 0]
set take_gate [[driver_of $take_low] getInst]
if {![string match OR5* [[$take_gate getMaster] getName]]} {
  utl::error FLW 1034 "eco: ring write, take gate [plain [$take_gate getName]] is [[$take_gate getMaster] getName], not an OR5"
}

# Every user of take must hang off this net: the held address and data registers' D
# drivers, the done bit's, and the gate ahead of the request's D.
set users [reached_cells $take_low]
set request_gate [data_driver [find_register $node.write_request]]
set missing {}
foreach prefix [list $node.write_address\[ $node.write_data\[] {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [plain [$inst getName]]] == 0 && [[$inst getMaster] isSequential]} {
      if {![dict exists $users [[data_driver $inst] getName]]} {
        lappend missing [plain [$inst getName]]
      }
    }
  }
}
if {![dict exists $users [$done_gate getName]]} {
  lappend missing [plain [$done_register getName]]
}
set request_fed 0
foreach name [dict keys $users] {
  foreach iterm [[dict get $users $name] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getInst] eq $request_gate} {
          set request_fed 1
        }
      }
    }
  }
}
if {!$request_fed} {
  lappend missing [plain $node.write_request]
}
if {[llength $missing]} {
  utl::error FLW 1035 "eco: ring write, take low reaches neither [join $missing {, }]"
}
set link_register [find_register u_reset_control.ring_link_reset_n]
set link_low [[$link_register findITerm QN] getNet]
utl::info FLW 1036 "eco: ring write, take low is [plain [$take_low getName]] behind [plain [$take_gate getName]] ([[$take_gate getMaster] getName]), [dict size $users] users; link reset low is [plain [$link_low getName]]"

# The new gate's sites
# The filler run nearest the take gate that is wide enough, in its own row: only the fillers
# that the gate covers go, and the rest of the run is filled again at the end.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster OR2x2_ASAP7_75t_R]
set width [$master getWidth]
lassign [$take_gate getLocation] gate_x gate_y
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    dict lappend rows "$y [$inst getOrient]" [list $x [[$inst getMaster] getWidth] $inst]
  }
}
set best {}
dict for {key fillers} $rows {
  lassign $key y orient
  set fillers [lsort -integer -index 0 $fillers]
  for {set first 0} {$first < [llength $fillers]} {incr first} {
    set start [lindex $fillers $first 0]
    set end $start
    set covered {}
    for {set next $first} {$next < [llength $fillers] && $end - $start < $width} {incr next} {
      lassign [lindex $fillers $next] x filler_width inst
      if {$x != $end} {
        break
      }
      set end [expr {$x + $filler_width}]
      lappend covered $inst
    }
    if {$end - $start < $width} {
      continue
    }
    set distance [expr {abs($start - $gate_x) + abs($y - $gate_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $start $y $orient $covered]
    }
  }
}
if {$best eq ""} {
  utl::error FLW 1037 "eco: ring write, no filler run as wide as [$master getName]"
}
lassign $best distance x y orient covered
set micron [$block getDbUnitsPerMicron]
utl::info FLW 1038 [format "eco: ring write, new gate at (%.3f, %.3f) um, %.2f um from the take gate, in place of %d fillers" \
  [expr {double($x) / $micron}] [expr {double($y) / $micron}] [expr {double($distance) / $micron}] [llength $covered]]

# The edit, with the fillers out (filled again after the route, eco_merge.tcl)
remove_fillers

set gate [odb::dbInst_create $block $master eco_ring_take_gate]
$gate setOrient $orient
$gate setLocation $x $y
$gate setPlacementStatus PLACED
set raw [odb::dbNet_create $block eco_ring_take_raw]
set output [$take_gate findITerm Y]
$output disconnect
$output connect $raw
[$gate findITerm A] connect $raw
[$gate findITerm B] connect $link_low
[$gate findITerm Y] connect $take_low

# What the change upsets
# The new nets are estimated from placement and the rest keep their extracted parasitics.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
sta::worst_slack_cmd max
set gate_setup [get_property [get_pins eco_ring_take_gate/Y] slack_max]
set gate_hold [get_property [get_pins eco_ring_take_gate/Y] slack_min]
set setup_after [sta::worst_slack -max -corner slow]
set hold_after [sta::worst_slack -min -corner fast]
utl::info FLW 1039 [format "eco: ring write, through the new gate: setup %.1f ps, hold %.1f ps; worst setup %.1f ps at SS, hold %.1f ps at FF" \
  $gate_setup $gate_hold $setup_after $hold_after]
if {$gate_setup < 0 || $gate_hold < 0} {
  utl::error FLW 1040 "eco: ring write, the paths through the new gate miss"
}
sta::with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
foreach net [list $raw $take_low $link_low] {
  foreach iterm [$net getITerms] {
    set pin [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    if {[string first $pin [plain $text]] >= 0} {
      utl::error FLW 1041 "eco: ring write, $pin over a slew or capacitance limit"
    }
  }
}

# The nets whose pins changed, for the route (eco_route.tcl): only these are routed again.
set file [open $::env(RESULTS_DIR)/6_0_eco_ring_nets.txt w]
puts $file [join [lmap net [list $take_low $link_low $raw] { $net getName }] \n]
close $file
utl::info FLW 1042 "eco: ring write, nets to route again: [plain [$take_low getName]], [plain [$link_low getName]] and the new [$raw getName]"
write_db $::env(RESULTS_DIR)/6_0_eco_ring.odb
