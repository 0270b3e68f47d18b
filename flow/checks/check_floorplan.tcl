set failures 0
proc check {name ok {detail ""}} {
  global failures
  if {$ok} {
    puts "PASS  $name $detail"
  } else {
    puts "FAIL  $name $detail"
    incr failures
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

# layer shapes of a special wire box, vias included, as {layer x1 y1 x2 y2}
proc sbox_shapes {box} {
  if {![$box isVia]} {
    return [list [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  lassign [$box getViaXY] x y
  set shapes {}
  foreach part [$via getBoxes] {
    lappend shapes [list [[$part getTechLayer] getName] [expr {[$part xMin] + $x}] [expr {[$part yMin] + $y}] \
      [expr {[$part xMax] + $x}] [expr {[$part yMax] + $y}]]
  }
  return $shapes
}

if {[catch {
  foreach name {FLOW_BUILD CORE_UTILIZATION CORE_ASPECT MACRO_HALO M7_RESERVED_FIRST M7_RESERVED_LAST
                M7_RESERVED_PERIOD SCAN_CHAINS ROUTING_LAYER_MIN ROUTING_LAYER_MAX PIN_LAYER_HORIZONTAL
                PIN_LAYER_VERTICAL} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "flow setting $name is not set"
    }
  }
  set floorplan_db [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "$::env(FLOW_BUILD)/2_floorplan.odb"}]
  set placed_db [expr {[info exists ::env(CHECK_PLACED_DB)] ? $::env(CHECK_PLACED_DB) : "$::env(FLOW_BUILD)/6_detail_place.odb"}]
  foreach path [list $floorplan_db $placed_db] {
    if {![file readable $path]} {
      error "cannot read $path"
    }
  }

  # settings
  check "setting utilization" [expr {$::env(CORE_UTILIZATION) == 0.48}] $::env(CORE_UTILIZATION)
  check "setting aspect" [expr {$::env(CORE_ASPECT) == 1.5}] $::env(CORE_ASPECT)
  check "setting reserved M7 tracks" [expr {$::env(M7_RESERVED_FIRST) == 16 && $::env(M7_RESERVED_LAST) == 23 && \
    $::env(M7_RESERVED_PERIOD) == 24}] "$::env(M7_RESERVED_FIRST) to $::env(M7_RESERVED_LAST) of $::env(M7_RESERVED_PERIOD)"
  check "setting signal layers" [expr {$::env(ROUTING_LAYER_MAX) eq "M7" && $::env(ROUTING_LAYER_MIN) in {M1 M2}}] \
    "$::env(ROUTING_LAYER_MIN) to $::env(ROUTING_LAYER_MAX)"
  check "setting scan chains" [expr {$::env(SCAN_CHAINS) == 17}] $::env(SCAN_CHAINS)
  check "setting macro halo" [expr {$::env(MACRO_HALO) > 0}] $::env(MACRO_HALO)

  # the placed database
  read_db $placed_db

  # utilization and outline at the floorplan
  set floorplan [odb::dbDatabase_create]
  odb::read_db $floorplan $floorplan_db
  set floorplan_block [[$floorplan getChip] getBlock]
  set area 0
  foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core [$floorplan_block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {$area / $core_area}]
  check "utilization at floorplan" [expr {abs($utilization - $::env(CORE_UTILIZATION)) <= 0.01}] \
    [format "%.1f%% (%.0f um2 over %.3f x %.3f um)" [expr {100 * $utilization}] $area [um [$core dx]] [um [$core dy]]]
  check "outline 3:2" [expr {abs(double([$core dx]) / [$core dy] - $::env(CORE_ASPECT)) <= 0.01}] \
    [format "%.3f" [expr {double([$core dx]) / [$core dy]}]]

  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set halo [ord::microns_to_dbu $::env(MACRO_HALO)]

  # macros: orientation, position and keep-out
  proc unit_macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
        lappend found $inst
      }
    }
    return $found
  }
  set array [unit_macros fakeram7_256x256 *check_message_memory*]
  set banks [unit_macros fakeram7_256x256 *posterior_memory*]
  set buffers [unit_macros fakeregfile_64x64 *intermediate_buffer*]
  set schedule [unit_macros fakeram7_256x34 *schedule_store*]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  check "macro count" [expr {[llength $array] == 12 && [llength $banks] == 4 && [llength $buffers] == 4 && \
    [llength $schedule] == 2 && [llength $macros] == 22}] \
    "[llength $array] check message, [llength $banks] posterior, [llength $buffers] buffer, [llength $schedule] schedule"

  foreach inst $macros {
    set orient [$inst getOrient]
    check "macro not R270 [$inst getName]" [expr {$orient ne "R270"}] $orient
    check "macro fixed [$inst getName]" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
  }
  set top 0
  foreach inst $array {
    check "array orientation [$inst getName]" [expr {[$inst getOrient] eq "R90"}] [$inst getOrient]
    set top [expr {max($top, [[$inst getBBox] yMax])}]
  }
  check "array flush with the north edge" [expr {$top == [$core yMax]}] "[um $top] against [um [$core yMax]]"
  foreach inst $buffers {
    check "register file orientation [$inst getName]" [expr {[$inst getOrient] eq "R90"}] [$inst getOrient]
  }
  set bank_y [lsort -integer -unique [lmap inst $banks {[$inst getBBox] yMin}]]
  foreach inst $banks {
    set upper [expr {[[$inst getBBox] yMin] == [lindex $bank_y end]}]
    set expected [expr {$upper ? "R90" : "MYR90"}]
    check "bank orientation [$inst getName]" [expr {[$inst getOrient] eq $expected}] "[$inst getOrient], expected $expected"
    set column 0
    foreach other $banks {
      if {[[$other getBBox] xMin] == [[$inst getBBox] xMin]} {
        incr column
      }
    }
    check "bank column aligned [$inst getName]" [expr {$column == 2}] "$column banks at x [um [[$inst getBBox] xMin]]"
  }
  check "bank rows" [expr {[llength $bank_y] == 2}] [lmap y $bank_y {um $y}]

  set intruders 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]]} continue
    set box [$inst getBBox]
    foreach macro $macros {
      set keepout [$macro getBBox]
      if {[overlaps $box [expr {[$keepout xMin] - $halo}] [expr {[$keepout yMin] - $halo}] \
            [expr {[$keepout xMax] + $halo}] [expr {[$keepout yMax] + $halo}]]} {
        if {[incr intruders] <= 5} {
          puts "      [$inst getName] within the keep-out of [$macro getName]"
        }
      }
    }
  }
  check "macro keep-outs free of cells" [expr {$intruders == 0}] "$intruders cells"

  set bad_rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach macro $macros {
      set keepout [$macro getBBox]
      if {[overlaps $box [expr {[$keepout xMin] - $halo + 1}] [expr {[$keepout yMin] - $halo + 1}] \
            [expr {[$keepout xMax] + $halo - 1}] [expr {[$keepout yMax] + $halo - 1}]]} {
        incr bad_rows
      }
    }
  }
  check "rows cut around macros" [expr {$bad_rows == 0}] "$bad_rows rows"

  # pins by edge
  set sides {llr_* west hd_* east s_axi_* south irq south clk south axi_clk south rst_n south axi_rst_n south
    {scan_in\[16\]} south {scan_out\[16\]} south scan_* north}
  set misplaced {}
  set pins 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side ""
    foreach {pattern edge} $sides {
      if {[string match $pattern $name]} {
        set side $edge
        break
      }
    }
    set box [$bterm getBBox]
    set on ""
    if {[$box xMin] == [$die xMin]} { set on west }
    if {[$box xMax] == [$die xMax]} { set on east }
    if {[$box yMin] == [$die yMin]} { set on south }
    if {[$box yMax] == [$die yMax]} { set on north }
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        lappend layers [[$pin_box getTechLayer] getName]
      }
    }
    set layer_ok [expr {[llength $layers] > 0}]
    foreach layer $layers {
      if {$layer ni [list $::env(PIN_LAYER_HORIZONTAL) $::env(PIN_LAYER_VERTICAL)]} {
        set layer_ok 0
      }
    }
    if {$side eq "" || $on ne $side || !$layer_ok} {
      lappend misplaced "$name ($on [lsort -unique $layers], expected $side)"
    }
    incr pins
  }
  check "pin sides and layers" [expr {[llength $misplaced] == 0 && $pins == 368}] \
    "$pins pins, [llength $misplaced] off: [lrange $misplaced 0 4]"

  # reserved M7 tracks: blocked over the die height, and free of every shape of the block
  set m7 [$tech findLayer M7]
  set grid [$block findTrackGrid $m7]
  set track_x [lindex [$grid getGridX] 0]
  set track_pitch [expr {[lindex [$grid getGridX] 1] - $track_x}]
  set half_width [expr {[$m7 getWidth] / 2}]
  check "first M7 track at the west edge" [expr {$track_x - [$die xMin] < $track_pitch}] "[um $track_x] um"
  set bands {}
  set period [expr {$::env(M7_RESERVED_PERIOD) * $track_pitch}]
  for {set first [expr {$track_x + $::env(M7_RESERVED_FIRST) * $track_pitch}]} {$first - $half_width < [$die xMax]} \
      {incr first $period} {
    set last [expr {$first + ($::env(M7_RESERVED_LAST) - $::env(M7_RESERVED_FIRST)) * $track_pitch}]
    lappend bands [list [expr {$first - $half_width}] [expr {min($last + $half_width, [$die xMax])}]]
  }
  set blocked 0
  foreach band $bands {
    lassign $band x1 x2
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq $m7 && [$box xMin] <= $x1 && [$box xMax] >= $x2 && \
          [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
        incr blocked
        break
      }
    }
  }
  check "reserved M7 tracks blocked" [expr {$blocked == [llength $bands] && $blocked > 0}] \
    "$blocked of [llength $bands] bands"

  proc in_band {x1 x2} {
    global bands
    foreach band $bands {
      if {$x1 < [lindex $band 1] && $x2 > [lindex $band 0]} {
        return 1
      }
    }
    return 0
  }
  set m7_shapes 0
  set reserved_shapes 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        foreach shape [sbox_shapes $box] {
          lassign $shape layer x1 y1 x2 y2
          if {$layer ne "M7"} continue
          incr m7_shapes
          if {[in_band $x1 $x2]} {
            incr reserved_shapes
          }
        }
      }
    }
    if {[$net getWire] ne "NULL"} {
      error "[$net getName] is routed: this check reads databases up to detailed placement"
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M7" && [in_band [$box xMin] [$box xMax]]} {
          incr reserved_shapes
        }
      }
    }
  }
  check "reserved M7 tracks free of shapes" [expr {$reserved_shapes == 0}] \
    "$reserved_shapes of $m7_shapes M7 shapes on reserved tracks"

  # routing layers: signals no higher than M7, M8 and M9 for the supply only
  set high_pins 0
  set top_signal [[$tech findLayer $::env(ROUTING_LAYER_MAX)] getRoutingLevel]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
          incr high_pins
        }
      }
    }
  }
  check "signal pins on M1 to M7" [expr {$high_pins == 0}] "$high_pins pin shapes above $::env(ROUTING_LAYER_MAX)"
  # M7 supply shapes may only be parts of via stacks: short, and touching an M8 strap of their net
  set supply_layers {}
  set m7_straps 0
  foreach net {VDD VSS} {
    set m8 {}
    set m7_wires {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        lappend supply_layers $layer
        if {$layer eq "M8"} {
          lappend m8 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } elseif {$layer eq "M7"} {
          lappend m7_wires [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set longest [ord::microns_to_dbu 2.0]
    foreach wire $m7_wires {
      lassign $wire x1 y1 x2 y2
      set covered 0
      foreach strap $m8 {
        lassign $strap sx1 sy1 sx2 sy2
        if {$x1 < $sx2 && $x2 > $sx1 && $y1 < $sy2 && $y2 > $sy1} {
          set covered 1
          break
        }
      }
      if {!$covered || $x2 - $x1 > $longest || $y2 - $y1 > $longest} {
        incr m7_straps
      }
    }
  }
  set supply_layers [lsort -unique $supply_layers]
  check "supply straps on M8 and M9" [expr {"M8" in $supply_layers && "M9" in $supply_layers}] "straps on $supply_layers"
  check "M7 supply shapes only in via stacks" [expr {$m7_straps == 0}] "$m7_straps M7 shapes that are no via landing"

  # scan: every flip-flop a scan flop, its enable from scan_en, and 17 chains from scan_in to scan_out
  set flops {}
  set plain 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend flops $inst
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
      incr plain
    }
  }
  check "scan flops" [expr {[llength $flops] > 0 && $plain == 0}] "[llength $flops] scan flops, $plain others"

  # sinks of a net through buffers, as iterms and bterms
  proc sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend found {*}[sinks $next]
        }
      } else {
        lappend found $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
    return $found
  }

  set scan_enable [[$block findBTerm scan_en] getNet]
  set enabled 0
  foreach iterm [sinks $scan_enable] {
    if {[string match *ITerm* $iterm] && [[$iterm getMTerm] getName] eq "SE" && \
        [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr enabled
    }
  }
  check "scan enables on scan_en" [expr {$enabled == [llength $flops]}] "$enabled of [llength $flops]"

  array set in_chain {}
  set stitched 0
  set lengths {}
  for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
    set input [$block findBTerm "scan_in\[$index\]"]
    set output [$block findBTerm "scan_out\[$index\]"]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} {
      lappend lengths "$index:missing"
      continue
    }
    set net [$input getNet]
    set length 0
    set ended 0
    while {1} {
      set next {}
      set reaches_output 0
      foreach sink [sinks $net] {
        if {[string match *BTerm* $sink]} {
          if {[$sink getName] eq [$output getName]} {
            set reaches_output 1
          }
        } elseif {[[$sink getMTerm] getName] eq "SI"} {
          lappend next [$sink getInst]
        }
      }
      if {[llength $next] == 0} {
        set ended $reaches_output
        break
      }
      if {[llength $next] != 1 || [info exists in_chain([lindex $next 0])]} {
        break
      }
      set flop [lindex $next 0]
      set in_chain($flop) $index
      incr length
      set net [[$flop findITerm QN] getNet]
    }
    lappend lengths "$index:$length"
    if {$ended && $length > 0} {
      incr stitched
    }
  }
  check "scan chains stitched" [expr {$stitched == $::env(SCAN_CHAINS) && [array size in_chain] == [llength $flops]}] \
    "$stitched chains, [array size in_chain] of [llength $flops] flops, lengths $lengths"

  # the last chain on axi_clk, the others on clk
  proc clock_port {net} {
    while {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} {
        return ""
      }
      set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
      if {[$driver findITerm $input] eq "NULL"} {
        return ""
      }
      set net [[$driver findITerm $input] getNet]
    }
    return ""
  }
  set mixed 0
  foreach {flop index} [array get in_chain] {
    set expected [expr {$index == $::env(SCAN_CHAINS) - 1 ? "axi_clk" : "clk"}]
    if {[clock_port [[$flop findITerm CLK] getNet]] ne $expected} {
      incr mixed
    }
  }
  check "scan chain clocks" [expr {$mixed == 0 && [array size in_chain] > 0}] "$mixed flops on another clock than their chain's"
} message]} {
  puts "FAIL  check could not run: $message"
  exit 2
}

puts [expr {$failures ? "check_floorplan: $failures failed" : "check_floorplan: all passed"}]
exit [expr {$failures ? 1 : 0}]
