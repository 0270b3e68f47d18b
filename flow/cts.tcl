# slow and fast corners, macros with their typical view in both
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib [concat $::env(LIBERTY_LVT) $::env(LIBERTY_SLVT) $::env(LIBERTY_MACROS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(LIBERTY_FAST_LVT) $::env(LIBERTY_FAST_SLVT) $::env(LIBERTY_MACROS)] {
  read_liberty -corner fast $lib
}
read_db $::env(FLOW_BUILD)/6_detail_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_routing_layers -signal $::env(ROUTING_LAYER_MIN)-$::env(ROUTING_LAYER_MAX) \
  -clock $::env(CTS_ROUTING_LAYER_MIN)-$::env(ROUTING_LAYER_MAX)
set_dont_use $::env(RESIZER_DONT_USE)
read_sdc constraints/$::env(DESIGN)_func.sdc
set block [ord::get_db_block]
set report $::env(REPORT_DIR)/7_cts_clock.txt
set stream [open $report w]

# mean register latency and macro lead at each corner, in ps
proc register_latency {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set figures {}
  foreach corner {slow fast} {
    set times {}
    dict for {pin corners} $pins {
      lappend times [dict get $corners $corner]
    }
    set mean [expr {1e12 * [dict get $means $corner]}]
    set first [expr {1e12 * [tcl::mathfunc::min {*}$times]}]
    set last [expr {1e12 * [tcl::mathfunc::max {*}$times]}]
    dict set figures $corner [list $mean $first $last [llength $times]]
  }
  return $figures
}

proc macro_latency {} {
  set figures {}
  foreach corner {slow fast} {
    set times {}
    foreach pin [get_pins {*.u_macro/clk *.u_macro/wclk *.u_macro/rclk}] {
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      lappend times [expr {1e12 * [dict get $arrival clk $corner]}]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set figures $corner [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
  }
  return $figures
}

proc report_tree {stream title} {
  set clk [register_latency clk]
  set axi [register_latency axi_clk]
  set macros [macro_latency]
  puts $stream $title
  puts $stream [format "  %-6s %-28s %8s %8s %8s %8s %6s" corner branch mean first last spread sinks]
  foreach corner {slow fast} {
    foreach {branch figures} [list "clk registers" $clk "axi_clk registers" $axi "clk macro pins" $macros] {
      lassign [dict get $figures $corner] mean first last count
      puts $stream [format "  %-6s %-28s %8.1f %8.1f %8.1f %8.1f %6d" $corner $branch $mean $first $last \
        [expr {$last - $first}] $count]
    }
    set lead [expr {[lindex [dict get $clk $corner] 0] - [lindex [dict get $macros $corner] 0]}]
    set balance [expr {[lindex [dict get $axi $corner] 0] - [lindex [dict get $clk $corner] 0]}]
    puts $stream [format "  %-6s macro lead %.1f ps, axi_clk minus clk %.1f ps" $corner $lead $balance]
  }
  flush $stream
}

# sram clock pins come off the register tree; they get an early branch of their own once it is built
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
      lappend macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "macro clock pins: [llength $macro_clock_pins]"

# clock gates cloned for each cluster of their flops and placed at it, so that a gated flop sits one
# gate behind the register tree like an ungated flop behind its leaf buffer; a gate that served its
# flops through a subtree of its own came 3 to 4 levels later than the ungated flops (run K)
proc cluster_sinks {sinks count} {
  set sorted [lsort -real -index 0 $sinks]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [lrange [lindex $sorted [expr {int(($index + 0.5) * [llength $sorted] / $count)}]] 0 1]
  }
  for {set round 0} {$round < 12} {incr round} {
    set members [lrepeat $count {}]
    foreach sink $sinks {
      lassign $sink x y
      set best 0
      set nearest Inf
      for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $centres $index] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $nearest} {
          set nearest $distance
          set best $index
        }
      }
      lset members $best [concat [lindex $members $best] [list $sink]]
    }
    set members [lsearch -all -inline -not -exact $members {}]
    set centres [lmap group $members {
      list [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / double([llength $group])}] \
        [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group])}]
    }]
    set count [llength $centres]
  }
  return [lmap group $members centre $centres {list $centre $group}]
}

