# Bad copies of a database for the self-tests of the figure scripts

set fault $::env(FIGURES_FAULT)
read_db $::env(FIGURES_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# standard cells that the figures count
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE" && ![string match DECAP* [$master getName]]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}

switch $fault {
  utilisation {
    # core cut from the top until the cells fill 65% of it
    set core [$block getCoreArea]
    set height [expr {int(($cell_area + $macro_area) / 0.65 * $micron * $micron / [$core dx])}]
    $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $height}]]
  }
  utilisation_low {
    # core grown to the north until the cells fill only 50% of it
    set core [$block getCoreArea]
    set height [expr {int(($cell_area + $macro_area) / 0.50 * $micron * $micron / [$core dx])}]
    $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $height}]]
  }
  hold {
    # cells renamed as hold buffers until they hold 12% of the area
    set renamed 0.0
    set index 0
    foreach inst $cells {
      if {$renamed >= 0.12 * $cell_area} break
      set master [$inst getMaster]
      $inst rename hold[expr {900000 + [incr index]}]
      set renamed [expr {$renamed + double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
    }
  }
  slvt {
    # RVT and LVT cells swapped for their SLVT twins until 35% of the cells are SLVT
    set swapped 0
    foreach inst $cells {
      if {$swapped >= 0.35 * [llength $cells]} break
      set name [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} twin]} continue
      set master [[ord::get_db] findMaster $twin]
      if {$master eq "NULL"} continue
      $inst swapMaster $master
      incr swapped
    }
  }
  open_gates {
    # root clock gates of the partitions and the top logic held open by their test enable
    set high NULL
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE_TIEHIGH"} {
        set high [[$inst findITerm H] getNet]
        break
      }
    }
    if {$high eq "NULL"} {
      puts "plant: no tie-high cell in the database"
      exit 1
    }
    set opened 0
    foreach inst [$block getInsts] {
      if {![regexp {^u_[a-z]+_gate[0-9]*\.u_icg$} [$inst getName]]} continue
      set enable [$inst findITerm SE]
      $enable disconnect
      $enable connect $high
      incr opened
    }
    puts "plant: $opened clock gates held open"
    if {$opened == 0} {
      exit 1
    }
  }
  default {
    puts "plant: unknown fault $fault"
    exit 1
  }
}

write_db $::env(FIGURES_OUTPUT)
