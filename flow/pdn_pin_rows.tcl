# supply shapes off the pin rows of the turned macros
#
# A turned macro's signal pins lie in one row along its south edge (R90) or north edge (MYR90), and the router
# reaches each of them only by a via from an M5 wire that comes straight in from outside. Where an M8 strap
# crossed such a row, pdngen stacked vias from the M5 straps up to M8 right on the row and ran the M5 straps
# into it, and the detailed route of run F ended with 82 shorts and about 190 spacing markers between those
# shapes and the posterior banks' pin wires. Here every supply via within a band along the pin row (outside
# and inside the macro's edge) is removed, every M5 strap is cut back to the band, and any other shape in the
# band that no via reaches any more goes too; M8 straps above stay.
proc clear_pin_rows {outside inside} {
  set block [ord::get_db_block]
  set out [ord::microns_to_dbu $outside]
  set in [ord::microns_to_dbu $inside]
  set bands {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getOrient] ni {R90 MYR90}} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R90"} {
      lappend bands [list [$box xMin] [expr {[$box yMin] - $out}] [$box xMax] [expr {[$box yMin] + $in}]]
    } else {
      lappend bands [list [$box xMin] [expr {[$box yMax] - $in}] [$box xMax] [expr {[$box yMax] + $out}]]
    }
  }
  set vias 0
  set cut 0
  set dropped 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set straps {}
    set others {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set hit 0
        foreach band $bands {
          lassign $band x1 y1 x2 y2
          if {[$sbox xMax] > $x1 && [$sbox xMin] < $x2 && [$sbox yMax] > $y1 && [$sbox yMin] < $y2} {
            set hit 1
            break
          }
        }
        if {!$hit} continue
        if {[$sbox isVia]} {
          odb::dbSBox_destroy $sbox
          incr vias
        } elseif {[[$sbox getTechLayer] getName] eq "M5"} {
          lappend straps $sbox
        } else {
          lappend others $sbox
        }
      }
    }
    # the net's vias that remain, to judge the strap pieces by
    set landings {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          lappend landings [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
    # other shapes in a band, such as the pads of the via stacks, go if no via lands on them any more
    foreach sbox $others {
      set landed 0
      foreach landing $landings {
        lassign $landing vx1 vy1 vx2 vy2
        if {$vx2 > [$sbox xMin] && $vx1 < [$sbox xMax] && $vy2 > [$sbox yMin] && $vy1 < [$sbox yMax]} {
          set landed 1
          break
        }
      }
      if {!$landed} {
        odb::dbSBox_destroy $sbox
        incr dropped
      }
    }
    foreach sbox $straps {
      set swire [$sbox getSWire]
      set layer [$sbox getTechLayer]
      set shape [$sbox getWireShapeType]
      set x1 [$sbox xMin]
      set x2 [$sbox xMax]
      # vertical strap: the spans of y that lie outside every band that it crosses
      set pieces [list [list [$sbox yMin] [$sbox yMax]]]
      foreach band $bands {
        lassign $band bx1 by1 bx2 by2
        if {$x2 <= $bx1 || $x1 >= $bx2} continue
        set next {}
        foreach piece $pieces {
          lassign $piece low high
          if {$high <= $by1 || $low >= $by2} {
            lappend next $piece
            continue
          }
          if {$low < $by1} {
            lappend next [list $low $by1]
          }
          if {$high > $by2} {
            lappend next [list $by2 $high]
          }
        }
        set pieces $next
      }
      odb::dbSBox_destroy $sbox
      incr cut
      foreach piece $pieces {
        lassign $piece low high
        set landed 0
        foreach landing $landings {
          lassign $landing vx1 vy1 vx2 vy2
          if {$vx2 > $x1 && $vx1 < $x2 && $vy2 > $low && $vy1 < $high} {
            set landed 1
            break
          }
        }
        if {$landed} {
          odb::dbSBox_create $swire $layer $x1 $low $x2 $high $shape
        } else {
          incr dropped
        }
      }
    }
  }
  puts "pin rows of [llength $bands] turned macros: $vias vias removed, $cut M5 straps cut, $dropped shapes left without a via removed"
}
