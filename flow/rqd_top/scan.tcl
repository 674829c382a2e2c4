# Scan replacement and chain stitching of the top's own registers

# scan_in and scan_out bits of the top's chains and the clock port of each
set ::scan_chains {
  10 clk
  11 clk
  12 ring_clk
}

# Follows a clock net back through clock gates and buffers to the port that drives it.
proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match CKINV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# ASAP7 has no scan flop with a Q output or an asynchronous reset, so only DFFHQN
# registers are replaced. That leaves out the reset synchronisers, which clear at once.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [port_net scan_en]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive threshold]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
    set name [$inst getName]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $scan_inst setOrient $orient
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus $status
    }
    incr count
  }
  puts "scan: replaced $count registers with scan registers"
}

# Registers of one clock port, ordered in a serpentine from north to south once placed,
# and by name before that.
proc chain_order {flops} {
  set placed 1
  foreach inst $flops {
    if {![$inst isPlaced]} {
      set placed 0
    }
  }
  if {!$placed} {
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]
  }
  set band 5.0
  set rows {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int([ord::dbu_to_microns $y] / $band)}]
    dict lappend rows $row [list [ord::dbu_to_microns $x] $inst]
  }
  set ordered {}
  set eastward 1
  foreach row [lsort -integer -decreasing [dict keys $rows]] {
    set members [lsort -real -index 0 [dict get $rows $row]]
    if {!$eastward} {
      set members [lreverse $members]
    }
    foreach member $members {
      lappend ordered [lindex $member 1]
    }
    set eastward [expr {!$eastward}]
  }
  return $ordered
}

# Registers on one clock net (a write gate's words, or the free registers) follow each
# other in the chain, each group in its placement order, the groups in the order in which
# the serpentine first meets them. Stitched by placement alone, a chain went from word to
# word between write gates whose clocks differed by 61 ps at FF, and 352 shift paths missed
# hold there (run 021). Now only the steps between groups cross branches.
proc clock_groups {ordered} {
  set groups {}
  foreach inst $ordered {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set result {}
  dict for {net members} $groups {
    lappend result {*}$members
  }
  puts "scan: [llength $ordered] registers in [dict size $groups] clock groups"
  return $result
}

# The register that a synchroniser's first stage feeds, directly or through one inverter
proc second_stage {inst} {
  set net [[$inst findITerm QN] getNet]
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([string match INV* [$master getName]] || [string match BUF* [$master getName]])} {
      lappend nets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  foreach candidate $nets {
    foreach iterm [$candidate getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        return [$iterm getInst]
      }
    }
  }
  return ""
}

# A synchroniser's second stage follows its first stage directly, so the first stage feeds
# nothing but its own second stage and no chain ends on it.
proc keep_synchronisers {ordered} {
  set partner {}
  foreach inst $ordered {
    if {[string match *first_stage* [$inst getName]]} {
      set second [second_stage $inst]
      if {$second ne ""} {
        dict set partner $inst $second
      }
    }
  }
  set seconds [dict values $partner]
  set result {}
  foreach inst $ordered {
    if {$inst in $seconds} {
      continue
    }
    lappend result $inst
    if {[dict exists $partner $inst]} {
      lappend result [dict get $partner $inst]
    }
  }
  return $result
}

# Port buffers may stand between a scan port and its chain. These give the net that the
# chain starts from and the buffer input that its end drives, if there is one.
proc chain_head {index} {
  set net [port_net "scan_in\[$index\]"]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

proc chain_tail {index} {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$index\]"] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        return [[$iterm getInst] findITerm A]
      }
    }
  }
  return ""
}

# Buffers left driving nothing once the chain has moved away are removed.
proc remove_idle_buffers {} {
  set block [ord::get_db_block]
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        set removed 1
      }
    }
  }
}

proc stitch_chains {} {
  set block [ord::get_db_block]
  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set port [clock_port $net]
    if {$port eq ""} {
      error "scan: no clock port found for [$inst getName]"
    }
    dict lappend domains $port $inst
  }

  set shares {}
  foreach {index port} $::scan_chains {
    dict lappend shares $port $index
  }
  dict for {port indices} $shares {
    if {![dict exists $domains $port]} {
      error "scan: no registers on $port"
    }
    set ordered [keep_synchronisers [clock_groups [chain_order [dict get $domains $port]]]]
    set total [llength $ordered]
    set chains [llength $indices]
    set first 0
    for {set part 0} {$part < $chains} {incr part} {
      set last [expr {($part + 1) * $total / $chains - 1}]
      if {[string match *first_stage* [[lindex $ordered $last] getName]]} {
        incr last
      }
      set members [lrange $ordered $first $last]
      set first [expr {$last + 1}]
      set index [lindex $indices $part]
      set previous [chain_head $index]
      foreach inst $members {
        set serial [$inst findITerm SI]
        if {[$serial getNet] ne "NULL"} {
          $serial disconnect
        }
        $serial connect $previous
        set previous [[$inst findITerm QN] getNet]
      }
      set tail [chain_tail $index]
      if {$tail eq ""} {
        set tail [$block findBTerm "scan_out\[$index\]"]
        set old [$tail getNet]
      } else {
        set old [$tail getNet]
        $tail disconnect
      }
      $tail connect $previous
      if {$old ne "NULL" && $old ne $previous} {
        remove_tie $old
      }
      puts "scan: chain $index on $port has [llength $members] registers"
    }
  }
  remove_idle_buffers
}

# Synthesis tied the unused scan outputs low. The tie cell goes once the port is stitched.
proc remove_tie {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}
