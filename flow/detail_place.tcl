source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(FLOW_BUILD)/5_global_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(RESIZER_DONT_USE)
read_sdc constraints/$::env(DESIGN)_func.sdc

# scan_en is left free here so that repair buffers its tree; case analysis would hide the net
unset_case_analysis [get_ports scan_en]

# setup repair on placement parasitics; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# legalization; repair_design may leave a large buffer over the check-message array, which is wider than the
# default search window of 500 sites and 100 rows
detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_placement -verbose

# reports at the slow corner, with the constraints as written
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set report $::env(REPORT_DIR)/6_detail_place_timing.txt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} \
  -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -path_group clk -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -path_group axi_clk -digits 1 >> $report
report_design_area
report_tns
report_wns

# cell figures
set block [ord::get_db_block]
set cells 0
set slvt 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match SDFH* [$master getName]]} {
    incr flops
  }
}
set figures $::env(REPORT_DIR)/6_detail_place_cells.txt
set stream [open $figures w]
puts $stream "cells $cells"
puts $stream "scan_flops $flops"
puts $stream [format "slvt_share %.1f%%" [expr {100.0 * $slvt / $cells}]]
close $stream
puts [exec cat $figures]

# supplies of the new cells
global_connect

write_db $::env(FLOW_BUILD)/6_detail_place.odb
