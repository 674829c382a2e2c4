# Timing view and parasitics of a routed level at one corner

set name $::env(HANDOFF_NAME)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)

source [file join [file dirname [info script]] corner_libraries.tcl]
read_db $::env(HANDOFF_ODB)

# parasitics
# ASAP7 has one set of extraction rules, so every corner gets the same parasitics.
if {$::env(HANDOFF_EXTRACTION) eq "placement"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $out/${name}_$corner.spef
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/${name}_$corner.spef
  read_spef $out/${name}_$corner.spef
}

# constraints without port drivers
# write_timing_model would count the input driver into every arc, so set_driving_cell
# is left out of this copy. The copy is read in mode view, which is func with scan_en free
# and timed, so that the model holds scan_en's setup and hold arcs for the top's shift
# mode. With no mode set, the flow's false path on scan_en would leave them out.
set file [open $::env(HANDOFF_SDC)]
set text [read $file]
close $file
regsub -all -line {^\s*set_driving_cell.*$} $text "" text
set stripped $out/logs/${name}_${corner}_model.sdc
set file [open $stripped w]
puts $file $text
close $file
set ::env(SIGNOFF_MODE) view
set ::clock_tree_built 1
read_sdc $stripped
set_propagated_clock [all_clocks]
# The clock pin's edge as the top delivers it (HANDOFF_CLOCK_TRANSITION, ps; none for a
# level whose driver is not known). With an ideal edge at the pin, a lane's first clock
# buffer read 21.4 ps at FF alone and 24.7 ps in flat timing behind the top's tap.
if {[info exists ::env(HANDOFF_CLOCK_TRANSITION)] && $::env(HANDOFF_CLOCK_TRANSITION) ne ""} {
  set_input_transition $::env(HANDOFF_CLOCK_TRANSITION) [get_ports clk]
}

write_timing_model -library_name ${name}_$corner -cell_name $name $out/${name}_$corner.lib

# Output pins without capacitance
# The model's arc to an output is indexed by the load outside the level and already holds
# the level's own wire to the pin: rqd_lane alone at FF with 4 fF on upd_data[21] reads
# 176.7 ps, and its table at 4 fF 176.6 ps. The model also gives that pin a capacitance of
# 11.0 fF, which the timer adds to the outside load at the top (13.2 fF in place of 2.3), so
# every output arc counted the level's wire twice: at FF the top read hold from that pin
# into the arbiter 20.9 ps better than flat timing did (+7.0 against -13.9 ps, release run
# 031). With the output pins at 0 fF it read -11.1 ps on the same database.
set file [open $out/${name}_$corner.lib]
set text [read $file]
close $file
set outputs [regexp -all {direction : output;} $text]
set zeroed [regsub -all {(direction : output;\s*capacitance : )[-+0-9.eE]+} $text {\10.0000} text]
if {$outputs == 0 || $zeroed != $outputs} {
  error "timing view: $zeroed of $outputs output pins of $name given 0 fF"
}
utl::info FLW 1011 "timing view: $outputs output pins of $name at 0 fF"

# Clock-to-output arcs measured
# write_timing_model writes one arc, near the level's late arrival: rqd_lane's table for
# upd_data[13] at FF reads 219.9 ps (fall, 7.1 fF), where the level alone without derates
# reads 206.8 ps early and 214.3 ps late. The top applies its own early derate to that
# arc, so it read hold from the lane 11.5 ps later than flat timing did (run 033: +3.4 ps
# against -8.0 ps). Each clock-to-output table is therefore filled with the arrivals that
# this session measures at the table's loads, without derates: the early arrival in the
# fast view, which the top's hold reads, and the late one in the slow and typical views,
# which its setup reads. The fast view thus reads setup early and the slow view hold late,
# where flat timing stays the check.
unset_timing_derate
set side [expr {$corner eq "fast" ? "min" : "max"}]
set lines [split $text \n]
# Where a line of the model stands: its pin, the pin's direction, the timing group's
# related pin and type, the table and its loads. Returns 1 for a line that sets one of them.
proc track {line} {
  global pin direction related type table index
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set direction ""
    set type ""
  } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
  } elseif {[regexp {^\s*index_1\("([^"]+)"\);} $line -> index]} {
  } else {
    return 0
  }
  return 1
}
proc clocked_output {} {
  global direction type
  return [expr {$direction eq "output" && $type eq "rising_edge"}]
}
# first pass: the rising-edge groups of the outputs and their loads
lassign {} pin direction related type table index
set loads {}
set groups 0
foreach line $lines {
  if {![track $line]} {
    continue
  }
  if {[regexp {^\s*timing_type} $line]} {
    if {$direction eq "output" && $type ni {rising_edge combinational}} {
      error "timing view: $pin has an arc of type $type"
    }
    if {[clocked_output]} {
      incr groups
    }
  } elseif {[clocked_output] && [regexp {^\s*index_1} $line]} {
    foreach load [split $index ,] {
      dict set loads [string trim $load] 1
    }
  }
}
if {$groups == 0} {
  error "timing view: no clock-to-output arc in the model of $name"
}
# The timer keeps the parasitics as reduced when they were read, with the ports' loads of
# that moment: a load set afterwards changed no arrival (179.7 ps to upd_data[21] at
# 1.44 fF and at 11.52 fF; 175.8 and 190.9 ps once read again). So they are read again
# after each load.
proc annotate {} {
  global name corner out
  if {$::env(HANDOFF_EXTRACTION) eq "placement"} {
    estimate_parasitics -placement
  } else {
    read_spef $out/${name}_$corner.spef
  }
}
set arrivals {}
set transitions {}
foreach load [dict keys $loads] {
  set_load $load [all_outputs]
  annotate
  foreach port [all_outputs] {
    set port_name [get_full_name $port]
    foreach edge {rise fall} {
      foreach clock [all_clocks] {
        set source [get_full_name [lindex [get_property $clock sources] 0]]
        set ends [find_timing_paths -from $clock -${edge}_to $port -path_delay $side]
        if {[llength $ends]} {
          dict set arrivals $port_name,$source,$edge,$load \
            [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
        }
      }
      dict set transitions $port_name,$edge,$load [get_property $port slew_${side}_$edge]
    }
  }
}
# second pass: the tables replaced
lassign {} pin direction related type table index
set replaced 0
set result {}
foreach line $lines {
  if {![track $line] && [clocked_output] && [regexp {^(\s*values\(")[^"]+("\);.*)$} $line -> head tail]} {
    set edge [expr {$table in {cell_rise rise_transition} ? "rise" : "fall"}]
    set values {}
    foreach load [split $index ,] {
      if {$table in {cell_rise cell_fall}} {
        set key $pin,$related,$edge,[string trim $load]
        if {![dict exists $arrivals $key]} {
          error "timing view: no $side arrival for $key"
        }
        lappend values [format %.5f [dict get $arrivals $key]]
      } else {
        lappend values [format %.5f [dict get $transitions $pin,$edge,[string trim $load]]]
      }
    }
    set line $head[join $values ,]$tail
    incr replaced
  }
  lappend result $line
}
if {$replaced != 4 * $groups} {
  error "timing view: $replaced of [expr {4 * $groups}] clock-to-output tables of $name measured"
}
set file [open $out/${name}_$corner.lib w]
puts -nonewline $file [join $result \n]
close $file
utl::info FLW 1013 "timing view: $replaced clock-to-output tables of $name from the $side arrivals"