# Each gate at its new place takes its test enable from the nearest leaf of the scan_en buffer tree. In run N the
# clones shared the original gate's leaf, which then spanned the bank area, and 13 SE pins missed the slew limit at
# SS. The repairs before the ECO stage never saw those nets, since the functional constraints hold scan_en low.
proc scan_enable_leaves {block} {
  set nets [list [[$block findBTerm scan_en] getNet]]
  set leaves {}
  while {$nets ne {}} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[[$iterm getMTerm] getName] eq "SE"} {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
      }
    }
    if {[llength $xs] > 0} {
      lappend leaves [list $net [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
  return $leaves
}

# at most four gates join one leaf, which drives about 50 scan flops
proc connect_test_enable {gate leaves_name added_name} {
  upvar $leaves_name leaves
  upvar $added_name added
  set iterm [$gate findITerm SE]
  if {[lsearch -exact -index 0 $leaves [$iterm getNet]] < 0} {
    return
  }
  set box [$gate getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set best ""
  set nearest Inf
  foreach leaf $leaves {
    lassign $leaf net cx cy
    if {[dict exists $added $net] && [dict get $added $net] >= 4} continue
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best $net
    }
  }
  $iterm disconnect
  $iterm connect $best
  dict incr added $best
}

set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
set gates 0
set clones 0
set scan_leaves [scan_enable_leaves $block]
set scan_added [dict create]
foreach inst [$block getInsts] {
  if {$::env(CTS_GATE_SINKS) == 0 || ![string match ICG* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $iterm]
  }
  set count [expr {int(ceil([llength $sinks] / double($::env(CTS_GATE_SINKS))))}]
  set groups [cluster_sinks $sinks $count]
  incr gates
  $inst swapMaster $gate_master
  set index 0
  foreach group $groups {
    lassign $group centre members
    lassign $centre x y
    if {$index == 0} {
      set gate $inst
      set net $output
    } else {
      set gate [odb::dbInst_create $block $gate_master "[$inst getName]_clone$index"]
      set net [odb::dbNet_create $block "[$output getName]_clone$index"]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$gate findITerm GCLK] connect $net
      foreach sink $members {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    $gate setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $gate setPlacementStatus PLACED
    connect_test_enable $gate scan_leaves scan_added
    incr index
  }
}
puts "clock gates: $gates, clones added: $clones, scan_en leaves: [llength $scan_leaves]"

# register trees
if {$clones > 0} {
  clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) -sink_clustering_enable \
    -macro_clustering_size $::env(CTS_GATE_CLUSTER_SIZE) -macro_clustering_max_diameter $::env(CTS_GATE_CLUSTER_DIAMETER) \
    -balance_levels -repair_clock_nets -apply_ndr none
} else {
  clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) -sink_clustering_enable \
    -repair_clock_nets -apply_ndr none
}

# buffers placed by hand; detailed placement legalizes them later
proc add_buffer {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $output
}

# repeaters at most max_span apart along an L from (x0, y0) to (x1, y1), vertical leg first
proc branch {name input x0 y0 x1 y1} {
  set vertical [expr {abs($y1 - $y0)}]
  set length [expr {$vertical + abs($x1 - $x0)}]
  set count [expr {max(1, int(ceil($length / $::env(MACRO_TREE_SPAN))))}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / $count}]
    if {$along <= $vertical} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $vertical)}]
      set y $y1
    }
    set net [add_buffer ${name}_$index $::env(CTS_ROOT_BUFFER) $net $x $y]
  }
  return $net
}

