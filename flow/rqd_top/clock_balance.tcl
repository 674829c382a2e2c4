# Delay buffers that balance the top's clock trees, after the tree builder and in the ECO
#
# The builder balances none of the top's trees against another or against the partitions,
# and not the write gates' branches among themselves (run 020: top registers over 109 ps).
# We only ever add delay: each group of a tree (a leaf buffer's registers, a write gate's
# words) up to the latest group, each tree up to the latest tree, and one level's taps up
# to the other level. Arrivals are late ones at SS. The caller defines refresh_parasitics.

source [file join [file dirname [info script]] clock_arrival.tcl]

set ::balance_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
# numbering goes on from earlier rounds
set ::balance_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clk_balance_([0-9]+)_} [$inst getName] -> index]} {
    set ::balance_count [expr {max($::balance_count, $index)}]
  }
}

# delay buffer ahead of an input pin
proc delay_ahead {inst pin_name} {
  set block [ord::get_db_block]
  set index [incr ::balance_count]
  set name [$inst getName]
  regsub -all {[^A-Za-z0-9_]} $name _ stem
  set buffer [odb::dbInst_create $block $::balance_master clk_balance_${index}_$stem]
  set net [odb::dbNet_create $block clk_balance_${index}_${stem}_net]
  $net setSigType CLOCK
  set input [$inst findITerm $pin_name]
  set upstream [$input getNet]
  $upstream setDoNotTouch false
  set touched [$inst isDoNotTouch]
  $inst setDoNotTouch false
  [$buffer findITerm A] connect $upstream
  $input disconnect
  $input connect $net
  [$buffer findITerm Y] connect $net
  $inst setDoNotTouch $touched
  return [settle_buffer $buffer $upstream $net $inst]
}

# held nets and the buffer placed on its anchor, for detailed placement to legalise
proc settle_buffer {buffer upstream net anchor} {
  foreach item [list $upstream $net $buffer] {
    $item setDoNotTouch true
  }
  $buffer setLocation {*}[$anchor getLocation]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Groups of a tree: {owner pin registers} below the tap net. A leaf buffer that drives
# only registers is one group, delayed ahead of its input; a write gate is one, delayed
# ahead of its clock pin. A buffer that drives registers beside further buffers or gates
# cannot be delayed for its registers alone: those registers get a buffer of their own
# (owner "loads:<buffer>") when they need delay.
proc tree_groups {net} {
  set groups {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        set sinks [tree_sinks $gated]
        if {[llength $sinks]} {
          lappend groups [list $inst CLK $sinks]
        }
      }
    } elseif {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
      set out [[$inst findITerm Y] getNet]
      set registers {}
      set others 0
      foreach sink [$out getITerms] {
        if {![$sink isInputSignal]} {
          continue
        }
        set load [[$sink getInst] getMaster]
        if {[$load isSequential] && ![string match ICG* [$load getName]]} {
          lappend registers "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
        } elseif {[string match ICG* [$load getName]] ||
                  ([string match BUF* [$load getName]] && [[[$sink getInst] findITerm Y] getNet] ne "NULL")} {
          incr others
        }
      }
      if {[llength $registers] && $others == 0} {
        lappend groups [list $inst A $registers]
      } elseif {[llength $registers]} {
        lappend groups [list loads:[$inst getName] Y $registers]
      }
      lappend groups {*}[tree_groups $out]
    }
  }
  return $groups
}

# A delay buffer for a group: ahead of its owner's pin, or, for registers that share a
# buffer with other loads, a new buffer between that buffer and those registers.
proc delay_group {group} {
  lassign $group owner pin registers
  if {![string match loads:* $owner]} {
    return [delay_ahead $owner $pin]
  }
  set block [ord::get_db_block]
  set driver [$block findInst [string range $owner 6 end]]
  set index [incr ::balance_count]
  regsub -all {[^A-Za-z0-9_]} [$driver getName] _ stem
  set buffer [odb::dbInst_create $block $::balance_master clk_balance_${index}_loads_$stem]
  set net [odb::dbNet_create $block clk_balance_${index}_loads_${stem}_net]
  $net setSigType CLOCK
  set upstream [[$driver findITerm Y] getNet]
  $upstream setDoNotTouch false
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm Y] connect $net
  foreach pin_name $registers {
    set slash [string last / $pin_name]
    set iterm [[$block findInst [string range $pin_name 0 [expr {$slash - 1}]]] findITerm [string range $pin_name [expr {$slash + 1}] end]]
    $iterm disconnect
    $iterm connect $net
  }
  return [settle_buffer $buffer $upstream $net $driver]
}

