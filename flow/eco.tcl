# timing ECO on the routed database: repair on extracted parasitics, place only new and resized cells, and
# route again only the nets whose pins changed
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
# typical too, since sign-off judges hold at TT as well
define_corners slow typical fast
foreach lib [concat $::env(LIBERTY_LVT) $::env(LIBERTY_SLVT) $::env(LIBERTY_MACROS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(LIBERTY_TYPICAL_LVT) $::env(LIBERTY_TYPICAL_SLVT) $::env(LIBERTY_MACROS)] {
  read_liberty -corner typical $lib
}
foreach lib [concat $::env(LIBERTY_FAST_LVT) $::env(LIBERTY_FAST_SLVT) $::env(LIBERTY_MACROS)] {
  read_liberty -corner fast $lib
}
read_db $::env(FLOW_BUILD)/9_detail_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1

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
  foreach corner {slow typical fast} {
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
  foreach corner {slow typical fast} {
    read_spef -corner $corner $name
  }

  # The port budgets count from the mean clock arrival when the SDC is read, so it is read on the first
  # extraction; read on the bare database, they came out about 100 ps early at FF. It is read once only, since a
  # second read_sdc in one session was followed by a crash in the timer's update. The enable is left free, so that
  # the shift paths into SI get hold repair and its own net a buffer tree; held low, the resizer saw neither, and
  # sign-off found up to 450 ps of slew on the SE pins (run H0).
  if {![info exists ::constrained]} {
    read_sdc constraints/$::env(DESIGN)_func.sdc
    unset_case_analysis [get_ports scan_en]
    set ::constrained 1
  }
}

extract $::env(FLOW_BUILD)/10_eco_before.spef
report_timing_figures $stream "before the ECO, extracted parasitics"

# cells as they stand: name, master and origin
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
}

# The router can stop with DRT-1231 (a pin without an access point) on nets that the round did not touch. The pins
# are named only in its output, not in the Tcl error, so the output is kept in a file and read back; the nets on those
# pins lose their wires too and the route runs again. Where no pin can be read, every signal wire goes at the third
# try and the router draws them all from the guides.
# the router's markers in 10_eco_drc.rpt as {type net}, one entry for each net that a marker names
proc route_markers {} {
  set file $::env(REPORT_DIR)/10_eco_drc.rpt
  if {![file exists $file]} {
    return {}
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set markers {}
  set type ""
  foreach line [split $text \n] {
    if {[regexp {^\s*violation type:\s*(\S+)} $line -> type]} continue
    if {[regexp {^\s*srcs:} $line]} {
      foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
        lappend markers [list $type $name]
      }
    }
  }
  return $markers
}

proc route_eco_nets {block stream} {
  set output $::env(FLOW_BUILD)/logs/10_eco_route.log
  for {set try 1} {$try <= 4} {incr try} {
    utl::teeFileBegin $output
    set failed [catch {detailed_route -output_drc $::env(REPORT_DIR)/10_eco_drc.rpt \
      -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1} message]
    utl::teeFileEnd
    if {!$failed} {
      # Markers that the route leaves: the signal nets that they name lose their wires and are drawn again from
      # their guides, at most twice. Run N's one ECO route left two M6 spacing markers between the VSS strap and
      # two signal nets, which sign-off's routing check fails.
      set markers [route_markers]
      if {$markers eq {} || $try >= 3} {
        return
      }
      set destroyed 0
      foreach name [lsort -unique [lmap marker $markers {lindex $marker 1}]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr destroyed
        }
      }
      puts $stream "detailed route left [llength $markers] markers; $destroyed nets on them lose their wires, try [expr {$try + 1}]"
      flush $stream
      if {$destroyed == 0} {
        return
      }
      continue
    }
    if {![string match "*DRT-1231*" $message] || $try == 4} {
      error "detailed_route: $message"
    }
    set channel [open $output]
    set text [read $channel]
    close $channel
    set nets {}
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      set slash [string last / $pin]
      set inst_name [string range $pin 0 [expr {$slash - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL"} {
        puts $stream "DRT-1231 names $pin, which is not in the database"
        continue
      }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    if {$nets eq {} && $try >= 3} {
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

# A buffer between each port and the logic: the chains' last flops drove scan_out straight (run H0), and the global
# route's setup repair took the buffers of 18 inputs away (run I). An output's buffer sits by its driver, since one
# at the port left the flop to drive the whole distance (run I: 516 ps of slew at SS).
proc buffer_bare_ports {block buffer_cell} {
  set core [$block getCoreArea]
  set inside [ord::microns_to_dbu 3.0]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set bare 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {$input && [$iterm isInputSignal] && ![regexp {^(BUF|HB)} $master]} {
        set bare 1
      }
      if {!$input && [$iterm isOutputSignal]} {
        set driver $iterm
        if {![regexp {^(BUF|INV|HB|TIE)} $master]} {
          set bare 1
        }
      }
    }
    if {!$bare} continue

    if {$input} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inside), [$core xMax] - $inside)}]
      set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inside), [$core yMax] - $inside)}]
      insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_port_buffer_$count -net_name eco_port_net_$count
    } else {
      set box [[$driver getInst] getBBox]
      insert_buffer -buffer_cell $buffer_cell -load_pins [get_ports [$bterm getName]] \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name eco_port_buffer_$count -net_name eco_port_net_$count
    }
    puts "port buffer $count on [$bterm getName]"
    incr count
  }
  return $count
}

