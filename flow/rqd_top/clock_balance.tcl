# Delay buffers on the top's clock trees, after the builder and again in the ECO
#
# The builder balances none of the top's trees (free, gated, write gates) against another
# or against the partitions, and the write gates' branches not among themselves: in run
# 020 the write gates saw the clock over 88 ps (335 to 423 ps at SS), the arbiter's latest,
# and the top's registers spread over 109 ps. Three steps close that up, each only adding
# delay:
#  1. groups: within each tree, each leaf buffer's registers, or each write gate's words,
#     are one group; a group earlier than the tree's latest gets delay buffers ahead of
#     its leaf buffer or gate;
#  2. trees: each tree gets delay buffers ahead of its tap until its mean meets the latest;
#  3. levels: the top's registers and the partitions' (tap arrival plus their own tree)
#     are brought to one mean, by delay buffers ahead of the top's taps or ahead of every
#     partition's tap buffer alike, which keeps the tap spread.
# Arrivals are late ones at the slow corner. The caller supplies the parasitics and calls
# refresh_parasitics after each batch of buffers.

source [file join [file dirname [info script]] clock_arrival.tcl]

set ::balance_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set ::balance_count 0

# A delay buffer ahead of an input pin: the pin's net drives the buffer, the buffer the pin.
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
  foreach item [list $upstream $net $buffer] {
    $item setDoNotTouch true
  }
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Groups of a tree: {input-pin-owner pin registers} for each leaf buffer that drives
# registers and for each write gate, below the tap net.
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
      foreach sink [$out getITerms] {
        set load [[$sink getInst] getMaster]
        if {[$sink isInputSignal] && [$load isSequential] && ![string match ICG* [$load getName]]} {
          lappend registers "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
        }
      }
      if {[llength $registers]} {
        lappend groups [list $inst A $registers]
      }
      lappend groups {*}[tree_groups $out]
    }
  }
  return $groups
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
    delay_ahead [lindex $group 0] [lindex $group 1]
    refresh_parasitics
    sta::worst_slack_cmd max
    set after [arrivals_mean [lindex $group 2]]
    set stage [expr {max(5.0, $after - $earliest)}]
    lset means $first $after
    incr added
    foreach group $groups mean $means {
      set count [expr {int(($latest - $mean) / $stage + 0.5)}]
      for {set i 0} {$i < $count} {incr i} {
        delay_ahead [lindex $group 0] [lindex $group 1]
        incr added
      }
    }
  }
  utl::info FLW 972 [format "clock: %s, %d groups from %.1f to %.1f ps, stage %.1f ps, %d delay buffers" \
    $tap_net [llength $groups] $earliest $latest $stage $added]
  return $added
}

# Spread of the group means of a tree, for the log
proc group_spread {tap_net} {
  sta::worst_slack_cmd max
  set means {}
  foreach group [tree_groups [[ord::get_db_block] findNet $tap_net]] {
    lappend means [arrivals_mean [lindex $group 2]]
  }
  return [list [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}

# Delay of one buffer ahead of a pin, measured: the arrival after one is added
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
