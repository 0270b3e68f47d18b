# slow and fast corners, macros with their typical view in both
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib [concat $::env(LIBERTY_LVT) $::env(LIBERTY_SLVT) $::env(LIBERTY_MACROS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(LIBERTY_FAST_LVT) $::env(LIBERTY_FAST_SLVT) $::env(LIBERTY_MACROS)] {
  read_liberty -corner fast $lib
}
read_db $::env(FLOW_BUILD)/7_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_routing_layers -signal $::env(ROUTING_LAYER_MIN)-$::env(ROUTING_LAYER_MAX) \
  -clock $::env(CTS_ROUTING_LAYER_MIN)-$::env(ROUTING_LAYER_MAX)
set_dont_use $::env(RESIZER_DONT_USE)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/port_buffers.tcl
set block [ord::get_db_block]
set report $::env(REPORT_DIR)/8_global_route.txt
set stream [open $report w]

proc report_timing_figures {stream title} {
  puts $stream $title
  foreach corner {slow fast} {
    puts $stream [format "  %-5s setup wns %8.1f tns %10.1f   hold wns %8.1f tns %10.1f" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  flush $stream
}

proc report_cells {stream} {
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  puts $stream [format "cells %d, area %.0f um2, slvt %.1f%%" $cells $area [expr {100.0 * $slvt / $cells}]]
  flush $stream
}

# congested gcells over the channel between the posterior banks, from the router's marker files
proc report_bank_channel {stream pattern} {
  set banks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *posterior_memory* [$inst getName]]} {
      lappend banks [$inst getBBox]
    }
  }
  set bottoms [lsort -integer -unique [lmap box $banks {$box yMin}]]
  set x1 [tcl::mathfunc::min {*}[lmap box $banks {$box xMin}]]
  set x2 [tcl::mathfunc::max {*}[lmap box $banks {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $banks {expr {[$box yMin] == [lindex $bottoms 0] ? [$box yMax] : 0}}]]
  set y2 [lindex $bottoms end]
  lassign [lmap value [list $x1 $y1 $x2 $y2] {ord::dbu_to_microns $value}] x1 y1 x2 y2
  puts $stream [format "bank channel %.1f %.1f %.1f %.1f um" $x1 $y1 $x2 $y2]
  foreach file [lsort -dictionary [glob -nocomplain $pattern]] {
    set input [open $file]
    set text [read $input]
    close $input
    set total 0
    set inside 0
    foreach {match left bottom right top} [regexp -all -inline \
        {\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $text] {
      incr total
      set middle_x [expr {($left + $right) / 2.0}]
      set middle_y [expr {($bottom + $top) / 2.0}]
      if {$middle_x > $x1 && $middle_x < $x2 && $middle_y > $y1 && $middle_y < $y2} {
        incr inside
      }
    }
    puts $stream "  [file tail $file]: $total congested gcells, $inside in the bank channel"
  }
  flush $stream
}

# pin access first, so that an unreachable macro or cell pin stops the run here
pin_access

# The port budgets count from the mean clock arrival when the SDC is read, so it is read on placement parasitics,
# as after the tree; read on the bare database, they came out about 100 ps early at FF. It is read before the first
# routing so that the router knows the clock nets (run K: none, GRT-0019, and 12% of the clock wire on M2 and M3),
# and only once, since a second read_sdc in one session was followed by a crash in the timer's update
estimate_parasitics -placement
read_sdc constraints/$::env(DESIGN)_func.sdc

# clock nets from CTS_NDR_LENGTH up at double spacing: routed, the gated branches of run K arrived 17 to 28 ps later
# than the estimate said, from coupling on their long nets (50 to 70% of their capacitance). At double width as
# well, their M5 jogs broke the kit's rectangles-only rule, and run L's detailed route stood at 4,175 markers after
# five iterations, 4,012 of them Rect Only on clock nets
create_ndr -name clock_wide -spacing {M4 *2 M5 *2 M6 *2 M7 *2}
set clock_wide [$block findNonDefaultRule clock_wide]
set wide_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![sta::is_clock [sta::find_pin [$driver getName]]]} continue
  }
  set box [$net getTermBBox]
  if {[ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]] < $::env(CTS_NDR_LENGTH)} continue
  $net setNonDefaultRule $clock_wide
  incr wide_nets
}
puts "clock nets at double spacing: $wide_nets"

# nets over GRT_MAX_WIRE_LENGTH get repeaters ahead of the first routing: routed, such nets of the bank write bus came
# out 32 to 37% slower than estimated (run K), and they carried 91% of the added data net delay. On routing
# parasitics every repeater reroutes its nets, which took repair_design over 20 minutes without a first report. It
# runs before the port buffers are kept, since repair_design stops on a long net with a dont_touch load (RSZ-3006)
repair_design -max_wire_length $::env(GRT_MAX_WIRE_LENGTH)
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement

# first routing
set_global_routing_layer_adjustment $::env(ROUTING_LAYER_MIN)-$::env(ROUTING_LAYER_MAX) $::env(GRT_LAYER_ADJUSTMENT)
file delete {*}[glob -nocomplain $::env(REPORT_DIR)/8_congestion*.rpt]
# resistance-aware layer assignment keeps long nets off the resistive M2 and M3: on the frozen netlist the
# first routing then missed setup by 39 ps at SS instead of 358
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORT_DIR)/8_congestion.rpt \
  -congestion_report_iter_step 10 -verbose -resistance_aware
estimate_parasitics -global_routing
report_timing_figures $stream "after first routing"
write_db $::env(FLOW_BUILD)/8_global_route_first.odb
report_bank_channel $stream $::env(REPORT_DIR)/8_congestion*.rpt

# repair on routing parasitics; scan_en stays at 0, as in the mode's constraints. Repair buffers can land over
# the check-message array, out of the legalizer's default window of 500 sites and 100 rows
puts "port buffers kept: [keep_port_buffers]"
repair_design
global_route -start_incremental
detailed_placement -max_displacement {2000 400}
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100
release_port_buffers
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
keep_port_buffers
global_route -start_incremental
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/8_congestion_repair.rpt
check_placement -verbose

# antennas: the kit has no rules, so this finds none unless the technology LEF changes
check_antennas -report_file $::env(REPORT_DIR)/8_antennas.txt

estimate_parasitics -global_routing
report_timing_figures $stream "after repair"
report_cells $stream
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
  -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
close $stream
puts [exec cat $report]

release_port_buffers
global_connect
keep_port_buffers
write_db $::env(FLOW_BUILD)/8_global_route.odb