# Useful skew: the flops of a leaf net that fail setup get delay buffers ahead of their clock pins, as far as the
# paths that they launch allow. Run I's bank write registers missed setup by 73 ps at SS after repair, while their
# paths into the bank macros had 260 ps to spare; the hold repair that follows mends what the later clock costs.
# flops that capture from an input port or launch to an output port; their leaves stay as built, since
# sign-off's port skew judges their clock arrivals (run I2: 25 of 766 over the limit after skew moves)
proc port_flops {} {
  set flops [dict create]
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk axi_clk scan_en}} {
      lappend inputs $port
    }
  }
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    dict set flops [[sta::sta_to_db_pin $pin] getInst] 1
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    dict set flops [[sta::sta_to_db_pin $pin] getInst] 1
  }
  return $flops
}

proc skew_capture_leaves {block stream prefix} {
  set slow_step [expr {1.75 * $::env(CTS_DELAY_STEP)}]
  set margin $::env(ECO_SETUP_MARGIN)
  set ports [port_flops]
  set capture [dict create]
  foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set inst [[sta::sta_to_db_pin [get_property $end endpoint]] getInst]
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set net [$clock getNet]
    set slack [get_property $end slack]
    if {![dict exists $capture $net] || $slack < [dict get $capture $net]} {
      dict set capture $net $slack
    }
  }
  set leaves 0
  set added 0
  set skipped 0
  dict for {net capture_slack} $capture {
    set sinks {}
    set launch_slack 1e9
    set hold_slack 1e9
    set port_leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [dict exists $ports $inst]} {
        set port_leaf 1
      }
      if {[[$iterm getMTerm] getName] ne "CLK" || ![string match SDFH* [[$inst getMaster] getName]]} continue
      lappend sinks [get_pins [$inst getName]/CLK]
      foreach input {D SI} {
        set hold_slack [expr {min($hold_slack, [get_property [get_pins [$inst getName]/$input] slack_min])}]
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set slack [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] slack_max]
          set launch_slack [expr {min($launch_slack, $slack)}]
        }
      }
    }
    if {$port_leaf} {
      incr skipped
      continue
    }

    # a step delays capture by about one CTS_DELAY_STEP at FF, which the flops' hold slack at every
    # corner must cover with the ECO's hold margin to spare
    set count [expr {min(int(round(($margin - $capture_slack) / $slow_step)),
      int(floor(($launch_slack - $margin) / $slow_step)),
      int(floor(($hold_slack - $::env(ECO_HOLD_MARGIN)) / $::env(CTS_DELAY_STEP))), $::env(CTS_LEAF_PAD_MAX))}]
    if {$count <= 0 || $sinks eq {}} continue

    # each buffer goes in front of the last, found as the driver of the first sink's clock net, since
    # insert_buffer may append a number to the name that it is given
    set first [sta::sta_to_db_pin [lindex $sinks 0]]
    set box [[$first getInst] getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    set loads $sinks
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -load_pins $loads -location $location \
        -buffer_name ${prefix}${leaves}_$index -net_name ${prefix}${leaves}_${index}_net
      set driver [[[$first getNet] getFirstOutput] getInst]
      set loads [get_pins [$driver getName]/A]
    }
    puts $stream [format "skew: %s, %d flops, setup %.1f ps, launched paths %.1f ps, %d buffers" [$net getName] \
      [llength $sinks] $capture_slack $launch_slack $count]
    incr leaves
    incr added $count
  }
  return "$added buffers on $leaves leaf nets, $skipped leaf nets with port flops or macros left alone"
}

set locked {}
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set setup_wns [tcl::mathfunc::min [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -max]]
  set hold_wns [tcl::mathfunc::min {*}[lmap corner {slow typical fast} {sta::worst_slack -corner $corner -min}]]
  if {$round > 1 && $setup_wns >= 0 && $hold_wns >= 0} break

  global_route -start_incremental
  if {$round == 1} {
    puts $stream "port buffers on failing inputs: [buffer_failing_inputs $port_buffer_cell]"
    puts $stream "port buffers on bare ports: [buffer_bare_ports $block $port_buffer_cell]"
    puts $stream "port buffers kept: [keep_port_buffers]"
    repair_design
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/10_eco_electrical.txt
  }
  puts $stream "useful skew: [skew_capture_leaves $block $stream skew${round}_]"
  if {$setup_wns < 0} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_gate_cloning
  }
  release_port_buffers
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  keep_port_buffers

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
  release_port_buffers
  global_connect
  keep_port_buffers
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
