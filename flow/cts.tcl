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
    set latest [expr {[lindex [dict get $clk $corner] 0] - [lindex [dict get $macros $corner] 2]}]
    puts $stream [format "  %-6s macro lead %.1f ps, %.1f ps at the latest pin, axi_clk minus clk %.1f ps" $corner $lead \
      $latest $balance]
  }
  flush $stream
}

source $::env(FLOW_DIR)/scan.tcl

# macro clock pins come off the register tree; they get an early branch of their own below the root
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

# items {x y payload}: halves of equal count across the longer side, until a part has at most limit items
# within span um (half perimeter), or no more than minimum within twice the span
proc bisect {items limit span {minimum 1}} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $items]
  if {$count <= 1 || ($count <= $limit && $width + $height <= $span) ||
      ($count <= $minimum && $width + $height <= 2 * $span)} {
    return [list $items]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit $span $minimum] \
    [bisect [lrange $sorted $half end] $limit $span $minimum]]
}

# With CTS_CLUSTER_MERGE 1, a cluster of fewer than CTS_CLUSTER_MIN sinks joins the cluster of the same driver
# whose centroid is nearest within twice CTS_CLUSTER_SPAN, while the two hold no more than limit + CTS_CLUSTER_MIN sinks: a clone gate driving
# one flop arrives up to 24 ps before the register mean at FF, and no size of gate slows it (trials o and q)
proc merge_small {groups limit} {
  if {!$::env(CTS_CLUSTER_MERGE)} {
    return $groups
  }
  set minimum $::env(CTS_CLUSTER_MIN)
  set kept {}
  while {1} {
    set small -1
    for {set i 0} {$i < [llength $groups]} {incr i} {
      if {[llength [lindex $groups $i]] < $minimum} {
        set small $i
        break
      }
    }
    if {$small < 0} {
      return [concat $groups $kept]
    }
    set group [lindex $groups $small]
    set groups [lreplace $groups $small $small]
    lassign [centroid $group] x y
    set best -1
    set nearest Inf
    for {set i 0} {$i < [llength $groups]} {incr i} {
      if {[llength [lindex $groups $i]] + [llength $group] > $limit + $minimum} continue
      lassign [centroid [lindex $groups $i]] gx gy
      set distance [expr {abs($gx - $x) + abs($gy - $y)}]
      if {$distance < $nearest && $distance <= 2 * $::env(CTS_CLUSTER_SPAN)} {
        set nearest $distance
        set best $i
      }
    }
    if {$best < 0} {
      lappend kept $group
    } else {
      lset groups $best [concat [lindex $groups $best] $group]
    }
  }
}

proc centroid {items} {
  set count [expr {double([llength $items])}]
  return [list [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / $count}]]
}

# a point inside a macro or its halo moves to the nearest side
proc off_macros {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set left [expr {[ord::dbu_to_microns [$box xMin]] - 1.5}]
    set right [expr {[ord::dbu_to_microns [$box xMax]] + 1.5}]
    set bottom [expr {[ord::dbu_to_microns [$box yMin]] - 1.5}]
    set top [expr {[ord::dbu_to_microns [$box yMax]] + 1.5}]
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
    set moves [lsort -real -index 0 [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
      [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]]
    lassign [lindex $moves 0] distance x y
  }
  return [list $x $y]
}

