# Clock arrival at pins and the sinks of a tree

# Late arrival of the rising clk edge at a pin in ps, at one corner or the latest of all
proc clock_arrival {pin {corner *}} {
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
  set latest {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ clk \^ \(clock prop} [$path tag] -> path_corner] &&
        [string match $corner $path_corner]} {
      set time [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  return $latest
}

# Register clock pins below a net, through the buffers and write gates of its tree. The
# builder's dummy loads are no sinks.
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        lappend sinks {*}[tree_sinks $gated]
      }
    } elseif {[[$inst getMaster] isSequential]} {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {[string match BUF* [[$inst getMaster] getName]] && [$output getNet] ne "NULL"} {
      lappend sinks {*}[tree_sinks [$output getNet]]
    }
  }
  return $sinks
}

proc mean_arrival {pins {corner *}} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin $corner]}]
  }
  return [expr {$total / [llength $pins]}]
}
