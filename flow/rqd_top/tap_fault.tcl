# Copy of the built tree with one lane's branch buffer moved 60 um west along its channel

read_db $::env(FAULT_IN)
set buffer [[ord::get_db_block] findInst clk_branch_u_lane0]
lassign [$buffer getLocation] x y
$buffer setPlacementStatus PLACED
$buffer setLocation [expr {$x - [ord::microns_to_dbu 60]}] $y
write_db $::env(FAULT_OUT)