proc location {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# buffers placed by hand; detailed placement legalizes them later
proc add_buffer {name master input x y} {
  set block [ord::get_db_block]
  lassign [off_macros $x $y] x y
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  if {$input ne ""} {
    [$inst findITerm A] connect $input
  }
  [$inst findITerm Y] connect $output
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $output
}

proc drive {net iterms} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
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

# cluster drivers: each gate cloned for every cluster of its flops and placed at it, and one buffer for every
# cluster of ungated flops, so that every flop sits exactly one driver below the tree
set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
set scan_leaves [scan_enable_leaves $block]
set scan_added [dict create]
set drivers [dict create clk {} axi_clk {}]
set ungated [dict create clk {} axi_clk {}]
set gates 0
set clones 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set iterm [$inst findITerm CLK]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} continue
    set port [clock_port [$iterm getNet]]
    if {$port ni {clk axi_clk}} {
      error "[$inst getName] is clocked from '$port'"
    }
    dict lappend ungated $port [concat [location $iterm] [list $iterm]]
    continue
  }
  if {![string match ICG* $master]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  set limit [expr {$port eq "axi_clk" ? $::env(AXI_CLUSTER_SINKS) : $::env(CTS_CLUSTER_SINKS)}]
  set output [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend sinks [concat [location $iterm] [list $iterm]]
    }
  }
  incr gates
  $inst swapMaster $gate_master
  set index 0
  foreach group [merge_small [bisect $sinks $limit $::env(CTS_CLUSTER_SPAN) $::env(CTS_CLUSTER_MIN)] $limit] {
    lassign [centroid $group] x y
    if {$index == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block $gate_master "[$inst getName]_clone$index"]
      set net [odb::dbNet_create $block "[$output getName]_clone$index"]
      $net setSigType CLOCK
      foreach pin {ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$gate findITerm GCLK] connect $net
      drive $net [lmap sink $group {lindex $sink 2}]
      incr clones
    }
    $gate setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $gate setPlacementStatus PLACED
    connect_test_enable $gate scan_leaves scan_added
    dict lappend drivers $port [list $x $y [$gate findITerm CLK]]
    incr index
  }
}
set cluster_buffers 0
dict for {port sinks} $ungated {
  set limit [expr {$port eq "axi_clk" ? $::env(AXI_CLUSTER_SINKS) : $::env(CTS_CLUSTER_SINKS)}]
  foreach group [merge_small [bisect $sinks $limit $::env(CTS_CLUSTER_SPAN) $::env(CTS_CLUSTER_MIN)] $limit] {
    lassign [centroid $group] x y
    set net [add_buffer ${port}_cluster$cluster_buffers $::env(CTS_CLUSTER_BUFFER) "" $x $y]
    drive $net [lmap sink $group {lindex $sink 2}]
    dict lappend drivers $port [list $x $y [[[$net getFirstOutput] getInst] findITerm A]]
    incr cluster_buffers
  }
}
puts "clock gates: $gates, clones added: $clones, cluster buffers: $cluster_buffers, scan_en leaves: [llength $scan_leaves]"

# one tree level: members {x y input} in groups, a buffer at each group's centroid
proc tree_level {name members limit span master} {
  set nodes {}
  set index 0
  foreach group [bisect $members $limit $span] {
    lassign [centroid $group] x y
    set net [add_buffer ${name}_$index $master "" $x $y]
    drive $net [lmap member $group {lindex $member 2}]
    set inst [[$net getFirstOutput] getInst]
    lassign [location [$inst findITerm A]] x y
    lappend nodes [list $x $y [$inst findITerm A]]
    incr index
  }
  return $nodes
}

# repeaters every span um along an L from (x0, y0) to (x1, y1), vertical leg first, none at the ends
proc repeat {name net x0 y0 x1 y1 span master} {
  set vertical [expr {abs($y1 - $y0)}]
  set length [expr {$vertical + abs($x1 - $x0)}]
  set count [expr {int(ceil($length / $span)) - 1}]
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / ($count + 1)}]
    if {$along <= $vertical} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $vertical)}]
      set y $y1
    }
    set net [add_buffer ${name}_$index $master $net $x $y]
  }
  return $net
}

