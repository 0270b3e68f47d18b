# timing ECO on the routed database: repair on extracted parasitics, place only new and resized cells, and
# route again only the nets whose pins changed
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib [concat $::env(LIBERTY_LVT) $::env(LIBERTY_SLVT) $::env(LIBERTY_MACROS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(LIBERTY_FAST_LVT) $::env(LIBERTY_FAST_SLVT) $::env(LIBERTY_MACROS)] {
  read_liberty -corner fast $lib
}
read_db $::env(FLOW_BUILD)/9_detail_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN)_func.sdc
set_routing_layers -signal $::env(ROUTING_LAYER_MIN)-$::env(ROUTING_LAYER_MAX) \
  -clock $::env(CTS_ROUTING_LAYER_MIN)-$::env(ROUTING_LAYER_MAX)
set_dont_use $::env(RESIZER_DONT_USE)
source $::env(FLOW_DIR)/port_buffers.tcl
set port_buffer_cell $::env(PORT_BUFFER_CELL)
set block [ord::get_db_block]
set report $::env(REPORT_DIR)/10_eco.txt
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

# the database as it stands is extracted in a session of its own (flow/extract.tcl): extracting it here drops the
# router's patches, and the first ECO round's detailed route then met millions of markers (run H)
proc extract {name} {
  set database $::env(FLOW_BUILD)/10_eco_extract.odb
  write_db $database
  set ::env(EXTRACT_DB) $database
  set ::env(EXTRACT_SPEF) $name
  exec openroad -threads $::env(NUM_THREADS) -no_init -no_splash -exit $::env(FLOW_DIR)/extract.tcl \
    >> $::env(FLOW_BUILD)/logs/10_eco_extract.log 2>@1
  file delete $database
  read_spef -corner slow $name
  read_spef -corner fast $name
}

extract $::env(FLOW_BUILD)/10_eco_before.spef
report_timing_figures $stream "before the ECO, extracted parasitics"

# cells as they stand: name, master and origin
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
}

# The router can stop with DRT-1231 (a pin without an access point) on nets that the round did not touch. The nets
# named in its message lose their wires too and the route runs again; after three tries every signal wire goes and the
# router draws them all from the guides.
proc route_eco_nets {block stream} {
  for {set try 1} {$try <= 4} {incr try} {
    if {![catch {detailed_route -output_drc $::env(REPORT_DIR)/10_eco_drc.rpt \
        -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1} message]} {
      return
    }
    if {![string match "*DRT-1231*" $message] || $try == 4} {
      error "detailed_route: $message"
    }
    set nets {}
    if {$try < 3} {
      foreach token [regexp -all -inline {[^\s(){}',]+} $message] {
        set iterm [$block findITerm $token]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
        set net [$block findNet $token]
        if {$net ne "NULL"} {
          lappend nets $net
        }
      }
    }
    if {$nets eq {}} {
      foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
          lappend nets $net
        }
      }
    }
    set destroyed 0
    foreach net [lsort -unique $nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    puts $stream "detailed route stopped ($message); $destroyed more nets lose their wires, try [expr {$try + 1}]"
    flush $stream
    if {$destroyed == 0 && $try >= 3} {
      error "detailed_route: $message"
    }
  }
}

set locked {}
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set setup_wns [tcl::mathfunc::min [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -max]]
  set hold_wns [tcl::mathfunc::min [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]
  if {$setup_wns >= 0 && $hold_wns >= 0} break

  global_route -start_incremental
  if {$round == 1} {
    puts $stream "port buffers: [buffer_failing_inputs $port_buffer_cell]"
  }
  if {$setup_wns < 0} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_gate_cloning
  }
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

  # only new and resized cells move
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement -max_displacement {2000 400}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set locked {}

  # nets on any pin of a changed or moved cell lose their wires; the router draws them again
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] {*}[$inst getOrigin]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts $stream "round $round: [llength $changed] new or resized cells, [dict size $nets] nets to route again"
  global_route -end_incremental
  route_eco_nets $block $stream
  global_connect
  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
  }
  extract $::env(FLOW_BUILD)/10_eco_round$round.spef
  report_timing_figures $stream "after round $round, extracted parasitics"
}

set markers 0
if {[file exists $::env(REPORT_DIR)/10_eco_drc.rpt]} {
  set markers [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $::env(REPORT_DIR)/10_eco_drc.rpt]]]
}
puts $stream "router violations $markers"
close $stream
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
puts [exec cat $report]
write_db $::env(FLOW_BUILD)/10_eco.odb
