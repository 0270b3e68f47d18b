# slow and fast corners, macros with their typical view in both
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib [concat $::env(LIBERTY_LVT) $::env(LIBERTY_SLVT) $::env(LIBERTY_MACROS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(LIBERTY_FAST_LVT) $::env(LIBERTY_FAST_SLVT) $::env(LIBERTY_MACROS)] {
  read_liberty -corner fast $lib
}
read_db $::env(FLOW_BUILD)/10_eco.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
set block [ord::get_db_block]

# fill; plain fillers only, because decap cells placed after routing can break spacing to the wires
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# a net that carries a port's name but not the port would be merged with it in a written netlist; the scan
# stitching leaves such nets where it moves a scan_out port
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    $net rename "[string map {\[ _ \] _} [$bterm getName]]net"
    puts "net [$bterm getName] renamed to [$net getName]"
  }
}

write_db $::env(FLOW_BUILD)/final.odb
write_def $::env(FLOW_BUILD)/final.def

# figures on extracted parasitics, one spef read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/final.spef
read_spef -corner slow $::env(FLOW_BUILD)/final.spef
read_spef -corner fast $::env(FLOW_BUILD)/final.spef

# port budgets from the mean clock arrival on these parasitics, so only now
read_sdc constraints/$::env(DESIGN)_func.sdc

set report $::env(REPORT_DIR)/final.txt
set stream [open $report w]
puts $stream "extracted parasitics"
foreach corner {slow fast} {
  puts $stream [format "  %-5s setup wns %8.1f tns %10.1f   hold wns %8.1f tns %10.1f" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
set cells 0
set slvt 0
set fill 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master isFiller]} {
    incr fill
    continue
  }
  if {[$master getType] ne "CORE"} continue
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts $stream [format "cells %d, area %.0f um2, slvt %.1f%%, fill cells %d" $cells $area [expr {100.0 * $slvt / $cells}] $fill]
close $stream
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew >> $report
puts [exec head -6 $report]

# picture of the routed block, when run with the gui
if {[gui::enabled]} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Blockages/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  set die [$block getDieArea]
  save_image -width 2400 -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
    [file normalize $::env(FLOW_BUILD)/final.png]
}
