# Setup and hold arcs from an input to each clock in a timing view, failing where one is missing
# tclsh view_arcs.tcl VIEW PIN CLOCK...

lassign $argv view port
set clocks [lrange $argv 2 end]
set tail [file tail $view]
if {$port eq "" || ![llength $clocks]} {
  puts "view arcs FAIL: name a view, a pin and at least one clock"
  exit 1
}
if {![file readable $view]} {
  puts "view arcs FAIL: cannot read $view"
  exit 1
}
set file [open $view]
set lines [split [read $file] \n]
close $file

# time unit
set scale ""
foreach line $lines {
  if {[regexp {^\s*time_unit\s*:\s*"1(ps|ns)"\s*;} $line -> unit]} {
    set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
    break
  }
}
if {$scale eq ""} {
  puts "view arcs FAIL: $tail gives no time unit of 1ps or 1ns"
  exit 1
}

# timing groups of the pin
# Each group's related pin, type and constraint values, keyed by clock and type. The view
# is written one statement a line, with each group's braces on its own lines.
set depth 0
set pin_depth -1
set group_depth -1
set found 0
set arcs {}
foreach line $lines {
  if {$pin_depth < 0 && [regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name] && $name eq $port} {
    set pin_depth $depth
    set found 1
  } elseif {$pin_depth >= 0 && $group_depth < 0 && [regexp {^\s*timing\(\)\s*\{} $line]} {
    set group_depth $depth
    lassign {} related type table
    set values {}
  } elseif {$group_depth >= 0} {
    regexp {^\s*related_pin\s*:\s*"([^"]+)"\s*;} $line -> related
    regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type
    regexp {^\s*(rise|fall)_constraint\(} $line -> table
    if {[regexp {^\s*values\((.*)\)\s*;} $line -> numbers]} {
      foreach number [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $numbers] {
        dict lappend values $table [expr {$number * $scale}]
      }
    }
  }
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$group_depth >= 0 && $depth <= $group_depth} {
    if {[dict size $values]} {
      dict set arcs $related,$type $values
    }
    set group_depth -1
  }
  if {$pin_depth >= 0 && $depth <= $pin_depth} {
    set pin_depth -1
  }
}
if {$depth != 0} {
  puts "view arcs FAIL: $tail has unbalanced braces"
  exit 1
}
if {!$found} {
  puts "view arcs FAIL: $tail has no pin $port"
  exit 1
}

# one row a clock and check
set failed 0
foreach clock $clocks {
  foreach type {setup_rising hold_rising} {
    if {![dict exists $arcs $clock,$type]} {
      puts "view arcs FAIL: $tail has no $type arc from $port to $clock"
      set failed 1
      continue
    }
    set row {}
    dict for {table values} [dict get $arcs $clock,$type] {
      set low [format %.1f [tcl::mathfunc::min {*}$values]]
      set high [format %.1f [tcl::mathfunc::max {*}$values]]
      lappend row "$table [expr {$low eq $high ? $low : "$low to $high"}] ps"
    }
    puts "view arcs $tail $port to $clock $type: [join $row {, }]"
  }
}
exit $failed
