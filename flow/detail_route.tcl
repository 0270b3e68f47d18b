# slow and fast corners, macros with their typical view in both
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib [concat $::env(LIBERTY_LVT) $::env(LIBERTY_SLVT) $::env(LIBERTY_MACROS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(LIBERTY_FAST_LVT) $::env(LIBERTY_FAST_SLVT) $::env(LIBERTY_MACROS)] {
  read_liberty -corner fast $lib
}
read_db $::env(FLOW_BUILD)/8_global_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
set report $::env(REPORT_DIR)/9_detail_route.txt
set_routing_layers -signal $::env(ROUTING_LAYER_MIN)-$::env(ROUTING_LAYER_MAX) \
  -clock $::env(CTS_ROUTING_LAYER_MIN)-$::env(ROUTING_LAYER_MAX)

if {![grt::have_routes]} {
  error "8_global_route.odb holds no global routes"
}

detailed_route -output_drc $::env(REPORT_DIR)/9_route_drc.rpt -output_maze $::env(FLOW_BUILD)/9_maze.log \
  -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -drc_report_iter_step 5 -verbose 1

# antennas: the kit has no rules, so this finds none unless the technology LEF changes
if {[check_antennas -report_file $::env(REPORT_DIR)/9_antennas.txt]} {
  repair_antennas -jumper_only
  detailed_route -output_drc $::env(REPORT_DIR)/9_route_drc.rpt \
    -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1
  check_antennas -report_file $::env(REPORT_DIR)/9_antennas.txt
}

global_connect
write_db $::env(FLOW_BUILD)/9_detail_route.odb

# figures; the database is written first, because extraction drops the router's patches
set stream [open $report w]
set markers 0
if {[file exists $::env(REPORT_DIR)/9_route_drc.rpt]} {
  set markers [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $::env(REPORT_DIR)/9_route_drc.rpt]]]
}
puts $stream "router violations $markers"
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts $stream "unrouted nets $unrouted"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/9_detail_route.spef
read_spef -corner slow $::env(FLOW_BUILD)/9_detail_route.spef
read_spef -corner fast $::env(FLOW_BUILD)/9_detail_route.spef

# port budgets from the mean clock arrival on these parasitics, so only now
read_sdc constraints/$::env(DESIGN)_func.sdc
puts $stream "extracted parasitics"
foreach corner {slow fast} {
  puts $stream [format "  %-5s setup wns %8.1f tns %10.1f   hold wns %8.1f tns %10.1f" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
close $stream
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec head -8 $report]
