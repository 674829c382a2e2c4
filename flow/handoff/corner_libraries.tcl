# Standard cells of one corner (HANDOFF_CORNER) and the level's own views (HANDOFF_LIBS)

set cell_corner $::env(HANDOFF_CORNER)
set cell_scratch [file join $::env(HANDOFF_OUT) logs]
source [file join [file dirname [info script]] ../common/corner_cells.tcl]

foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
