# Final report set-up

# The platform gives M8 and M9, which carry the top's grid, no resistance, and the drop
# analysis then stops (PSM-0021). These are the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# A net named like an instance has its SPEF nodes (NET:N) read as that instance's pins,
# and their parasitics are lost (STA-1652). The tree's delay buffers and their nets shared
# names in the runs before this was noticed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
utl::info FLW 957 "final: $renamed nets renamed apart from instances"
