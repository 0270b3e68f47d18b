set failures 0
set rows {}
proc row {name value target ok} {
  global failures rows
  if {$ok eq ""} {
    set result ""
  } elseif {$ok} {
    set result PASS
  } else {
    set result FAIL
    incr failures
  }
  lappend rows [list $name $value $target $result]
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# layer shapes of a via placed at x y, as {layer x1 y1 x2 y2}
proc via_shapes {via x y} {
  set shapes {}
  foreach part [$via getBoxes] {
    lappend shapes [list [$part getTechLayer] [expr {[$part xMin] + $x}] [expr {[$part yMin] + $y}] \
      [expr {[$part xMax] + $x}] [expr {[$part yMax] + $y}]]
  }
  return $shapes
}

# layer shapes of a dbBox or dbSBox, vias expanded
proc box_shapes {box} {
  if {![$box isVia]} {
    return [list [list [$box getTechLayer] {*}[box_list $box]]]
  }
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [via_shapes $via {*}[$box getViaXY]]
}

# a box of a master placed with an instance's orientation and origin
proc place_box {orient origin x1 y1 x2 y2} {
  lassign $origin origin_x origin_y
  set corners {}
  foreach {x y} [list $x1 $y1 $x2 $y2] {
    switch -- $orient {
      R0 { set point [list $x $y] }
      R90 { set point [list [expr {-$y}] $x] }
      R180 { set point [list [expr {-$x}] [expr {-$y}]] }
      R270 { set point [list $y [expr {-$x}]] }
      MY { set point [list [expr {-$x}] $y] }
      MX { set point [list $x [expr {-$y}]] }
      MXR90 { set point [list $y $x] }
      MYR90 { set point [list [expr {-$y}] [expr {-$x}]] }
      default { error "unknown orientation $orient" }
    }
    lappend corners [expr {[lindex $point 0] + $origin_x}] [expr {[lindex $point 1] + $origin_y}]
  }
  lassign $corners ax ay bx by
  return [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
}

# whether a shape from x1 to x2 overlaps a reserved M7 track, taken as its centre line +/- half the wire width
proc on_reserved_track {x1 x2} {
  global track_x track_pitch track_count half_width first_reserved last_reserved period
  set low [expr {($x1 - $half_width - $track_x) / $track_pitch + 1}]
  set high [expr {-((-($x2 + $half_width - $track_x)) / $track_pitch) - 1}]
  set low [expr {max($low, 0)}]
  set high [expr {min($high, $track_count - 1)}]
  if {$high - $low >= $period} {
    set high [expr {$low + $period - 1}]
  }
  for {set track $low} {$track <= $high} {incr track} {
    set phase [expr {$track % $period}]
    if {$phase >= $first_reserved && $phase <= $last_reserved} {
      return 1
    }
  }
  return 0
}

set m7_shapes 0
set reserved_shapes 0
set reserved_examples {}
proc check_m7 {x1 y1 x2 y2 owner} {
  global m7_shapes reserved_shapes reserved_examples
  incr m7_shapes
  if {[on_reserved_track $x1 $x2]} {
    if {[incr reserved_shapes] <= 10} {
      lappend reserved_examples [format "%s at (%.3f %.3f) (%.3f %.3f)" $owner [um $x1] [um $y1] [um $x2] [um $y2]]
    }
  }
}

if {[catch {
  foreach name {LAYOUT_DB M7_RESERVED_FIRST M7_RESERVED_LAST M7_RESERVED_PERIOD} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  set first_reserved $::env(M7_RESERVED_FIRST)
  set last_reserved $::env(M7_RESERVED_LAST)
  set period $::env(M7_RESERVED_PERIOD)
  if {![string is integer -strict $first_reserved] || ![string is integer -strict $last_reserved] || \
      ![string is integer -strict $period] || $first_reserved < 0 || $first_reserved > $last_reserved || \
      $last_reserved >= $period} {
    error "reserved tracks $first_reserved to $last_reserved of every $period do not make sense"
  }
  set layout_db $::env(LAYOUT_DB)
  set floorplan_db [file join [file dirname $layout_db] 2_floorplan.odb]
  if {[info exists ::env(LAYOUT_FLOORPLAN_DB)] && $::env(LAYOUT_FLOORPLAN_DB) ne ""} {
    set floorplan_db $::env(LAYOUT_FLOORPLAN_DB)
  }
  foreach path [list $layout_db $floorplan_db] {
    if {![file readable $path]} {
      error "cannot read $path"
    }
  }

  read_db $layout_db
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  if {$block eq "NULL"} {
    error "$layout_db holds no block"
  }
  set die [$block getDieArea]
  set core [$block getCoreArea]

  # utilization without fill cells, taps counted with the standard cells
  set cell_area 0
  set macro_area 0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    set name [$master getName]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master isFiller] || [string match FILLER* $name]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* $name] || [string match DECAP* $name]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]
  if {$cells == 0 || $core_area <= 0} {
    error "$layout_db holds no standard cells or no core area"
  }
  row "utilization, cells and macros" [format "%.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
    "48% at floorplan" ""
  row "utilization, standard cells" [format "%.1f%%" [expr {100.0 * $cell_area / $core_area}]] "" ""

  # outline and die
  set ratio [expr {double([$core dx]) / [$core dy]}]
  row "core outline width to height" [format "%.4f (%.3f x %.3f um)" $ratio [um [$core dx]] [um [$core dy]]] \
    "1.5 within 1%" [expr {abs($ratio / 1.5 - 1.0) <= 0.01}]
  set floorplan [odb::dbDatabase_create]
  odb::read_db $floorplan $floorplan_db
  set floorplan_die [[[$floorplan getChip] getBlock] getDieArea]
  set same_die [expr {[box_list $die] eq [box_list $floorplan_die]}]
  set die_value [format "%.3f x %.3f um" [um [$die dx]] [um [$die dy]]]
  if {!$same_die} {
    append die_value [format ", floorplan %.3f x %.3f um" [um [$floorplan_die dx]] [um [$floorplan_die dy]]]
  }
  row "die" $die_value "as at floorplan" $same_die

  # threshold voltage mix
  row "SLVT cells" [format "%d of %d, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]] "35% at most" \
    [expr {$slvt <= 0.35 * $cells}]

  # reserved M7 tracks
  set m7 [$tech findLayer M7]
  set top_signal_level [$m7 getRoutingLevel]
  set grid [$block findTrackGrid $m7]
  if {$grid eq "NULL"} {
    error "no M7 track grid"
  }
  set grid_x [$grid getGridX]
  set track_x [lindex $grid_x 0]
  set track_pitch [expr {[lindex $grid_x 1] - $track_x}]
  set track_count [llength $grid_x]
  set half_width [expr {[$m7 getWidth] / 2}]
  if {[$m7 getDirection] ne "VERTICAL" || abs([um $track_pitch] - 0.064) > 1e-6 || $track_x < [$die xMin] || \
      $track_x - [$die xMin] >= $track_pitch} {
    error "M7 tracks are not vertical at a 64 nm pitch from the west edge (first at $track_x, pitch $track_pitch)"
  }

  # layers above M7: routing layers, and the cuts that reach them
  set above {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_signal_level} {
      dict set above $layer 1
      set cut [$layer getLowerLayer]
      if {$cut ne "NULL" && [$cut getType] eq "CUT"} {
        dict set above $cut 1
      }
    }
  }

  # cells and macros by their LEF geometry, obstructions included
  set master_shapes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $master_shapes $master]} {
      set shapes {}
      set boxes [$master getObstructions]
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          lappend boxes {*}[$mpin getGeometry]
        }
      }
      foreach box $boxes {
        foreach shape [box_shapes $box] {
          if {[lindex $shape 0] eq $m7} {
            lappend shapes [lrange $shape 1 end]
          }
        }
      }
      dict set master_shapes $master $shapes
    }
    set shapes [dict get $master_shapes $master]
    if {[llength $shapes] == 0} continue
    set orient [$inst getOrient]
    set origin [$inst getOrigin]
    if {[place_box $orient $origin 0 0 [$master getWidth] [$master getHeight]] ne [box_list [$inst getBBox]]} {
      error "[$inst getName]: the master's outline, placed $orient at $origin, is not the instance's box"
    }
    foreach shape $shapes {
      check_m7 {*}[place_box $orient $origin {*}$shape] "cell [$inst getName]"
    }
  }

  # block pins
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        foreach shape [box_shapes $box] {
          lassign $shape layer x1 y1 x2 y2
          if {$layer eq $m7} {
            check_m7 $x1 $y1 $x2 $y2 "pin [$bterm getName]"
          }
        }
      }
    }
  }

  # metal fill
  foreach fill [$block getFills] {
    if {[$fill getTechLayer] eq $m7} {
      set rect [$fill getRect]
      check_m7 [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] "fill"
    }
  }

  # nets: special wires, routed wires and their patches
  # The path iterator skips the router's patches (rectangles at a path point), and the decoder
  # cannot return their offsets to Tcl, so the offsets are read from the wire's data in order.
  # A patch is opcode 14 followed by three operands, one offset in each.
  set signal_nets 0
  set routed_nets 0
  set high_nets 0
  set high_examples {}
  set via_cache {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set name [$net getName]
    set signal [expr {[$net getSigType] ni {POWER GROUND}}]
    set high 0
    if {$signal} {
      incr signal_nets
    }

    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        foreach shape [box_shapes $box] {
          lassign $shape layer x1 y1 x2 y2
          if {$layer eq $m7} {
            check_m7 $x1 $y1 $x2 $y2 "special wire of $name"
          } elseif {[dict exists $above $layer]} {
            set high 1
          }
        }
      }
    }

    set wire [$net getWire]
    if {$wire ne "NULL"} {
      if {$signal} {
        incr routed_nets
      }
      $iterator begin $wire
      while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            if {![dict exists $via_cache $via]} {
              set m7_parts {}
              set via_high 0
              foreach part [via_shapes $via 0 0] {
                if {[lindex $part 0] eq $m7} {
                  lappend m7_parts [lrange $part 1 end]
                } elseif {[dict exists $above [lindex $part 0]]} {
                  set via_high 1
                }
              }
              dict set via_cache $via [list $m7_parts $via_high]
            }
            lassign [dict get $via_cache $via] m7_parts via_high
            if {$via_high} {
              set high 1
            }
            if {[llength $m7_parts]} {
              lassign [$shape getViaXY] x y
              foreach part $m7_parts {
                lassign $part x1 y1 x2 y2
                check_m7 [expr {$x1 + $x}] [expr {$y1 + $y}] [expr {$x2 + $x}] [expr {$y2 + $y}] "via of $name"
              }
            }
          } else {
            set layer [$shape getTechLayer]
            if {$layer eq $m7} {
              check_m7 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] "wire of $name"
            } elseif {[dict exists $above $layer]} {
              set high 1
            }
          }
        }
      }

      set patches {}
      set length [$wire length]
      for {set index 0} {$index < $length} {incr index} {
        if {([$wire getOpcode $index] & 0x1f) == 14} {
          lappend patches [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
            [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
          incr index 3
        }
      }
      if {[llength $patches]} {
        $decoder begin $wire
        set count 0
        while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
          if {$opcode != $::odb::dbWireDecoder_RECT} continue
          if {$count >= [llength $patches]} {
            error "$name: more patches decoded than found in the wire's operands"
          }
          lassign [lindex $patches $count] dx1 dy1 dx2 dy2
          lassign [$decoder getPoint] x y
          set layer [$decoder getLayer]
          if {$layer eq $m7} {
            check_m7 [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}] "patch of $name"
          } elseif {[dict exists $above $layer]} {
            set high 1
          }
          incr count
        }
        if {$count != [llength $patches]} {
          error "$name: $count patches decoded, [llength $patches] found in the wire's operands"
        }
      }
    }

    if {$signal && $high} {
      if {[incr high_nets] <= 10} {
        lappend high_examples $name
      }
    }
  }

  row "M7 shapes on reserved tracks" "$reserved_shapes of $m7_shapes M7 shapes" \
    "none on tracks $first_reserved to $last_reserved of $period" [expr {$reserved_shapes == 0}]
  row "signal nets with detailed routing" "$routed_nets of $signal_nets" "routed" [expr {$routed_nets > 0}]
  row "signal nets routed above M7" $high_nets "none" [expr {$high_nets == 0 && $routed_nets > 0}]
} message]} {
  puts "FAIL  check_layout could not run: $message"
  exit 2
}

puts "check_layout $layout_db"
puts [format "  %-34s %-52s %-30s %s" item value target result]
foreach line $rows {
  puts [format "  %-34s %-52s %-30s %s" {*}$line]
}
foreach example $reserved_examples {
  puts "  on a reserved M7 track: $example"
}
foreach example $high_examples {
  puts "  routed above M7: $example"
}
puts "check_layout [expr {$failures ? "FAIL" : "PASS"}], $failures of [llength $rows] items failed"
exit [expr {$failures ? 1 : 0}]
