# Wires of an ECO's nets carried between sessions as Tcl lists: the steps of the wire
# encoder, read with the decoder (eco_route.tcl, eco_merge.tcl)

# The steps of a net's wire. A patch's corners come from a DEF of the database (rects: the
# net's patches in the DEF's order, from hold_patches in route_hold.tcl), since the
# decoder's binding gives none; the k-th patch of a net in the DEF is its wire's k-th.
proc eco_wire_steps {net rects} {
  set name [$net getName]
  set wire [$net getWire]
  set steps {}
  set point {}
  set dec [odb::dbWireDecoder]
  $dec begin $wire
  while {[set op [$dec next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH} {
      lappend steps [list path [[$dec getLayer] getName] [$dec getWireType]]
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      lappend steps [list junction [$dec getJunctionValue] [$dec getWireType]]
    } elseif {$op == $odb::dbWireDecoder_SHORT} {
      lappend steps [list short [$dec getJunctionValue] [[$dec getLayer] getName] [$dec getWireType]]
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      set rule [$dec getRule]
      lappend steps [list rule [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      set point [$dec getPoint]
      lappend steps [list point {*}$point [$dec getJunctionId]]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$dec getPoint_ext] 0 1]
      lappend steps [list point_ext {*}[$dec getPoint_ext] [$dec getJunctionId]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend steps [list tech_via [[$dec getTechVia] getName] [$dec getJunctionId]]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lappend steps [list via [[$dec getVia] getName] [$dec getJunctionId]]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      set rects [lassign $rects rect]
      if {$rect eq "" || $point eq ""} {
        utl::error FLW 1076 "eco wires: $name has a patch that the DEF does not give"
      }
      lassign $rect - x0 y0 x1 y1
      lassign $point x y
      lappend steps [list rect [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 - $x}] [expr {$y1 - $y}]]
    } elseif {$op == $odb::dbWireDecoder_ITERM} {
      set iterm [$dec getITerm]
      lappend steps [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    } elseif {$op == $odb::dbWireDecoder_BTERM} {
      lappend steps [list bterm [[$dec getBTerm] getName]]
    } else {
      utl::error FLW 1077 "eco wires: $name has a wire step ($op) that the merge does not write"
    }
  }
  if {[llength $rects]} {
    utl::error FLW 1078 "eco wires: $name has [llength $rects] more patches in the DEF than in its wire"
  }
  return $steps
}

# A new wire of the net from the steps (the net has none).
proc eco_wire_write {net steps} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set name [$net getName]
  set wire [odb::dbWire_create $net]
  set enc [odb::dbWireEncoder]
  $enc begin $wire
  set ids {}
  for {set i 0} {$i < [llength $steps]} {incr i} {
    set step [lindex $steps $i]
    set args [lassign $step kind]
    # A path's rule follows it as a step of its own.
    set rule NULL
    if {$kind in {path junction} && [lindex $steps [expr {$i + 1}] 0] eq "rule"} {
      incr i
      lassign [lindex $steps $i] - ndr_name layer_name
      set ndr [$block findNonDefaultRule $ndr_name]
      if {$ndr eq "NULL"} {
        set ndr [$tech findNonDefaultRule $ndr_name]
      }
      if {$ndr eq "NULL"} {
        utl::error FLW 1084 "eco wires: no rule $ndr_name"
      }
      set rule [$ndr getLayerRule [eco_layer $layer_name]]
    }
    switch -- $kind {
      path {
        lassign $args layer type
        if {$rule eq "NULL"} {
          $enc newPath [eco_layer $layer] $type
        } else {
          $enc newPath [eco_layer $layer] $type $rule
        }
      }
      junction {
        lassign $args id type
        if {$rule eq "NULL"} {
          $enc newPath [eco_junction $ids $id] $type
        } else {
          $enc newPath [eco_junction $ids $id] $type $rule
        }
      }
      short {
        lassign $args id layer type
        $enc newPathShort [eco_junction $ids $id] [eco_layer $layer] $type
      }
      point {
        lassign $args x y id
        dict set ids $id [$enc addPoint $x $y]
      }
      point_ext {
        lassign $args x y ext id
        dict set ids $id [$enc addPoint $x $y $ext]
      }
      tech_via {
        lassign $args via_name id
        set via [$tech findVia $via_name]
        if {$via eq "NULL"} {
          utl::error FLW 1085 "eco wires: no technology via $via_name"
        }
        dict set ids $id [$enc addTechVia $via]
      }
      via {
        lassign $args via_name id
        set via [$block findVia $via_name]
        if {$via eq "NULL"} {
          utl::error FLW 1086 "eco wires: no via $via_name in the database"
        }
        dict set ids $id [$enc addVia $via]
      }
      rect {
        $enc addRect {*}$args
      }
      iterm {
        lassign $args inst_name mterm
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [$inst findITerm $mterm] eq "NULL"} {
          utl::error FLW 1087 "eco wires: no pin $inst_name/$mterm"
        }
        $enc addITerm [$inst findITerm $mterm]
      }
      bterm {
        set bterm [$block findBTerm [lindex $args 0]]
        if {$bterm eq "NULL"} {
          utl::error FLW 1088 "eco wires: no port [lindex $args 0]"
        }
        $enc addBTerm $bterm
      }
      default {
        utl::error FLW 1089 "eco wires: step $kind of $name"
      }
    }
  }
  $enc end
  return $wire
}
proc eco_layer {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    utl::error FLW 1080 "eco wires: no layer $name"
  }
  return $layer
}
# a junction of the wire as routed, as numbered in the wire written here
proc eco_junction {ids id} {
  if {![dict exists $ids $id]} {
    utl::error FLW 1081 "eco wires: no junction $id"
  }
  return [dict get $ids $id]
}

# The lines of a file of {name ...} lists whose name is in names (a dict), as a dict
proc eco_read_lists {path names} {
  set found {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    set name [lindex $line 0]
    if {[dict exists $names $name]} {
      dict set found $name [lrange $line 1 end]
    }
  }
  close $file
  return $found
}