# register tree of clk: local buffers over the cluster drivers, taps over the locals, then the trunk's levels
set core [$block getCoreArea]
set core_y [expr {[ord::dbu_to_microns [$core yMin]] + 1.0}]
set levels {}
set nodes [dict get $drivers clk]
set depth [llength $::env(CTS_LEVEL_FANOUTS)]
foreach fanout $::env(CTS_LEVEL_FANOUTS) master $::env(CTS_LEVEL_BUFFERS) {
  set name [lindex {local tap} [expr {[llength $levels] / 2}]]
  if {$name eq ""} {
    set name trunk[expr {$depth - 1 - [llength $levels] / 2}]
  }
  set nodes [tree_level clk_$name $nodes $fanout Inf $master]
  lappend levels $name [llength $nodes]
}
if {[llength $nodes] != 1} {
  error "clk tree ends in [llength $nodes] nodes; CTS_LEVEL_FANOUTS needs another level"
}
set clk_net [[$block findBTerm clk] getNet]
set clk_x [ord::dbu_to_microns [[[$block findBTerm clk] getBBox] xMin]]
set root [add_buffer clk_root $::env(CTS_TRUNK_BUFFER) $clk_net $clk_x $core_y]
lassign [lindex $nodes 0] top_x top_y top_input
set trunk [repeat clk_trunk_repeater $root $clk_x $core_y $top_x $top_y $::env(CTS_TRUNK_SPAN) $::env(CTS_TRUNK_BUFFER)]
drive $trunk [list $top_input]
puts "clk register tree: [llength [dict get $drivers clk]] cluster drivers, levels $levels"

proc pin_arrival {iterm corner} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {1e12 * [dict get $arrival [lindex [dict keys $arrival] 0] $corner]}]
}

proc output_pin {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
}

proc input_pin {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc insts_named {pattern} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend insts $inst
    }
  }
  return $insts
}

# drivers from the one on the port's net down to inst
proc driver_chain {inst port_net} {
  set chain [list $inst]
  while {[[input_pin $inst] getNet] ne $port_net} {
    set inst [[[[input_pin $inst] getNet] getFirstOutput] getInst]
    set chain [linsert $chain 0 $inst]
  }
  return $chain
}

# the macro branch's own root beside the clk pin, for the farthest macro pins
set macro_root [add_buffer clk_macro_root $::env(MACRO_TREE_BUFFER) $clk_net $clk_x $core_y]

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement
set register_mean [lindex [dict get [register_latency clk] fast] 0]

# axi_clk: its root and trunk repeaters copy the clk trunk's, stage for stage with the same cells and wire, while
# the clk stage drives 40 um or more towards the tap nearest the axi_clk registers. Below them a binary tree over
# the axi_clk cluster drivers has as many levels as the clk trunk has left to its taps, plus the locals, so that
# every axi_clk flop is as many stages from its pin as a clk flop, and no stage drives a single load on short wire.
lassign [centroid [dict get $drivers axi_clk]] axi_x axi_y
set nearest Inf
foreach inst [insts_named clk_tap_*] {
  lassign [location [input_pin $inst]] x y
  set distance [expr {abs($x - $axi_x) + abs($y - $axi_y)}]
  if {$distance < $nearest} {
    set nearest $distance
    set tap $inst
  }
}
set chain [driver_chain $tap $clk_net]
set copied 0
foreach inst [lrange $chain 0 end-1] next [lrange $chain 1 end] {
  lassign [location [output_pin $inst]] x y
  lassign [location [input_pin $next]] next_x next_y
  if {abs($x - $next_x) + abs($y - $next_y) < 40.0} break
  incr copied
}
set levels_below [expr {[llength $chain] - $copied + 1}]
set nodes [dict get $drivers axi_clk]
set limit [expr {max(2, int(ceil([llength $nodes] / (2.0 ** ($levels_below - 1)))))}]
for {set level 0} {$level < $levels_below} {incr level} {
  set name [lindex {axi_clk_local axi_clk_tap} $level]
  if {$name eq ""} {
    set name axi_clk_trunk[expr {$copied + $levels_below - 1 - $level}]
  }
  set master [lindex $::env(CTS_LEVEL_BUFFERS) [expr {min($level, [llength $::env(CTS_LEVEL_BUFFERS)] - 1)}]]
  set nodes [tree_level $name $nodes [expr {$level == 0 ? $limit : 2}] Inf $master]
}
set axi_port [$block findBTerm axi_clk]
set axi_net [$axi_port getNet]
set axi_pin_x [ord::dbu_to_microns [[$axi_port getBBox] xMin]]
set ::mirrors {}
set index 0
foreach inst [lrange $chain 0 [expr {$copied - 1}]] {
  lassign [location [input_pin $inst]] x y
  if {$index == 0} {
    set x $axi_pin_x
  }
  set axi_net [add_buffer axi_clk_trunk$index [[$inst getMaster] getName] $axi_net [expr {$x + 1.0}] $y]
  dict set ::mirrors [[$axi_net getFirstOutput] getInst] $inst
  incr index
}
drive $axi_net [lmap node $nodes {lindex $node 2}]
puts "axi_clk tree: [llength [dict get $drivers axi_clk]] cluster drivers, $copied stages copied from clk's trunk, \
  $levels_below binary levels below"

