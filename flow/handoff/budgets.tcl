# Port budgets of a partition from its hand-off constraints

set table [lindex $argv 0]
set budgets {}
set clocks {}
set ports {}

proc record {mode command args} {
  global budgets
  set direction [dict get {set_input_delay input set_output_delay output} $command]
  set sides {max min}
  set clock ""
  set reference ""
  set values {}
  for {set at 0} {$at < [llength $args]} {incr at} {
    set word [lindex $args $at]
    switch -- $word {
      -clock { set clock [lindex $args [incr at]] }
      -reference_pin { set reference [lindex $args [incr at]] }
      -max - -min { set sides [string range $word 1 end] }
      -rise - -fall - -add_delay - -clock_fall - -network_latency_included - -source_latency_included {}
      default { lappend values $word }
    }
  }
  if {[llength $values] != 2} {
    error "$mode: cannot read $command $args"
  }
  lassign $values delay targets
  foreach port $targets {
    foreach side $sides {
      set key [list $port $direction $mode $side]
      if {[dict exists $budgets $key]} {
        set delay [expr {$side eq "max" ? max($delay, [lindex [dict get $budgets $key] 0]) : min($delay, [lindex [dict get $budgets $key] 0])}]
      }
      dict set budgets $key [list $delay $clock $reference]
    }
  }
}

proc objects {kind args} {
  global ports
  set names [lindex $args end]
  if {$kind eq "port"} {
    foreach name $names {
      dict set ports $name 1
    }
  }
  return $names
}

proc clock {args} {
  global clocks
  foreach port [lindex $args end] {
    dict set clocks $port 1
  }
}

# Each written SDC is read in a safe interpreter that knows only the commands of interest.
set modes {}
foreach {mode sdc} [lrange $argv 1 end] {
  lappend modes $mode
  set reader [interp create -safe]
  foreach {command kind} {get_ports port get_pins pin get_clocks clock get_lib_cells cell get_cells cell get_nets net} {
    $reader alias $command objects $kind
  }
  $reader alias create_clock clock
  $reader alias set_input_delay record $mode set_input_delay
  $reader alias set_output_delay record $mode set_output_delay
  $reader alias unknown list
  set file [open $sdc]
  $reader eval [read $file]
  close $file
  interp delete $reader
}

set missing {}
set rows {}
foreach port [lsort -dictionary [dict keys $ports]] {
  if {[dict exists $clocks $port]} {
    continue
  }
  foreach mode $modes {
    set found 0
    foreach direction {input output} {
      if {![dict exists $budgets [list $port $direction $mode max]]} {
        continue
      }
      set found 1
      if {![dict exists $budgets [list $port $direction $mode min]]} {
        lappend missing "$port min ($mode)"
        continue
      }
      lassign [dict get $budgets [list $port $direction $mode max]] max clock reference
      set min [lindex [dict get $budgets [list $port $direction $mode min]] 0]
      lappend rows [list $port $direction $mode [format %.1f $max] [format %.1f $min] $clock $reference]
    }
    if {!$found} {
      lappend missing "$port ($mode)"
    }
  }
}
if {[llength $missing]} {
  puts stderr "ports without a budget: [join $missing {, }]"
  exit 1
}
if {![llength $rows]} {
  puts stderr "no port budget found"
  exit 1
}

set file [open $table w]
puts $file [format "%-16s %-9s %-5s %8s %8s %-6s %s" port direction mode max_ps min_ps clock reference]
foreach row $rows {
  puts $file [format "%-16s %-9s %-5s %8s %8s %-6s %s" {*}$row]
}
close $file
