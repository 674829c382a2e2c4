# Held wires while other nets are routed again. The detailed router rips up and moves the
# wires of nets near the ones it routes, the trunk's too, whatever their wire type: in run
# 025 four trunk nets routed again moved seven others and one partition tap by 47 ps. A held
# net's wire is detached, its shapes stand as special wiring of the same net while the
# router runs (the router leaves special nets alone), and afterwards the special wiring goes
# and the same wire is attached again, unchanged. Its route guides are put aside too: the
# router stops on the guides of a special net (DRT-0218).

# The shapes of a routed wire, from its encoding: {layer x0 y0 x1 y1} for segments,
# {via name x y} for vias and {patch layer} for each patch. A segment is as wide as its layer's rule (the net's
# non-default rule where the path names it) and reaches past each end by its extension,
# half the width unless the point gives one.
proc hold_wire_shapes {net wire} {
  set ndr [$net getNonDefaultRule]
  set dec [odb::dbWireDecoder]
  $dec begin $wire
  set shapes {}
  set points {}
  set layer NULL
  set width 0
  set ruled 0
  set prev {}
  set op [$dec next]
  while {$op != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
        || $op == $odb::dbWireDecoder_SHORT} {
      set layer [$dec getLayer]
      set width [$layer getWidth]
      set ruled 0
      set prev {}
      if {$op != $odb::dbWireDecoder_PATH} {
        set from [$dec getJunctionValue]
        if {![dict exists $points $from]} {
          utl::error FLW 1001 "hold: [$net getName] joins entry $from, which is no point"
        }
        set prev [dict get $points $from]
      }
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      set width [[$dec getRule] getWidth]
      set ruled 1
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      if {$op == $odb::dbWireDecoder_POINT} {
        lassign [$dec getPoint] x y
        set ext [expr {$width / 2}]
      } else {
        lassign [$dec getPoint_ext] x y ext
      }
      if {$prev ne ""} {
        lassign $prev px py pext
        set half [expr {$width / 2}]
        if {$py == $y} {
          if {$px <= $x} {
            lappend shapes [list $layer [expr {$px - $pext}] [expr {$y - $half}] [expr {$x + $ext}] [expr {$y + $half}]]
          } else {
            lappend shapes [list $layer [expr {$x - $ext}] [expr {$y - $half}] [expr {$px + $pext}] [expr {$y + $half}]]
          }
        } elseif {$px == $x} {
          if {$py <= $y} {
            lappend shapes [list $layer [expr {$x - $half}] [expr {$py - $pext}] [expr {$x + $half}] [expr {$y + $ext}]]
          } else {
            lappend shapes [list $layer [expr {$x - $half}] [expr {$y - $ext}] [expr {$x + $half}] [expr {$py + $pext}]]
          }
        } else {
          utl::error FLW 1002 "hold: [$net getName] has a slanted segment at $x $y"
        }
      }
      set prev [list $x $y $ext]
      dict set points [$dec getJunctionId] [list $x $y [expr {$width / 2}]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      if {$prev eq ""} {
        utl::error FLW 1003 "hold: [$net getName] has a via without a point"
      }
      lassign $prev x y
      if {$op == $odb::dbWireDecoder_TECH_VIA} {
        set via [$dec getTechVia]
      } else {
        set via [$dec getVia]
      }
      lappend shapes [list via $via $x $y]
      # the path goes on from the via's other layer
      set bottom [$via getBottomLayer]
      set top [$via getTopLayer]
      set layer [expr {[$layer getName] eq [$bottom getName] ? $top : $bottom}]
      set width [$layer getWidth]
      if {$ruled && $ndr ne "NULL"} {
        set rule [$ndr getLayerRule $layer]
        if {$rule ne "NULL"} {
          set width [$rule getWidth]
        }
      }
      set prev [list $x $y [expr {$width / 2}]]
      dict set points [$dec getJunctionId] $prev
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      # the binding gives no patch's corners: they come from a DEF (hold_patches)
      lappend shapes [list patch $layer]
    } elseif {$op == $odb::dbWireDecoder_VWIRE} {
      utl::error FLW 1005 "hold: [$net getName] has a virtual wire"
    }
    set op [$dec next]
  }
  return $shapes
}

# The patches of the nets named, from a DEF written of the block: a dict from net name to
# a list of {layer x0 y0 x1 y1}. A patch is written "( x y ) RECT ( dx0 dy0 dx1 dy1 )"
# after the layer that starts its statement.
proc hold_patches {def names} {
  set wanted {}
  foreach name $names {
    dict set wanted $name {}
  }
  set patches {}
  set net ""
  set in_nets 0
  set file [open $def]
  while {[gets $file line] >= 0} {
    if {!$in_nets} {
      set in_nets [string match "NETS *" $line]
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set net $name
      if {![dict exists $wanted $net]} {
        set net ""
      }
      continue
    }
    if {$net eq "" || ![string match "*RECT*" $line]} {
      continue
    }
    if {![regexp {(?:NEW|ROUTED|FIXED|COVER)\s+(\S+)\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)} \
          $line -> layer x y x0 y0 x1 y1]} {
      utl::error FLW 1008 "hold: unread patch of $net: $line"
    }
    dict lappend patches $net [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
  }
  close $file
  return $patches
}

# Holds the nets given: returns what release_nets needs to undo it. Their patches come
# from a DEF of the block written here.
proc hold_nets {nets def} {
  set tech [ord::get_db_tech]
  write_def $def
  set patches [hold_patches $def [lmap net $nets { $net getName }]]
  set held {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    set shapes [hold_wire_shapes $net $wire]
    set rects {}
    if {[dict exists $patches [$net getName]]} {
      set rects [dict get $patches [$net getName]]
    }
    set count [llength [lsearch -all -index 0 $shapes patch]]
    if {$count != [llength $rects]} {
      utl::error FLW 1009 "hold: [$net getName] has $count patches, the DEF [llength $rects]"
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - via x y
        odb::dbSBox_create $swire $via $x $y NONE
      } elseif {[lindex $shape 0] ne "patch"} {
        lassign $shape layer x0 y0 x1 y1
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
      }
    }
    foreach rect $rects {
      lassign $rect name x0 y0 x1 y1
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} {
        utl::error FLW 1010 "hold: no layer $name"
      }
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
      odb::dbGuide_destroy $guide
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $swire $guides]
  }
  utl::info FLW 1006 "hold: [llength $held] nets held"
  return $held
}

proc release_nets {held} {
  foreach item $held {
    lassign $item net wire swire guides
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
    foreach item $guides {
      lassign $item layer via x0 y0 x1 y1 congested jumper term
      set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $term
    }
  }
  utl::info FLW 1007 "hold: [llength $held] nets released"
}