# a chain of buffers in front of some loads of a net
proc delay_chain {name net loads count} {
  set box [[lindex $loads 0] getBBox]
  set x [ord::dbu_to_microns [$box xMin]]
  set y [ord::dbu_to_microns [$box yMin]]
  set output $net
  for {set index 0} {$index < $count} {incr index} {
    set output [add_buffer ${name}_$index $::env(CTS_DELAY_BUFFER) $output $x $y]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $output
}

# each macro clock pin has a driver of its own beside it, since the pins' load is large
proc leaf {iterm net} {
  set name [string map {. _ \\ "" [ "" ] ""} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
  set box [$iterm getBBox]
  set output [add_buffer ${name}_leaf $::env(CTS_LEAF_BUFFER) $net [ord::dbu_to_microns [$box xMin]] \
    [ord::dbu_to_microns [$box yMin]]]
  $iterm connect $output
}

proc pin_arrival {iterm corner} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {1e12 * [dict get $arrival [lindex [dict keys $arrival] 0] $corner]}]
}

# macro branch from the clk port: a trunk up the bank channel, a hub for the banks and schedule
# macros, and one hub in each array column that also serves its register file
set macro_pins {}
foreach iterm $macro_clock_pins {
  set box [$iterm getBBox]
  dict set macro_pins $iterm [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
set port_box [[$block findBTerm clk] getBBox]
set root_x [ord::dbu_to_microns [$port_box xMin]]
set root_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set banks {}
set schedule {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[string match *posterior_memory* [$inst getName]]} {
    lappend banks [$inst getBBox]
  }
}
set channel_x [ord::dbu_to_microns [expr {([lindex [lsort -integer [lmap box $banks {$box xMax}]] 0] + \
  [lindex [lsort -integer [lmap box $banks {$box xMin}]] end]) / 2}]]
set channel_y [ord::dbu_to_microns [expr {([lindex [lsort -integer [lmap box $banks {$box yMax}]] 0] + \
  [lindex [lsort -integer [lmap box $banks {$box yMin}]] end]) / 2}]]
set array_pins {}
set south_pins {}
dict for {iterm xy} $macro_pins {
  set inst [$iterm getInst]
  if {[regexp {g_group\\?\[(\d)\\?\]} [$inst getName] -> group]} {
    dict lappend array_pins $group $iterm
  } else {
    lappend south_pins $iterm
  }
}
set root [add_buffer clk_macro_root $::env(CTS_ROOT_BUFFER) [[$block findBTerm clk] getNet] $root_x $root_y]
set trunk [branch clk_macro_trunk $root $root_x $root_y $channel_x $channel_y]
set south_x [expr {[tcl::mathop::+ {*}[lmap iterm $south_pins {lindex [dict get $macro_pins $iterm] 0}]] / [llength $south_pins]}]
set south [branch clk_macro_south $trunk $channel_x $channel_y $south_x $channel_y]
foreach iterm $south_pins {
  leaf $iterm $south
}
set hub_y [expr {[tcl::mathfunc::min {*}[lmap iterm [concat {*}[dict values $array_pins]] {lindex [dict get $macro_pins $iterm] 1}]] - 8.0}]
set spine [branch clk_macro_spine $trunk $channel_x $channel_y $channel_x $hub_y]
dict for {group pins} $array_pins {
  set column_x [tcl::mathfunc::min {*}[lmap iterm $pins {lindex [dict get $macro_pins $iterm] 0}]]
  set hub_x [expr {max($column_x - 6.0, [ord::dbu_to_microns [[$block getCoreArea] xMin]] + 1.0)}]
  set hub [branch clk_macro_column$group $spine $channel_x $hub_y $hub_x [expr {$hub_y + 40.0}]]
  foreach iterm $pins {
    leaf $iterm $hub
  }
}
global_connect

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_tree $stream "tree as built"

# leaf nets padded towards one arrival at the fast corner: the tree builder balances gated and free
# branches only coarsely (about 95 ps of register spread at FF as built), and the spread costs hold buffers
source $::env(FLOW_DIR)/scan.tcl
proc leaf_arrivals {{corner fast}} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    if {[clock_port [$iterm getNet]] ne "clk"} continue
    dict lappend leaves [$iterm getNet] [pin_arrival $iterm $corner]
  }
  set means {}
  dict for {net times} $leaves {
    dict set means $net [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

register_latency clk
set means [leaf_arrivals]
set sorted [lsort -real [dict values $means]]
set target [lindex $sorted [expr {int(0.95 * ([llength $sorted] - 1))}]]
puts [format "leaf nets: %d towards %.1f ps (first %.1f, last %.1f)" [dict size $means] $target [lindex $sorted 0] \
  [lindex $sorted end]]

# a net that also drives further branches gets its chain in front of its own flops only, since a chain
# ahead of the driver would delay the leaves below it twice
proc pad_leaf {name net count} {
  set flops {}
  set branches 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend flops $iterm
    } elseif {![string match clkload* [[$iterm getInst] getName]]} {
      incr branches
    }
  }
  if {$branches > 0} {
    return [delay_chain $name $net $flops $count]
  }
  set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
  delay_chain $name [$input getNet] [list $input] $count
  return $net
}

