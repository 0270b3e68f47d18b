# Metal-only ECO of release 1.0's routed block: adds the M9 straps, V8 arrays and M9 pin shapes of the pair grid
# (flow/pdn.tcl with eco/pdn_pairs.patch), copied from that grid built on the same floorplan. Only M9 and V8
# change, and no signal or clock net lies above M7.
#   ECO_IN_DB    routed database of the frozen design (its final.odb)
#   ECO_GRID_DB  power-grid database of the pair grid
#   ECO_OUT_DB   database written with the pairs; its DEF is written beside it
read_db $::env(ECO_IN_DB)
set block [ord::get_db_block]
set grid_db [odb::dbDatabase_create]
odb::read_db $grid_db $::env(ECO_GRID_DB)
set grid_block [[$grid_db getChip] getBlock]

proc rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# the floorplans must be the same: die, core and every macro's place and orientation
foreach getter {getDieArea getCoreArea} {
  if {[rect [$block $getter]] ne [rect [$grid_block $getter]]} {
    error "$getter differs between the routed and the grid database"
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set other [$grid_block findInst [$inst getName]]
  if {$other eq "NULL" || [$inst getLocation] ne [$other getLocation] || [$inst getOrient] ne [$other getOrient]} {
    error "macro [$inst getName] is not placed alike in both databases"
  }
}

# M9 straps, V8 arrays and M9 pin shapes of a supply net, keyed by net, kind and place
proc top_grid {block name} {
  set shapes [dict create]
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getTopLayer] getName] eq "M9"} {
          dict set shapes [list V8 [$via getName] {*}[$box getViaXY]] [list $via [$box getWireShapeType]]
        }
      } elseif {[[$box getTechLayer] getName] eq "M9"} {
        dict set shapes [list M9 {*}[rect $box]] [list {} [$box getWireShapeType]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9"} {
          dict set shapes [list PIN {*}[rect $box]] [list $bpin {}]
        }
      }
    }
  }
  return $shapes
}

set m9 [[ord::get_db_tech] findLayer M9]
set counts [dict create M9 0 V8 0 PIN 0]
foreach name {VDD VSS} {
  set old [top_grid $block $name]
  set new [top_grid $grid_block $name]
  foreach key [dict keys $old] {
    if {![dict exists $new $key]} {
      error "$name: $key of the routed database is not in the grid database"
    }
  }
  set net [$block findNet $name]
  set swire [lindex [$net getSWires] 0]
  set bpin [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
  dict for {key value} $new {
    if {[dict exists $old $key]} continue
    lassign $value source type
    switch [lindex $key 0] {
      M9 {
        odb::dbSBox_create $swire $m9 {*}[lrange $key 1 4] $type
      }
      V8 {
        lassign $key kind via_name x y
        set via [$block findVia $via_name]
        if {$via eq "NULL"} {
          set via [[ord::get_db_tech] findVia $via_name]
        }
        if {$via eq "NULL"} {
          set via [odb::dbVia_create $block $via_name]
          $via setViaParams [$source getViaParams]
        }
        odb::dbSBox_create $swire $via $x $y $type
      }
      PIN {
        odb::dbBox_create $bpin $m9 {*}[lrange $key 1 4]
      }
    }
    dict incr counts [lindex $key 0]
  }
}
puts "added: [dict get $counts M9] M9 straps, [dict get $counts V8] V8 arrays, [dict get $counts PIN] M9 pin shapes"
if {[dict get $counts M9] == 0 || [dict get $counts V8] == 0} {
  error "no strap or V8 array added"
}
write_db $::env(ECO_OUT_DB)
write_def [file rootname $::env(ECO_OUT_DB)].def
