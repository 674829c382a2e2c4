# Worst setup and hold paths from scan_en to each clock of a level, at one corner and in one mode

set level $::env(FIGURES_LEVEL)
set corner $::env(FIGURES_CORNER)
set mode $::env(FIGURES_MODE)
set odb $::env(FIGURES_ODB)
set spef $::env(FIGURES_SPEF)
set out $::env(FIGURES_OUT)
set root [file normalize [file join [file dirname [info script]] ../..]]
set sdc $root/constraints/$level.sdc

set views {}
foreach name $::env(FIGURES_PARTITIONS) {
  lappend views $::env(FIGURES_VIEWS)/$name/${name}_$corner.lib
}
foreach file [list $odb $spef $sdc $::env(FIGURES_SRAM_LIB) {*}$views] {
  if {![file readable $file]} {
    puts "scan_en FAIL: cannot read $file"
    exit 1
  }
}
file mkdir $out
file delete $out/${level}_${corner}_$mode.txt

# libraries of the corner, the partitions' views at the top
set cell_corner $corner
set cell_scratch $out
source $root/flow/common/corner_cells.tcl
read_liberty $::env(FIGURES_SRAM_LIB)
foreach view $views {
  read_liberty $view
}
read_db $odb
read_spef $spef

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_cmd_units -time ps -capacitance fF

# worst path of each launch and capture clock
# The launch clock is that of scan_en's input delay. Where it is also the capture clock,
# edge_ps is the least time from an edge of scan_en at its pin to the next clock edge at
# the clock pin (setup), or from a clock edge to the next edge of scan_en (hold); a
# negative figure lets the order reverse. It counts from the input delay's point, so the
# port's driving cell is part of the path.
# A search frees the paths of the one before, so each path is read as it is found.
set worst {}
foreach side {max min} {
  set ends [find_timing_paths -from [get_ports scan_en] -path_delay $side \
    -group_path_count 10000000 -endpoint_path_count 2]
  foreach end $ends {
    set launch [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    if {$launch eq "" || $capture eq ""} {
      continue
    }
    set launch [get_name $launch]
    set capture [get_name $capture]
    set key $side,$launch,$capture
    set slack [get_property $end slack]
    if {[dict exists $worst $key] && $slack >= [dict get $worst $key slack]} {
      continue
    }
    set port [get_property [lindex [get_property $end points] 0] arrival]
    set arrival [sta::time_sta_ui [$end data_arrival_time]]
    set required [sta::time_sta_ui [$end data_required_time]]
    set edge -
    if {$launch eq $capture && $side eq "max"} {
      set period [get_property [get_clocks $capture] period]
      set edge [format %.1f [expr {$arrival - $port - ($required - $period)}]]
    } elseif {$launch eq $capture} {
      set edge [format %.1f [expr {$required - ($arrival - $port)}]]
    }
    dict set worst $key [dict create slack $slack port $port arrival $arrival required $required edge $edge \
      endpoint [get_full_name [get_property $end endpoint]]]
  }
}
if {![llength [dict keys $worst max,*]] || ![llength [dict keys $worst min,*]]} {
  puts "scan_en FAIL: no timed setup or hold path from scan_en in $level, mode $mode, at $corner"
  exit 1
}

set table $out/${level}_${corner}_$mode.txt
set file [open $table w]
foreach channel [list stdout $file] {
  puts $channel "scan_en $level $corner $mode"
  puts $channel [format "%-5s %-8s %-8s %9s %9s %9s %9s %9s  %s" check launch capture slack_ps port_ps end_ps \
    required_ps edge_ps endpoint]
  foreach key [lsort [dict keys $worst]] {
    lassign [split $key ,] side launch capture
    dict with worst $key {
      puts $channel [format "%-5s %-8s %-8s %9.1f %9.1f %9.1f %9.1f %9s  %s" [expr {$side eq "max" ? "setup" : "hold"}] \
        $launch $capture $slack $port $arrival $required $edge $endpoint]
    }
  }
}
close $file