proc arrivals_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin slow]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Step 1 for one tree. One buffer goes ahead of the earliest group, which gives the delay
# of a stage; every other group then gets the number of stages nearest its lag behind the
# latest group.
proc balance_groups {tap_net} {
  sta::worst_slack_cmd max
  set groups [tree_groups [[ord::get_db_block] findNet $tap_net]]
  set means {}
  foreach group $groups {
    lappend means [arrivals_mean [lindex $group 2]]
  }
  set latest [tcl::mathfunc::max {*}$means]
  set earliest [tcl::mathfunc::min {*}$means]
  set first [lsearch -exact -real $means $earliest]
  set stage 0.0
  set added 0
  if {$latest - $earliest > 6.0} {
    set group [lindex $groups $first]
    set buffer [delay_group $group]
    if {[string match loads:* [lindex $group 0]]} {
      lset groups $first [list $buffer A [lindex $group 2]]
    }
    refresh_parasitics
    sta::worst_slack_cmd max
    set after [arrivals_mean [lindex $group 2]]
    set stage [expr {max(5.0, $after - $earliest)}]
    lset means $first $after
    incr added
    foreach group $groups mean $means {
      set count [expr {int(($latest - $mean) / $stage + 0.5)}]
      for {set i 0} {$i < $count} {incr i} {
        set buffer [delay_group $group]
        if {[string match loads:* [lindex $group 0]]} {
          set group [list $buffer A [lindex $group 2]]
        }
        incr added
      }
    }
  }
  utl::info FLW 972 [format "clock: %s, %d groups from %.1f to %.1f ps, stage %.1f ps, %d delay buffers" \
    $tap_net [llength $groups] $earliest $latest $stage $added]
  return $added
}

# spread of group means
proc group_spread {tap_net} {
  sta::worst_slack_cmd max
  set means {}
  foreach group [tree_groups [[ord::get_db_block] findNet $tap_net]] {
    lappend means [arrivals_mean [lindex $group 2]]
  }
  return [list [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}

# one buffer added and its delay measured
proc stage_delay {inst pin_name probe} {
  sta::worst_slack_cmd max
  set before [clock_arrival $probe slow]
  set buffer [delay_ahead $inst $pin_name]
  refresh_parasitics
  sta::worst_slack_cmd max
  set after [clock_arrival $probe slow]
  return [list [expr {$after - $before}] $buffer]
}

# Worst setup slack at the slow corner into the write gates' enables. An enable comes
# from a lane through the arbiter's logic, and the gate's latch must hold it before the
# next edge at the gate, so a gate's clock may come only so early after a lane's tap.
proc write_enables {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match *u_write_gate* [$inst getName]]} {
      lappend pins [sta::find_pin "[$inst getName]/ENA"]
    }
  }
  return $pins
}

proc gating_slack {} {
  set worst 1e9
  foreach path [find_timing_paths -to [write_enables] -path_delay max -sort_by_slack -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Late arrival at SS at each partition's clock pin, by instance
proc tap_arrivals {} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set arrivals [$inst getName] [clock_arrival [$inst getName]/clk slow]
    }
  }
  return $arrivals
}

# The delay buffer right ahead of an input pin taken out again (the first of delay_chain).
# Returns the buffer's delay with its output wire at SS, or {} where there is none.
proc remove_delay_ahead {inst pin_name} {
  set chain [delay_chain $inst $pin_name]
  if {![llength $chain]} {
    return {}
  }
  set buffer [lindex $chain 0]
  set input [$inst findITerm $pin_name]
  set net [$input getNet]
  set upstream [[$buffer findITerm A] getNet]
  sta::worst_slack_cmd max
  set delay [expr {[clock_arrival "[$inst getName]/$pin_name" slow] - \
    [clock_arrival "[$buffer getName]/A" slow]}]
  set held [$inst isDoNotTouch]
  foreach item [list $upstream $net $buffer $inst] {
    $item setDoNotTouch false
  }
  $input disconnect
  [$buffer findITerm A] disconnect
  [$buffer findITerm Y] disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $input connect $upstream
  $upstream setDoNotTouch true
  $inst setDoNotTouch $held
  return $delay
}

# Delay buffers in a row right ahead of an input pin that remove_delay_ahead could take out
proc delay_chain {inst pin_name} {
  set chain {}
  while 1 {
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
      return $chain
    }
    set buffer {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "" || ![regexp {(_delay_[0-9]+$|^clk_balance_[0-9]+_)} [$buffer getName]] ||
        ![string match BUF* [[$buffer getMaster] getName]]} {
      return $chain
    }
    lappend chain $buffer
    set inst $buffer
    set pin_name A
  }
}