# macro branch: the pins in groups of at most two within MACRO_GROUP_SPAN um, each group driven by a buffer of
# its own beside them, which hangs on the trunk node from which it comes closest to MACRO_CLOCK_LEAD ahead of the
# register mean at FF, counting MACRO_STAGE_DELAY for each repeater every MACRO_TREE_SPAN um and for the driver
set macro_pins {}
foreach iterm $macro_clock_pins {
  set box [$iterm getBBox]
  lappend macro_pins [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] $iterm]
}
set taps {}
foreach inst [concat [insts_named clk_macro_root] [insts_named clk_root] [insts_named clk_trunk*]] {
  lappend taps [concat [location [output_pin $inst]] [list $inst [pin_arrival [output_pin $inst] fast]]]
}
set target [expr {$register_mean - $::env(MACRO_CLOCK_LEAD)}]

# With MACRO_MIRROR 1 a group does not load the register tree: the chosen node's chain from clk_root is copied
# stage for stage, same cells at the same places, from clk_macro_root down, and the group hangs on the copy.
# Groups share the copies of common stages. Macro groups hung on trunk nodes loaded those nets unevenly (one
# clk_trunk3 net with five groups spanned 194 um, and its two trunk4 nodes arrived 8 to 16 ps after the rest).
set ::macro_copies [dict create]
set ::macro_hangs [dict create]
proc macro_mirror_net {inst clk_net} {
  set name [$inst getName]
  if {$name in {clk_root clk_macro_root}} {
    return [[output_pin [[ord::get_db_block] findInst clk_macro_root]] getNet]
  }
  if {[dict exists $::macro_copies $name]} {
    return [dict get $::macro_copies $name]
  }
  set parent [[[[input_pin $inst] getNet] getFirstOutput] getInst]
  set input [macro_mirror_net $parent $clk_net]
  lassign [location [input_pin $inst]] x y
  set net [add_buffer clk_macro_copy_$name [[$inst getMaster] getName] $input [expr {$x + 1.0}] $y]
  dict set ::macro_copies $name $net
  return $net
}

set index 0
foreach group [bisect $macro_pins 2 $::env(MACRO_GROUP_SPAN)] {
  lassign [centroid $group] group_x group_y
  set best ""
  set closest Inf
  foreach tap $taps {
    lassign $tap x y inst arrival
    set stages [expr {max(1, int(ceil((abs($x - $group_x) + abs($y - $group_y)) / $::env(MACRO_TREE_SPAN))))}]
    set estimate [expr {$arrival + $stages * $::env(MACRO_STAGE_DELAY)}]
    if {abs($estimate - $target) < $closest} {
      set closest [expr {abs($estimate - $target)}]
      set best $tap
    }
  }
  lassign $best x y inst
  set hang [expr {$::env(MACRO_MIRROR) ? [macro_mirror_net $inst $clk_net] : [[output_pin $inst] getNet]}]
  set net [repeat clk_macro${index}_repeater $hang $x $y $group_x $group_y \
    $::env(MACRO_TREE_SPAN) $::env(MACRO_TREE_BUFFER)]
  set driver [add_buffer clk_macro${index}_driver $::env(MACRO_TREE_BUFFER) $net $group_x $group_y]
  drive $driver [lmap item $group {lindex $item 2}]
  foreach iterm [$hang getITerms] {
    if {[$iterm isInputSignal] && [string match clk_macro${index}_* [[$iterm getInst] getName]]} {
      dict set ::macro_hangs $index [list $inst [$iterm getInst]]
    }
  }
  set names [lmap item $group {
    string cat [[[lindex $item 2] getInst] getName] / [[[lindex $item 2] getMTerm] getName]
  }]
  puts "macro group $index: [join $names {, }] on [$inst getName]"
  incr index
}