# two rounds: the first assumes a slow step, so as not to overshoot, and the second uses each leaf's own step
set steps {}
set padded 0
set added 0
for {set round 0} {$round < 2} {incr round} {
  set counts {}
  dict for {net mean} $means {
    set step [expr {[dict exists $steps $net] ? [dict get $steps $net] : 1.4 * $::env(CTS_DELAY_STEP)}]
    set count [expr {min(int(floor(($target - $mean) / $step)), $::env(CTS_LEAF_PAD_MAX))}]
    if {$count <= 0} continue
    set chained [pad_leaf leaf_pad${padded} $net $count]
    if {$chained ne $net} {
      dict set means $chained $mean
      set net $chained
    }
    dict set counts $net $count
    incr padded
    incr added $count
  }
  estimate_parasitics -placement
  register_latency clk
  set arrivals [leaf_arrivals]
  dict for {net count} $counts {
    set moved [expr {([dict get $arrivals $net] - [dict get $means $net]) / $count}]
    dict set steps $net [expr {max($moved, 0.8 * $::env(CTS_DELAY_STEP))}]
  }
  set means $arrivals
  set sorted [lsort -real [dict values $means]]
  puts [format "leaf padding round %d: %d buffers on %d nets, first %.1f, last %.1f" $round $added [dict size $counts] \
    [lindex $sorted 0] [lindex $sorted end]]
}
estimate_parasitics -placement
report_tree $stream "leaves padded"

# register tree behind a delay chain where the latest macro pin would lead by less than the target; the
# farthest array column is about 200 um from the clk port, and padding can only delay the others
set latest [tcl::mathfunc::max {*}[lmap iterm [dict keys $macro_pins] {pin_arrival $iterm fast}]]
set lead [expr {[lindex [dict get [register_latency clk] fast] 0] - $latest}]
set count [expr {int(ceil(($::env(MACRO_CLOCK_LEAD) - $lead) / $::env(CTS_DELAY_STEP)))}]
puts [format "latest macro pin leads by %.1f ps, %d buffers ahead of the register tree" $lead $count]
if {$count > 0} {
  set clk_net [[$block findBTerm clk] getNet]
  set loads {}
  foreach iterm [$clk_net getITerms] {
    if {[[$iterm getInst] getName] ne "clk_macro_root"} {
      lappend loads $iterm
    }
  }
  delay_chain clk_register_delay $clk_net $loads $count
  estimate_parasitics -placement
}

# axi_clk: a buffer chain at its root brings its registers to the mean of clk at the fast corner
set axi_port [$block findBTerm axi_clk]
set axi_net [$axi_port getNet]
for {set round 0} {$round < 4} {incr round} {
  set offset [expr {[lindex [dict get [register_latency clk] fast] 0] - [lindex [dict get [register_latency axi_clk] fast] 0]}]
  set count [expr {int(round($offset / $::env(CTS_DELAY_STEP)))}]
  puts [format "axi_clk round %d: %.1f ps behind clk, %d buffers" $round $offset $count]
  if {$count <= 0} break
  delay_chain axi_clk_delay$round $axi_net [$axi_net getITerms] $count
  estimate_parasitics -placement
}

