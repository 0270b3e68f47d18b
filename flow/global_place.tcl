source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(FLOW_BUILD)/4_pdn.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(RESIZER_DONT_USE)
read_sdc constraints/$::env(DESIGN)_func.sdc

# scan_en is left free here so that repair buffers its tree; case analysis would hide the net
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]

# scan flops: DFFHQNxN becomes SDFHxN, both with the inverting output, shift enable on scan_en
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  lappend scan_flops $scan_flop
}
puts "scan flops: [llength $scan_flops]"

# global placement, timing driven
set_routing_layers -signal $::env(ROUTING_LAYER_MIN)-$::env(ROUTING_LAYER_MAX)
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# scan chains by location: clk flops in vertical strips of equal count, axi_clk flops in one chain;
# each chain runs down the left half of its flops and up the right half, so that both ends lie
# towards the scan pins on the north edge
source $::env(FLOW_DIR)/scan.tcl
set by_clock [dict create clk {} axi_clk {}]
foreach flop $scan_flops {
  set port [clock_port [[$flop findITerm CLK] getNet]]
  if {![dict exists $by_clock $port]} {
    error "[$flop getName] is clocked from '$port'"
  }
  lassign [$flop getLocation] x y
  dict lappend by_clock $port [list $x $y $flop]
}

set chains {}
set core_flops [lsort -integer -index 0 [dict get $by_clock clk]]
set strips [expr {$::env(SCAN_CHAINS) - 1}]
set count [llength $core_flops]
for {set strip 0} {$strip < $strips} {incr strip} {
  lappend chains [down_and_up [lrange $core_flops [expr {$strip * $count / $strips}] \
    [expr {($strip + 1) * $count / $strips - 1}]]]
}
lappend chains [down_and_up [dict get $by_clock axi_clk]]

stitch_chains [lmap chain $chains {lmap member $chain {lindex $member 2}}]

# electrical repair
estimate_parasitics -placement
repair_design
report_design_area

# supplies of the new cells
global_connect

write_db $::env(FLOW_BUILD)/5_global_place.odb