foreach {port roots} {clk {clk_root clk_macro_root} axi_clk {axi_clk_trunk0 axi_clk_local_0}} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[$iterm getInst] getName] ni $roots} {
      error "$port drives [[$iterm getInst] getName] besides its roots"
    }
  }
}
global_connect
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement
report_tree $stream "tree as built"
if {[info exists ::env(CTS_STOP_AS_BUILT)]} {
  write_db $::env(FLOW_BUILD)/7_cts_built.odb
  exit
}

# mean flop arrival below a cluster driver
proc flop_mean {inst corner} {
  set times {}
  foreach iterm [[[output_pin $inst] getNet] getITerms] {
    if {![$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend times [pin_arrival $iterm $corner]
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# sizes of one family in order of drive
proc sizes {master} {
  set flavour [lindex [split $master _] end]
  if {[string match ICG* $master]} {
    set family {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
  } else {
    set family {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f BUFx24}
  }
  return [lmap size $family {string cat $size _ASAP7_75t_ $flavour}]
}

# one size step towards the target, faster when late; a cell whose output slew at SS would pass CTS_MAX_SLEW
# stays or grows, since sign-off holds clock pins to 60 ps at TT. Returns the old masters of the cells moved.
proc trim {arrivals targets} {
  set moved {}
  dict for {inst arrival} $arrivals {
    set target [dict get $targets $inst]
    set master [[$inst getMaster] getName]
    set family [sizes $master]
    set index [lsearch -exact $family $master]
    set pin [get_pins [$inst getName]/[[[output_pin $inst] getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if {($arrival > $target + $::env(CTS_TRIM_TOLERANCE) || $slew > $::env(CTS_MAX_SLEW))
        && $index < [llength $family] - 1} {
      incr index
    } elseif {$arrival < $target - $::env(CTS_TRIM_TOLERANCE) && $slew < 0.8 * $::env(CTS_MAX_SLEW) && $index > 0} {
      incr index -1
    } else {
      continue
    }
    dict set moved $inst $master
    $inst swapMaster [[ord::get_db] findMaster [lindex $family $index]]
  }
  return $moved
}

# trim from the taps down: taps and locals towards their level's mean output arrival at FF, locals also by the
# mean arrival of the flops below them (local_flops), and cluster drivers towards the clk register mean, macro
# drivers towards the macro lead, by their latest pin. A step that leaves a cell further from
# the target than before is taken back, so that the rounds cannot swing.
proc level_arrivals {level} {
  sta::worst_slack -max
  set arrivals {}
  switch $level {
    tap - local - trunk3 - trunk4 {
      foreach inst [concat [insts_named clk_${level}_*] [insts_named axi_clk_${level}_*]] {
        dict set arrivals $inst [pin_arrival [output_pin $inst] fast]
      }
    }
    cluster {
      foreach inst [[ord::get_db_block] getInsts] {
        if {[string match *_cluster* [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} {
          dict set arrivals $inst [flop_mean $inst fast]
        }
      }
    }
    local_flops {
      foreach inst [concat [insts_named clk_local_*] [insts_named axi_clk_local_*]] {
        set times {}
        foreach iterm [[[output_pin $inst] getNet] getITerms] {
          if {[$iterm isOutputSignal]} continue
          set driver [$iterm getInst]
          foreach sink [[[output_pin $driver] getNet] getITerms] {
            if {![$sink isOutputSignal] && [string match SDFH* [[[$sink getInst] getMaster] getName]]} {
              lappend times [pin_arrival $sink fast]
            }
          }
        }
        if {[llength $times] > 0} {
          dict set arrivals $inst [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        }
      }
    }
    mirror {
      foreach inst [dict keys $::mirrors] {
        dict set arrivals $inst [pin_arrival [output_pin $inst] fast]
      }
    }
    macro {
      foreach inst [insts_named clk_macro*_driver] {
        foreach iterm [[[output_pin $inst] getNet] getITerms] {
          if {![$iterm isOutputSignal]} {
            set arrival [pin_arrival $iterm fast]
            if {![dict exists $arrivals $inst] || $arrival > [dict get $arrivals $inst]} {
              dict set arrivals $inst $arrival
            }
          }
        }
      }
    }
  }
  return $arrivals
}

proc level_targets {level arrivals} {
  set register_mean [lindex [dict get [register_latency clk] fast] 0]
  switch $level {
    tap - local - trunk3 - trunk4 {
      set target [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    }
    cluster - local_flops {
      set target $register_mean
    }
    macro {
      set target [expr {$register_mean - $::env(MACRO_CLOCK_LEAD)}]
    }
    mirror {
      return [dict map {inst arrival} $arrivals {
        pin_arrival [output_pin [dict get $::mirrors $inst]] fast
      }]
    }
  }
  return [dict map {inst arrival} $arrivals {set target}]
}

proc trim_level {level} {
  for {set round 0} {$round < $::env(CTS_TRIM_ROUNDS)} {incr round} {
    set before [level_arrivals $level]
    set moved [trim $before [level_targets $level $before]]
    estimate_parasitics -placement
    set after [level_arrivals $level]
    set targets [level_targets $level $after]
    set reverted 0
    dict for {inst master} $moved {
      set target [dict get $targets $inst]
      if {abs([dict get $after $inst] - $target) > abs([dict get $before $inst] - $target)} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr reverted
      }
    }
    if {$reverted > 0} {
      estimate_parasitics -placement
    }
    puts [format "trim %s round %d: %d of %d resized, %d taken back" $level $round [dict size $moved] \
      [dict size $before] $reverted]
    if {[dict size $moved] == $reverted} break
  }
}

# each cluster driver moves to the local within CTS_REGROUP_RADIUS um, of its own clock, from which its flops come
# closest to the register mean at FF, while that local drives fewer than CTS_REGROUP_LOADS
proc regroup_clusters {} {
  sta::worst_slack -max
  set target [lindex [dict get [register_latency clk] fast] 0]
  set limit $::env(CTS_REGROUP_LOADS)
  set locals {}
  foreach inst [concat [insts_named clk_local_*] [insts_named axi_clk_local_*]] {
    set net [[output_pin $inst] getNet]
    dict set locals $inst [list {*}[location [output_pin $inst]] [pin_arrival [output_pin $inst] fast] \
      [expr {[llength [$net getITerms]] - 1}]]
  }
  set moved 0
  dict for {local figures} $locals {
    foreach iterm [[[output_pin $local] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      lassign [location $iterm] x y
      set delay [expr {[flop_mean $driver fast] - [lindex [dict get $locals $local] 2]}]
      set best $local
      set error [expr {abs([lindex [dict get $locals $local] 2] + $delay - $target)}]
      set prefix [string match axi_clk* [$local getName]]
      dict for {other values} $locals {
        lassign $values other_x other_y arrival loads
        if {[string match axi_clk* [$other getName]] != $prefix || $loads >= $limit} continue
        if {abs($other_x - $x) + abs($other_y - $y) > $::env(CTS_REGROUP_RADIUS)} continue
        if {abs($arrival + $delay - $target) < $error - 1.0} {
          set error [expr {abs($arrival + $delay - $target)}]
          set best $other
        }
      }
      if {$best eq $local} continue
      $iterm disconnect
      $iterm connect [[output_pin $best] getNet]
      dict set locals $best [lreplace [dict get $locals $best] 3 3 [expr {[lindex [dict get $locals $best] 3] + 1}]]
      dict set locals $local [lreplace [dict get $locals $local] 3 3 [expr {[lindex [dict get $locals $local] 3] - 1}]]
      incr moved
    }
  }
  estimate_parasitics -placement
  return $moved
}

foreach level $::env(CTS_TRIM_LEVELS) {
  trim_level $level
}
puts "cluster drivers moved to another local: [regroup_clusters]"
foreach level $::env(CTS_TRIM_AFTER_REGROUP) {
  trim_level $level
}

# With MACRO_MIRROR, a macro group whose latest pin leads the register mean at FF by less than MACRO_LEAD_MIN
# hangs one stage higher, on the copy of its node's parent, up to clk_macro_root; copies left without loads go.
# The chosen node comes from an estimate, and the far record groups came out late by up to 26 ps (trial n).
proc prune_copy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inst [[$net getFirstOutput] getInst]
  if {![string match clk_macro_copy_* [$inst getName]]} return
  set input [[input_pin $inst] getNet]
  dict unset ::macro_copies [string range [$inst getName] [string length clk_macro_copy_] end]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  prune_copy $input
}
if {$::env(MACRO_MIRROR)} {
  for {set round 0} {$round < 3} {incr round} {
    sta::worst_slack -max
    set mean [lindex [dict get [register_latency clk] fast] 0]
    set raised 0
    dict for {index hang} $::macro_hangs {
      lassign $hang node head
      set latest -Inf
      foreach iterm [[[output_pin [$block findInst clk_macro${index}_driver]] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          set latest [expr {max($latest, [pin_arrival $iterm fast])}]
        }
      }
      if {$mean - $latest >= $::env(MACRO_LEAD_MIN) || [$node getName] in {clk_root clk_macro_root}} continue
      set parent [[[[input_pin $node] getNet] getFirstOutput] getInst]
      set net [macro_mirror_net $parent $clk_net]
      set iterm [input_pin $head]
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      prune_copy $old
      dict set ::macro_hangs $index [list $parent $head]
      puts [format "macro group %d: lead %.1f ps at its latest pin, raised to %s" $index [expr {$mean - $latest}] \
        [$parent getName]]
      incr raised
    }
    if {$raised == 0} break
    detailed_placement -max_displacement {2000 400}
    estimate_parasitics -placement
    trim_level macro
  }
}

# lvt clock buffers, also where earlier repair put an slvt one on a clock net; the macro branch keeps its own
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(BUF|INV)\w+_ASAP7_75t_SL$} [$master getName]] || [string match clk_macro* [$inst getName]]} continue
  set input [sta::find_pin "[$inst getName]/A"]
  if {$input ne "" && [sta::is_clock $input]} {
    $inst swapMaster [[ord::get_db] findMaster [regsub {_SL$} [$master getName] _L]]
  }
}

detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement
report_tree $stream "trimmed tree"

# nets above the taps, with their lengths
foreach inst [$block getInsts] {
  if {![regexp {^(clk_root|clk_trunk|clk_macro|axi_clk_trunk|axi_clk_tap)} [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set box [$net getTermBBox]
  puts $stream [format "  trunk net %-28s %-22s %3d loads %6.1f um" [$net getName] [[$inst getMaster] getName] \
    [expr {[llength [$net getITerms]] - 1}] [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]]
}
flush $stream

if {[info exists ::env(CTS_STOP_AFTER_TREE)]} {
  write_db $::env(FLOW_BUILD)/7_cts_tree.odb
  close $stream
  puts [exec cat $report]
  exit
}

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
source $::env(FLOW_DIR)/hold_repair.tcl
repair_hold $::env(HOLD_SLACK_MARGIN)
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
