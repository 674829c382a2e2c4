# Scan chains stitched in placement order, after global placement

set block [ord::get_db_block]
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The net behind an input port, past the buffer that buffer_ports may have added
proc input_port_net {block name} {
  set net [[$block findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set load [lindex $loads 0]
    if {[string match BUF* [[[$load getInst] getMaster] getName]]} {
      return [[[$load getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# Remove a tie cell that no longer drives anything
proc drop_idle_tie {net} {
  set driver [net_driver $net]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 && $driver ne "NULL"
      && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}

# Drive an output port from the net through a buffer that feeds nothing else. In the RTL
# the port is tied low, so buffer_ports may have left it without a buffer, and the chain's
# last net also feeds logic.
proc drive_output_port {block name net} {
  set bterm [$block findBTerm $name]
  set port_net [$bterm getNet]
  set driver [net_driver $port_net]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]
      && [llength [$port_net getITerms]] == 1} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set old $port_net
    $bterm disconnect
    regsub -all {[\[\]]} $name _ base
    set out [odb::dbNet_create $block ${base}port]
    $bterm connect $out
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${base}buffer]
    set pin [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
  }
  drop_idle_tie $old
}

# flops in serpentine order, in bands of 20 rows from the south edge
set band [expr {20 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend flops [list $inst $row $key]
}
set flops [lsort -integer -index 2 $flops]
set flops [lsort -integer -index 1 $flops]

# enable
set enable [input_port_net $block scan_en]
foreach flop $flops {
  [[lindex $flop 0] findITerm SE] connect $enable
}

# chains of equal length, each from scan_in[k] to scan_out[k]
set count [llength $flops]
set length [expr {($count + $chains - 1) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set previous [input_port_net $block "scan_in\[$chain\]"]
  foreach flop $members {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_out"]
    }
    set previous [$output getNet]
  }
  drive_output_port $block "scan_out\[$chain\]" $previous
  utl::info FLW 903 "scan: chain $chain holds [llength $members] flops"
}

# ORFS joins port and placement buffers to the supplies only at its end.
global_connect
