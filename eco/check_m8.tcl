# M8 of the ECO's database against the frozen design's. sign-off's frozen check counts each V8 array on M8, its
# lower layer, so it cannot hold M8 itself while the ECO adds V8 arrays; this check takes V8 out and compares the
# rest: every M8 wire and every V7 array, by net, shape and place.
#   CHECK_M8_START  the frozen design's final database
#   CHECK_M8_FINAL  the ECO's final database
#   CHECK_M8_PLANT_FAULT=1 drops one M8 shape of the ECO's database before comparing, and the check must fail
proc m8_shapes {block} {
  set shapes {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          if {[[$via getTopLayer] getName] ne "M8"} continue
          lappend shapes [list [$net getName] [$via getName] {*}[$box getViaXY]]
        } elseif {[[$box getTechLayer] getName] eq "M8"} {
          lappend shapes [list [$net getName] M8 [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
        }
      }
    }
  }
  return [lsort $shapes]
}

read_db $::env(CHECK_M8_START)
set start [m8_shapes [ord::get_db_block]]
set final_db [odb::dbDatabase_create]
odb::read_db $final_db $::env(CHECK_M8_FINAL)
set final [m8_shapes [[$final_db getChip] getBlock]]
if {[info exists ::env(CHECK_M8_PLANT_FAULT)] && $::env(CHECK_M8_PLANT_FAULT) eq "1"} {
  set final [lrange $final 1 end]
}

if {[llength $start] == 0} {
  puts "check_m8: FAILED: no M8 shape in $::env(CHECK_M8_START)"
  exit 1
}
set missing {}
foreach shape $start {
  if {[lsearch -exact -sorted $final $shape] < 0} {
    lappend missing $shape
  }
}
set added {}
foreach shape $final {
  if {[lsearch -exact -sorted $start $shape] < 0} {
    lappend added $shape
  }
}
puts "check_m8: [llength $start] M8 wires and V7 arrays before the ECO, [llength $final] after, [llength $missing] missing, [llength $added] added"
if {[llength $missing] || [llength $added]} {
  puts "check_m8: FAILED: first missing: [lrange $missing 0 2]; first added: [lrange $added 0 2]"
  exit 1
}
puts "check_m8: PASS"