# macro pins: each is padded to the same lead on the register mean at the fast corner
for {set round 0} {$round < 3} {incr round} {
  set target [expr {[lindex [dict get [register_latency clk] fast] 0] - $::env(MACRO_CLOCK_LEAD)}]
  set pads {}
  dict for {iterm xy} $macro_pins {
    set early [expr {$target - [pin_arrival $iterm fast]}]
    set count [expr {int(floor($early / $::env(CTS_DELAY_STEP)))}]
    if {$count > 0} {
      dict set pads $iterm $count
    }
  }
  dict for {iterm count} $pads {
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        set input [[$driver getInst] findITerm A]
      }
    }
    set name [string map {. _ \\ "" [ "" ] ""} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
    delay_chain ${name}_delay$round [$input getNet] [list $input] $count
  }
  puts "macro round $round: [dict size $pads] pins padded towards [format %.1f $target] ps"
  if {[dict size $pads] == 0} break
  estimate_parasitics -placement
}

# lvt clock buffers, also where earlier repair put an slvt one on a clock net
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(BUF|INV)\w+_ASAP7_75t_SL$} [$master getName]]} continue
  set input [sta::find_pin "[$inst getName]/A"]
  if {$input ne "" && [sta::is_clock $input]} {
    $inst swapMaster [[ord::get_db] findMaster [regsub {_SL$} [$master getName] _L]]
  }
}

detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement
report_tree $stream "balanced tree"

# leaves early at the slow corner: wire delay is the same at SS while cell delay grows by about 1.7, so a branch
# with long wires, balanced at FF, comes early at SS (the llr beat gate's port registers: 60 ps of wire, 71 ps early
# in run H0). A leaf more than CTS_SLOW_EARLY early at SS gets the pad count that best balances its offsets at both corners, in
# two rounds, since the first pad ahead of a leaf buffer on a slow edge sharpens it and adds well under a step.
for {set round 0} {$round < 2} {incr round} {
  set latency [register_latency clk]
  set slow_mean [lindex [dict get $latency slow] 0]
  set fast_mean [lindex [dict get $latency fast] 0]
  set slow_step [expr {$::env(CTS_DELAY_STEP) * $slow_mean / $fast_mean}]
  set slow_means [leaf_arrivals slow]
  set fast_means [leaf_arrivals fast]
  set nets 0
  set added 0
  dict for {net slow} $slow_means {
    set slow_offset [expr {$slow - $slow_mean}]
    if {$slow_offset >= -$::env(CTS_SLOW_EARLY)} continue
    set fast_offset [expr {[dict get $fast_means $net] - $fast_mean}]
    set count 0
    set worst [expr {max(-$slow_offset, abs($fast_offset))}]
    for {set trial 1} {$trial <= $::env(CTS_LEAF_PAD_MAX)} {incr trial} {
      set larger [expr {max(abs($slow_offset + $trial * $slow_step), abs($fast_offset + $trial * $::env(CTS_DELAY_STEP)))}]
      if {$larger < $worst} {
        set worst $larger
        set count $trial
      }
    }
    if {$count == 0} continue
    pad_leaf leaf_pad${padded} $net $count
    incr padded
    incr nets
    incr added $count
  }
  estimate_parasitics -placement
  puts "slow corner padding round $round: $added buffers on $nets nets"
  if {$nets == 0} break
}
report_tree $stream "leaves padded at the slow corner"

# scan chains again, leaf by leaf: flops on one leaf net launch and capture shift data on the same clock
# buffer, so that only the links between leaves can need hold buffers
set leaves [dict create clk {} axi_clk {}]
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set leaf [[$inst findITerm CLK] getNet]
  set port [clock_port $leaf]
  if {![dict exists $leaves $port]} {
    error "[$inst getName] is clocked from '$port'"
  }
  lassign [$inst getLocation] x y
  set flops [expr {[dict exists $leaves $port $leaf] ? [dict get $leaves $port $leaf] : {}}]
  lappend flops [list $x $y $inst]
  dict set leaves $port $leaf $flops
  [$inst findITerm SI] disconnect
  incr scan_flops
}

# leaves as single members at their centroid
proc leaf_members {leaves} {
  set members {}
  dict for {leaf flops} $leaves {
    set x [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 0}]] / double([llength $flops])}]
    set y [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 1}]] / double([llength $flops])}]
    lappend members [list $x $y [lmap flop [lsort -integer -index 1 $flops] {lindex $flop 2}]]
  }
  return $members
}

