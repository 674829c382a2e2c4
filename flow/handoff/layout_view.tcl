# Abstract and netlists of a routed level

set name $::env(HANDOFF_NAME)
set out $::env(HANDOFF_OUT)

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $name} {
  error "[$block getName] in $::env(HANDOFF_ODB), expected $name"
}

write_abstract_lef -bloat_occupied_layers $out/$name.lef

# Fill, tap and decap cells have no signal pin and stay out of both netlists.
set physical {}
foreach master [lsort -unique [lmap instance [$block getInsts] { $instance getMaster }]] {
  set signals [lmap term [$master getMTerms] { if {[$term getSigType] in {POWER GROUND}} continue; set term }]
  if {![llength $signals]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $out/$name.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/$name.pg.v
