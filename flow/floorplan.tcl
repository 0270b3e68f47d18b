source $::env(FLOW_DIR)/libraries.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $::env(FLOW_BUILD)/1_synth.v
link_design $::env(DESIGN)
set block [ord::get_db_block]

# outline from the synthesized area
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site_width 0.054
set row_height 0.270
if {$::env(CORE_SIZE) ne ""} {
  lassign $::env(CORE_SIZE) core_width core_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $::env(CORE_UTILIZATION)}]
  set core_height [expr {sqrt($core_area / $::env(CORE_ASPECT))}]
  set core_width [expr {$core_height * $::env(CORE_ASPECT)}]
}
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set margin $::env(CORE_MARGIN)
puts [format "cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# reserved M7 tracks: routing blockages over the whole height, counted from the first track at the west edge
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set m7_grid [$block findTrackGrid $m7]
set track_x [lindex [$m7_grid getGridX] 0]
set track_pitch [expr {[lindex [$m7_grid getGridX] 1] - $track_x}]
set half_width [expr {[$m7 getWidth] / 2}]
set period $::env(M7_RESERVED_PERIOD)
set die [$block getDieArea]
set die_right [$die xMax]
for {set first [expr {$track_x + $::env(M7_RESERVED_FIRST) * $track_pitch}]} {$first - $half_width < $die_right} \
    {incr first [expr {$period * $track_pitch}]} {
  set last [expr {$first + ($::env(M7_RESERVED_LAST) - $::env(M7_RESERVED_FIRST)) * $track_pitch}]
  odb::dbObstruction_create $block $m7 [expr {$first - $half_width}] [$die yMin] \
    [expr {min($last + $half_width, $die_right)}] [$die yMax]
}

write_db $::env(FLOW_BUILD)/2_floorplan.odb
