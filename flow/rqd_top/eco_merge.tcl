# The changed nets' wires, as routed in the scratch sessions (eco_route.tcl), written into
# the ECO's database; then the fillers and supplies again
#
# Every other net keeps the wire that it had in the released database: this session reads
# the database that the edits wrote, in which only the changed nets lost theirs. Nets that
# the route's checks added (eco_route.tcl) get the wires that it gave them.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source [file join [file dirname [info script]] eco_wires.tcl]
read_db $::env(RESULTS_DIR)/6_0_eco_edit.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set file [open $::env(RESULTS_DIR)/6_0_eco_wires.txt]
set merged 0
set neighbours 0
set moved 0
while {[gets $file line] >= 0} {
  lassign $line name steps length count extra
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1082 "eco merge: no net $name"
  }
  # A net that the route's checks added gives up the wire that it had.
  set old [$net getWire]
  if {$old ne "NULL" && !$extra} {
    utl::error FLW 1083 "eco merge: $name has a wire already"
  }
  if {$old ne "NULL"} {
    set old_steps [list [$old length] [$old count]]
    odb::dbWire_destroy $old
  }
  set wire [eco_wire_write $net $steps]
  if {[$wire length] != $length || [$wire count] != $count} {
    utl::error FLW 1090 "eco merge: $name written with length [$wire length] and [$wire count] shapes, routed [format %d $length] and $count"
  }
  incr merged
  if {$extra} {
    incr neighbours
    if {$old_steps ne [list $length $count]} {
      incr moved
    }
  }
}
close $file
utl::info FLW 1091 "eco merge: wires of $merged nets written, $neighbours of them nets that the checks added, $moved of those with another length or shape count"

filler_placement $::env(FILL_CELLS)
source [file join [file dirname [info script]] connect_supplies.tcl]
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