# clk leaves in sectors around the scan pins, and chain 16 on axi_clk out and back from its own pins
proc scan_pins {chain} {
  set block [ord::get_db_block]
  set apex {0 0}
  foreach name {scan_in scan_out} {
    set box [[$block findBTerm "$name\[$chain\]"] getBBox]
    set apex [list [expr {[lindex $apex 0] + [ord::dbu_to_microns [$box xMin]] / 2.0}] \
      [expr {[lindex $apex 1] + [ord::dbu_to_microns [$box yMin]] / 2.0}]]
  }
  return $apex
}
set chains [sector_chains [leaf_members [dict get $leaves clk]] [scan_pins 0] [expr {$::env(SCAN_CHAINS) - 1}]]
lappend chains [lindex [sector_chains [leaf_members [dict get $leaves axi_clk]] [scan_pins 16] 1] 0]
stitch_chains [lmap chain $chains {concat {*}[lmap member $chain {lindex $member 2}]}]

# buffers left driving nothing, once shift links moved
for {set round 0} {$round < 4} {incr round} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    set output "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "NULL"} continue
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
  puts "unloaded buffers removed: $removed"
  if {$removed == 0} break
}
puts "scan flops restitched: $scan_flops"
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement

# port budgets count from the mean arrival of the built tree
read_sdc constraints/$::env(DESIGN)_func.sdc
estimate_parasitics -placement
set timing $::env(REPORT_DIR)/7_cts.txt
set figures [open $timing w]

proc report_timing_figures {stream title} {
  puts $stream $title
  foreach corner {slow fast} {
    puts $stream [format "  %-5s setup wns %8.1f tns %10.1f   hold wns %8.1f tns %10.1f" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  flush $stream
}
report_timing_figures $figures "before repair"
if {[info exists ::env(CTS_STOP_BEFORE_REPAIR)]} {
  report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded -digits 1 >> $timing
  report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded -digits 1 >> $timing
  close $figures
  write_db $::env(FLOW_BUILD)/7_cts_before_repair.odb
  exit
}

# a buffer beside each input port with a failing path, since the resizer does not rebuffer a net that a port
# drives (run F: scan_in[0] reached its chain's first flop 320 um away over 349 ps of port net)
source $::env(FLOW_DIR)/port_buffers.tcl
puts "port buffers [buffer_failing_inputs $::env(PORT_BUFFER_CELL)]"

# setup, then hold with a margin; hold binds at the fast corner
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set hold_buffers [expr {[llength [$block getInsts]] - $before}]
detailed_placement -max_displacement {2000 400}
check_placement -verbose
estimate_parasitics -placement
report_timing_figures $figures "after repair"

set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts $figures [format "cells %d, area %.0f um2, slvt %.1f%%" $cells $area [expr {100.0 * $slvt / $cells}]]
close $figures
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -digits 1 >> $timing
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

report_tree $stream "after repair"

# port registers against the mean arrival of their clock, the window that sign-off's port skew judges
set port_registers {}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk axi_clk scan_en}} {
    lappend inputs $port
  }
}
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  if {[get_property $pin is_port]} continue
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[$inst findITerm CLK] ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
    dict set port_registers $inst 1
  }
}
foreach corner {slow fast} {
  set means [dict create clk [lindex [dict get [register_latency clk] $corner] 0] \
    axi_clk [lindex [dict get [register_latency axi_clk] $corner] 0]]
  set early 0.0
  set late 0.0
  foreach inst [dict keys $port_registers] {
    set iterm [$inst findITerm CLK]
    set offset [expr {[pin_arrival $iterm $corner] - [dict get $means [clock_port [$iterm getNet]]]}]
    set early [expr {min($early, $offset)}]
    set late [expr {max($late, $offset)}]
  }
  puts $stream [format "  %-6s port registers %d, %.1f to +%.1f ps from their clock's mean" $corner \
    [dict size $port_registers] $early $late]
}
puts $stream "hold buffers $hold_buffers"
close $stream
puts [exec cat $report]
puts [exec head -8 $timing]

global_connect
write_db $::env(FLOW_BUILD)/7_cts.odb
