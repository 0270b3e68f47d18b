foreach name {DESIGN PLATFORM_DIR LIBERTY_LVT LIBERTY_SLVT LIBERTY_MACROS BUS_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "buses: FAILED: $name is not set"
    exit 1
  }
}
set database $::env(BUS_DB)
set report_path runs/bus_plan.rst
if {[info exists ::env(BUS_REPORT)] && $::env(BUS_REPORT) ne ""} {
  set report_path $::env(BUS_REPORT)
}

# bus definitions
# A station names its registers, macro pins or ports by a regular expression on "instance/pin" or on the
# port name, with the bit that each carries: an expression of the captures, "*" for every bit, or "#" to
# number the registers by name. -source takes the registers in the fan-in of the next station, -reach those
# that the previous station reaches through logic. The inputs of a -reach or -endpoints station end the
# paths, but the nets into them are no bus nets. An -or station stands in for the station before it where
# that one matches nothing, for the names of the other netlist generation. A -beside station lies on a
# parallel path.
set buses {}

proc bus {name width body} {
  global buses bus_stations
  set bus_stations {}
  uplevel #0 $body
  lappend buses [dict create name $name width $width stations $bus_stations]
}

proc station {label args} {
  global bus_stations
  set entry [dict create label $label optional 0 beside 0 alternative 0 endpoints 0 kind match parts {} include "" \
    exclude ""]
  while {[llength $args]} {
    set args [lassign $args option]
    switch -- $option {
      -optional { dict set entry optional 1 }
      -beside { dict set entry beside 1 }
      -or { dict set entry alternative 1 }
      -endpoints { dict set entry endpoints 1 }
      -pins - -ports {
        set args [lassign $args pattern bit]
        dict lappend entry parts [list [string range $option 1 end] $pattern $bit]
      }
      -source - -reach {
        set args [lassign $args pattern]
        dict set entry kind [string range $option 1 end]
        dict set entry include $pattern
        dict set entry endpoints [expr {$option eq "-reach"}]
      }
      -exclude {
        set args [lassign $args pattern]
        dict set entry exclude $pattern
      }
      default { error "station $label: unknown option $option" }
    }
  }
  lappend bus_stations $entry
}

bus {read distribution} 256 {
  station {u_posterior_memory banks} -pins {^u_posterior_memory\.g_bank\[\d\]\.u_bank\.u_macro/rd_out\[(\d+)\]$} {$1}
  station {read register} -pins {^u_posterior_memory\.read_data\[(\d+)\]_reg/} {$1}
  station {rotated register} -pins {^u_posterior_memory\.rotated_data\[(\d+)\]_reg/} {$1}
  station {lane input registers} -pins {^g_lane\[(\d+)\]\.u_lane\.posterior\[(\d+)\]_reg/} {8*$1+$2}
}

bus {write gather} 256 {
  station {lane output registers} -pins {^g_lane\[(\d+)\]\.u_lane\.posterior_out\[(\d+)\]_reg/} {8*$1+$2}
  station {gather register} -pins {^u_posterior_memory\.gather_data\[(\d+)\]_reg/} {$1}
  station {bank write registers} -pins {^u_posterior_memory\.bank_write_word\[\d\]\[(\d+)\]_reg/} {$1}
  station {write register} -or -pins {^u_posterior_memory\.write_data\[(\d+)\]_reg/} {$1}
  station {u_posterior_memory banks} -pins {^u_posterior_memory\.g_bank\[\d\]\.u_bank\.u_macro/wd_in\[(\d+)\]$} {$1}
}

foreach row {0 1 2} {
  bus "check-message read, row $row" 1024 [string map [list ROW $row] {
    station {u_check_message_memory row ROW} \
      -pins {^u_check_message_memory\.g_depth\[ROW\]\.g_group\[(\d)\]\.u_record\.u_macro/rd_out\[(\d+)\]$} {256*$1+$2}
    station {lane record registers} -pins {^g_lane\[(\d+)\]\.u_lane\.old_record\[(\d+)\]_reg/} {32*$1+$2}
  }]
}

bus {check-message write} 1024 {
  station {lane new-record registers} -pins {^g_lane\[(\d+)\]\.u_lane\.new_record\[(\d+)\]_reg/} {32*$1+$2}
  station {u_check_message_memory rows 0 to 2} \
    -pins {^u_check_message_memory\.g_depth\[\d\]\.g_group\[(\d)\]\.u_record\.u_macro/wd_in\[(\d+)\]$} {256*$1+$2}
}

# bits 6 and 7 of a lane are copies of the sign, bit 5 of its LLR
bus {LLR input} 192 {
  station {west pins llr_data} -ports {^llr_data\[(\d+)\]$} {$1}
  station {beat register} -pins {^u_llr_input\.beat_data\[(\d+)\]_reg/} {$1}
  station {bank write registers} -pins {^u_posterior_memory\.bank_write_word\[\d\]\[(\d+)\]_reg/} {6*($1/8)+min($1%8,5)}
  station {write register} -or -pins {^u_posterior_memory\.write_data\[(\d+)\]_reg/} {6*($1/8)+min($1%8,5)}
  station {u_posterior_memory banks} \
    -pins {^u_posterior_memory\.g_bank\[\d\]\.u_bank\.u_macro/wd_in\[(\d+)\]$} {6*($1/8)+min($1%8,5)}
}

bus {hard decisions} 32 {
  station {u_posterior_memory banks} \
    -pins {^u_posterior_memory\.g_bank\[\d\]\.u_bank\.u_macro/rd_out\[(\d+)\]$} {$1%8 == 7 ? $1/8 : -1}
  station {read register} -pins {^u_posterior_memory\.read_data\[(\d+)\]_reg/} {$1%8 == 7 ? $1/8 : -1}
  station {sign register} -pins {^u_posterior_memory\.bank_read_sign\[(\d+)\]_reg/} {$1}
  station {output queue} -beside -pins {^u_hd_output\.g_entry\[\d\]\.stored\[(\d+)\]_reg/} {$1 < 32 ? $1 : -1}
  station {output register} -pins {^u_hd_output\.hd_data\[(\d+)\]_reg/} {$1}
  station {east pins hd_data} -ports {^hd_data\[(\d+)\]$} {$1}
}

bus {lane control} {} {
  station {u_sequencer and array select registers} -source {^(u_sequencer|u_check_message_memory)\.} \
    -exclude {\.u_macro$}
  station {lane registers and clock gates} -endpoints -pins {^g_lane\[\d+\]\.u_lane\.} {*}
}

bus {lane status} {} {
  station {lane registers} -source {^g_lane\[\d+\]\.u_lane\.}
  station {u_sequencer group registers} -endpoints -pins {^u_sequencer\.group_(parity_fail|changed)\[\d\]_reg/} {*}
}

bus {block configuration} 15 {
  station {u_llr_input block registers} -pins {^u_llr_input\.block_base_graph_reg/} {0} \
    -pins {^u_llr_input\.block_lift\[(\d+)\]_reg/} {1+$1} \
    -pins {^u_llr_input\.block_max_iterations\[(\d+)\]_reg/} {5+$1} \
    -pins {^u_llr_input\.block_offset\[(\d+)\]_reg/} {11+$1}
  station {lanes, u_sequencer, u_schedule_store, u_hd_output} -reach {} -exclude {^u_llr_input\.}
}

bus {record address and control} {} {
  station {u_sequencer and u_check_message_memory registers} -source {^(u_sequencer|u_check_message_memory)\.} \
    -exclude {^u_check_message_memory\.(g_depth|reading|writing)}
  station {array input registers} -optional \
    -pins {^u_check_message_memory\.g_depth\[\d\]\.(address\[\d+\]|chip_enable)_reg/} {*} \
    -pins {^u_check_message_memory\.(reading|writing)\[\d\]_reg/} {*}
  station {u_check_message_memory array} \
    -pins {^u_check_message_memory\.g_depth\[\d\]\.g_group\[\d\]\.u_record\.u_macro/(addr_in\[\d+\]|ce_in|we_in)$} {*}
}

bus {bank address and control} {} {
  station {u_sequencer and u_hd_output registers} -source {^(u_sequencer|u_hd_output)\.}
  station {bank input registers} -optional \
    -pins {^u_posterior_memory\.(bank_address\[\d\]\[\d+\]|bank_enable\[\d\]|bank_write_enable\[\d\])_reg/} {*}
  station {u_posterior_memory banks} \
    -pins {^u_posterior_memory\.g_bank\[\d\]\.u_bank\.u_macro/(addr_in\[\d+\]|ce_in|we_in)$} {*}
}

bus {Q write} 256 {
  station {lane Q registers} -pins {^g_lane\[(\d+)\]\.u_lane\.q_out\[(\d+)\]_reg/} {8*$1+$2}
  station {lane input registers} -or -pins {^g_lane\[(\d+)\]\.u_lane\.posterior\[(\d+)\]_reg/} {8*$1+$2}
  station {u_intermediate_buffer register files} \
    -pins {^u_intermediate_buffer\.g_group\[(\d)\]\.u_buffer\.u_macro/wdata_in\[(\d+)\]$} {64*$1+$2}
}

bus {Q read} 256 {
  station {u_intermediate_buffer register files} \
    -pins {^u_intermediate_buffer\.g_group\[(\d)\]\.u_buffer\.u_macro/rdata_out\[(\d+)\]$} {64*$1+$2}
  station {lane output registers} -pins {^g_lane\[(\d+)\]\.u_lane\.posterior_out\[(\d+)\]_reg/} {8*$1+$2}
}

bus {buffer address and control} {} {
  station {u_sequencer and u_intermediate_buffer registers} -source {^(u_sequencer|u_intermediate_buffer)\.} \
    -exclude {\.u_macro$}
  station {u_intermediate_buffer register files} \
    -pins {^u_intermediate_buffer\.g_group\[\d\]\.u_buffer\.u_macro/(raddr_in\[\d+\]|waddr_in\[\d+\]|ren_in|wen_in)$} {*}
}

bus {schedule address} {} {
  station {u_sequencer registers} -source {^u_sequencer\.}
  station {schedule input registers} -optional \
    -pins {^u_schedule_store\.(address\[\d+\]|lower_enable|upper_enable|write_enable)_reg/} {*}
  station {u_schedule_store macros} -pins {^u_schedule_store\.u_(lower|upper)\.u_macro/(addr_in\[\d+\]|ce_in)$} {*}
}

bus {schedule entry} 34 {
  station {u_schedule_store macros} -pins {^u_schedule_store\.u_(lower|upper)\.u_macro/rd_out\[(\d+)\]$} {$2}
  station {u_sequencer registers} -reach {} -exclude {^u_(axi_lite_slave|schedule_store)\.}
}

bus {table write} {} {
  station {u_axi_lite_slave table registers} \
    -pins {^u_axi_lite_slave\.(sched_low|table_bits|sched_index|column_index)\[\d+\]_reg/} {#} \
    -pins {^u_axi_lite_slave\.(sched_commit|sched_fetch|column_commit)_reg/} {#}
  station {u_schedule_store} -reach {^u_schedule_store\.}
}

bus {table read} 36 {
  station {u_schedule_store macros and column table} \
    -pins {^u_schedule_store\.u_(lower|upper)\.u_macro/rd_out\[(\d+)\]$} {$2} \
    -pins {^u_schedule_store\.column_table\[(\d+)\]_reg/} {34+$1%2}
  station {u_axi_lite_slave registers} -reach {^u_axi_lite_slave\.}
}

# netlist
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc is_sequential {master} {
  global sequential_masters
  set name [$master getName]
  if {![info exists sequential_masters($name)]} {
    set found [$master isBlock]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "CLOCK"} {
        set found 1
      }
    }
    set sequential_masters($name) $found
  }
  return $sequential_masters($name)
}

proc is_repeater {inst} {
  global repeater_masters
  set name [[$inst getMaster] getName]
  if {![info exists repeater_masters($name)]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    set repeater_masters($name) [expr {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}]
  }
  return $repeater_masters($name)
}

# clock and scan pins carry no bus, and the macro clocks are plain signals in their LEF
proc is_data_pin {iterm} {
  set mterm [$iterm getMTerm]
  return [expr {[$mterm getSigType] eq "SIGNAL" && [$mterm getName] ni {SE SI clk rclk wclk GCLK}}]
}

proc element_xy {element} {
  global xy_cache
  lassign $element key bit type object
  if {[info exists xy_cache($object)]} {
    return $xy_cache($object)
  }
  if {$type eq "bterm"} {
    set box [$object getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
  } else {
    lassign [$object getAvgXY] ok x y
    if {!$ok} {
      set box [[$object getInst] getBBox]
      set x [$box xCenter]
      set y [$box yCenter]
    }
  }
  set xy_cache($object) [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  return $xy_cache($object)
}

# nets from an output through buffers and inverters, less the branches that end only at scan pins
proc forward_tree {net} {
  set nets [list $net]
  set repeaters {}
  set used [expr {[llength [$net getBTerms]] > 0}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_data_pin $iterm]} continue
    set inst [$iterm getInst]
    if {![is_repeater $inst]} {
      set used 1
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      lassign [forward_tree [$output getNet]] branch_used branch_nets branch_repeaters
      if {$branch_used} {
        set used 1
        lappend nets {*}$branch_nets
        lappend repeaters $inst {*}$branch_repeaters
      }
    }
  }
  return [list $used $nets $repeaters]
}

# nets into an input, back through buffers and inverters
proc backward_chain {iterm} {
  set nets {}
  set repeaters {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lappend nets $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} break
    set inst [$driver getInst]
    lappend repeaters $inst
    set net NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return [list $nets $repeaters]
}

# register and macro outputs and input ports in the fan-in of inputs, through any logic
proc fan_in {inputs} {
  global output_key
  set found [dict create]
  set visited [dict create]
  set queue [lmap input $inputs {$input getNet}]
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {$net eq "NULL" || [dict exists $visited $net]} continue
    dict set visited $net 1
    foreach bterm [$net getBTerms] {
      if {[info exists output_key($bterm)]} {
        dict set found $bterm 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[is_sequential [$inst getMaster]]} {
      if {[info exists output_key($driver)]} {
        dict set found $driver 1
      }
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend queue [$input getNet]
      }
    }
  }
  return [dict keys $found]
}

# register and macro inputs and output ports that outputs reach through any logic
proc fan_out {outputs} {
  global input_key
  set found [dict create]
  set visited [dict create]
  set queue [lmap output $outputs {$output getNet}]
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {$net eq "NULL" || [dict exists $visited $net]} continue
    dict set visited $net 1
    foreach bterm [$net getBTerms] {
      if {[info exists input_key($bterm)]} {
        dict set found $bterm 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_sequential [$inst getMaster]]} {
        if {[info exists input_key($iterm)]} {
          dict set found $iterm 1
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

# length per layer in um, from the detailed wire or else from the global-route guides
proc net_layers {net} {
  global layer_cache length_source wire_walk
  if {[info exists layer_cache($net)]} {
    return $layer_cache($net)
  }
  set layers [dict create]
  if {[$net getTermCount] >= 2 && $length_source eq "wires"} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "net [plain [$net getName]] has no detailed wire"
    }
    if {![info exists wire_walk]} {
      set wire_walk [list [odb::dbWirePathItr] [odb::dbWirePath] [odb::dbWirePathShape]]
    }
    lassign $wire_walk paths path path_shape
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isSegment]} {
          dict incr layers [[$shape getTechLayer] getName] [$shape getLength]
        }
      }
    }
  } elseif {[$net getTermCount] >= 2} {
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
      error "net [plain [$net getName]] has neither a detailed wire nor global-route guides"
    }
    # a guide covers whole gcells, so the route runs the long side less one gcell
    foreach guide $guides {
      set box [$guide getBox]
      dict incr layers [[$guide getLayer] getName] \
        [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
    }
  }
  dict for {layer length} $layers {
    dict set layers $layer [ord::dbu_to_microns $length]
  }
  set layer_cache($net) $layers
  return $layers
}

proc net_length {net} {
  return [tcl::mathop::+ 0.0 {*}[dict values [net_layers $net]]]
}

# candidates by the first word of their name, so that a station searches only its unit
proc name_prefix {name} {
  regexp {^[A-Za-z0-9_]*} $name prefix
  return $prefix
}

proc match_station {entry} {
  global candidates
  set found {}
  foreach part [dict get $entry parts] {
    lassign $part kind pattern bit_rule
    set pool {}
    if {[regexp {^\^([A-Za-z0-9_]+)} $pattern -> prefix]} {
      if {[info exists candidates($kind,$prefix)]} {
        set pool $candidates($kind,$prefix)
      }
    } else {
      foreach index [array names candidates $kind,*] {
        lappend pool {*}$candidates($index)
      }
    }
    foreach candidate $pool {
      lassign $candidate key role type object
      set captures [lassign [regexp -inline -- $pattern $key] whole]
      if {$whole eq ""} continue
      if {$bit_rule in {* #}} {
        set bit $bit_rule
      } else {
        set rule $bit_rule
        for {set index [llength $captures]} {$index >= 1} {incr index -1} {
          set rule [string map [list "\$$index" [scan [lindex $captures $index-1] %d]] $rule]
        }
        set bit [expr $rule]
        if {$bit < 0} continue
      }
      lappend found [list $role $key $bit $type $object]
    }
  }

  # "#" numbers the registers in name order
  set numbers [dict create]
  foreach item [lsort -dictionary -index 1 $found] {
    lassign $item role key bit
    if {$bit eq "#"} {
      set owner [lindex [split $key /] 0]
      if {![dict exists $numbers $owner]} {
        dict set numbers $owner [dict size $numbers]
      }
    }
  }
  set elements [dict create in {} out {}]
  foreach item $found {
    lassign $item role key bit type object
    if {$bit eq "#"} {
      set bit [dict get $numbers [lindex [split $key /] 0]]
    }
    dict lappend elements $role [list $key $bit $type $object]
  }
  return $elements
}

# elements of traversed pins, numbered in name order unless every bit
proc keyed_elements {objects keys include exclude every} {
  upvar #0 $keys key_of
  set found {}
  foreach object $objects {
    set key $key_of($object)
    set owner [lindex [split $key /] 0]
    if {$include ne "" && ![regexp -- $include $owner]} continue
    if {$exclude ne "" && [regexp -- $exclude $owner]} continue
    lappend found [list $key [expr {[string match *BTerm* $object] ? "bterm" : "iterm"}] $object]
  }
  set elements {}
  set bit 0
  foreach item [lsort -dictionary -index 0 $found] {
    lassign $item key type object
    lappend elements [list $key [expr {$every ? "*" : $bit}] $type $object]
    incr bit
  }
  return $elements
}

proc is_present {entry} {
  return [expr {[llength [dict get $entry elements in]] + [llength [dict get $entry elements out]] > 0}]
}

# the nearest present station of the chain before (step -1) or after (step 1) an index
proc neighbour {stations index step} {
  for {set other [expr {$index + $step}]} {$other >= 0 && $other < [llength $stations]} {incr other $step} {
    set entry [lindex $stations $other]
    if {[is_present $entry] && ![dict get $entry beside]} {
      return $entry
    }
  }
  return ""
}

# min and max of x + y and x - y, from which the largest Manhattan distance to a point follows
proc extremes {elements} {
  set sums {}
  set differences {}
  foreach element $elements {
    lassign [element_xy $element] x y
    lappend sums [expr {$x + $y}]
    lappend differences [expr {$x - $y}]
  }
  return [list [tcl::mathfunc::min {*}$sums] [tcl::mathfunc::max {*}$sums] \
    [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
}

proc centroid {elements} {
  set x 0.0
  set y 0.0
  foreach element $elements {
    lassign [element_xy $element] element_x element_y
    set x [expr {$x + $element_x}]
    set y [expr {$y + $element_y}]
  }
  return [format "(%.1f, %.1f)" [expr {$x / [llength $elements]}] [expr {$y / [llength $elements]}]]
}

proc timing_object {element role} {
  lassign $element key bit type object
  if {$type eq "bterm"} {
    set port [get_ports -quiet [$object getName]]
    if {[llength $port] != 1} {
      error "no timing port for $key"
    }
    return $port
  }
  if {$role eq "out"} {
    set inst [sta::find_instance [plain [[$object getInst] getName]]]
    if {$inst eq "NULL" || $inst eq ""} {
      error "no timing instance for $key"
    }
    return $inst
  }
  set pin [sta::find_pin $key]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no timing pin for $key"
  }
  return $pin
}

proc table {stream title header rows} {
  puts $stream ".. list-table:: $title"
  puts $stream "   :header-rows: 1"
  puts $stream ""
  foreach row [linsert $rows 0 $header] {
    set marker "*"
    foreach cell $row {
      puts $stream [string trimright "   $marker - $cell"]
      set marker " "
    }
  }
  puts $stream ""
}

if {[catch {
  # design, slow-corner libraries, constraints and parasitics
  set_thread_count [expr {[info exists ::env(NUM_THREADS)] && [string is integer -strict $::env(NUM_THREADS)] ? \
    $::env(NUM_THREADS) : 4}]
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach lib [concat $::env(LIBERTY_LVT) $::env(LIBERTY_SLVT) $::env(LIBERTY_MACROS)] {
    read_liberty $lib
  }
  if {![file readable $database]} {
    error "cannot read $database"
  }
  read_db $database
  set block [ord::get_db_block]
  source $::env(PLATFORM_DIR)/setRC.tcl

  # a clock port that drives buffers has its tree
  set clock_port [$block findBTerm clk]
  if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    error "no clk port"
  }
  set ::clock_tree_built 0
  foreach iterm [[$clock_port getNet] getITerms] {
    if {[is_repeater [$iterm getInst]]} {
      set ::clock_tree_built 1
    }
  }
  set sdc constraints/$::env(DESIGN)_func.sdc
  read_sdc $sdc

  set unannotated [dict create]
  if {[info exists ::env(BUS_SPEF)] && $::env(BUS_SPEF) ne ""} {
    if {![file readable $::env(BUS_SPEF)]} {
      error "cannot read $::env(BUS_SPEF)"
    }
    read_spef $::env(BUS_SPEF)
    set parasitics "read from $::env(BUS_SPEF)"
    sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    foreach line [split $annotation "\n"] {
      if {[regexp {^\s*(\S+/\S+)\s*$} $line -> pin]} {
        dict set unannotated $pin 1
      }
    }
  } elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "estimated from the global route (estimate_parasitics -global_routing)"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement (estimate_parasitics -placement)"
  }

  set length_source guides
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set length_source wires
      break
    }
  }

  # candidates: data pins of registers, clock gates and macros, and the ports
  array set output_key {}
  array set input_key {}
  array set candidates {}
  foreach inst [$block getInsts] {
    if {![is_sequential [$inst getMaster]]} continue
    set owner [plain [$inst getName]]
    set prefix [name_prefix $owner]
    foreach iterm [$inst getITerms] {
      if {![is_data_pin $iterm]} continue
      set key "$owner/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} {
        set output_key($iterm) $key
        lappend candidates(pins,$prefix) [list $key out iterm $iterm]
      } elseif {[$iterm isInputSignal]} {
        set input_key($iterm) $key
        lappend candidates(pins,$prefix) [list $key in iterm $iterm]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set key [$bterm getName]
    if {[$bterm getIoType] eq "INPUT"} {
      set output_key($bterm) $key
      lappend candidates(ports,[name_prefix $key]) [list $key out bterm $bterm]
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      set input_key($bterm) $key
      lappend candidates(ports,[name_prefix $key]) [list $key in bterm $bterm]
    }
  }
  puts "buses: parasitics $parasitics, lengths from $length_source"

  set resolved_buses {}
  foreach bus $buses {
    set name [dict get $bus name]

    # stations by name; an alternative replaces a station that matches nothing
    set stations {}
    foreach entry [dict get $bus stations] {
      if {[dict get $entry alternative]} {
        if {[is_present [lindex $stations end]]} continue
        set stations [lrange $stations 0 end-1]
      }
      dict set entry elements [expr {[dict get $entry kind] eq "match" ? [match_station $entry] : {in {} out {}}}]
      lappend stations $entry
    }

    # stations by connectivity
    for {set index 0} {$index < [llength $stations]} {incr index} {
      set entry [lindex $stations $index]
      switch [dict get $entry kind] {
        source {
          set next [neighbour $stations $index 1]
          if {$next eq ""} {
            error "$name: no station after [dict get $entry label]"
          }
          set inputs [lmap element [dict get $next elements in] {lindex $element 3}]
          dict set entry elements out [keyed_elements [fan_in $inputs] output_key \
            [dict get $entry include] [dict get $entry exclude] 0]
        }
        reach {
          set previous [neighbour $stations $index -1]
          if {$previous eq ""} {
            error "$name: no station before [dict get $entry label]"
          }
          set outputs [lmap element [dict get $previous elements out] {lindex $element 3}]
          dict set entry elements in [keyed_elements [fan_out $outputs] input_key \
            [dict get $entry include] [dict get $entry exclude] 1]
        }
        default continue
      }
      lset stations $index $entry
    }

    set chain {}
    foreach entry $stations {
      if {[is_present $entry]} {
        lappend chain $entry
      } elseif {![dict get $entry optional]} {
        error "$name: nothing matches [dict get $entry label]"
      }
    }
    set main {}
    foreach entry $chain {
      if {![dict get $entry beside]} {
        lappend main $entry
      }
    }
    if {[llength $main] < 2 || [dict get [lindex $chain 0] beside] || [dict get [lindex $chain end] beside]} {
      error "$name: the chain needs a station at each end"
    }

    # every numbered station carries exactly the bits of the bus
    set width [dict get $bus width]
    if {$width eq ""} {
      set width [llength [lsort -unique [lmap element [dict get [lindex $main 0] elements out] {lindex $element 1}]]]
    }
    for {set index 0} {$index < [llength $chain]} {incr index} {
      set entry [lindex $chain $index]
      set roles {}
      if {$index > 0} { lappend roles in }
      if {$index < [llength $chain] - 1} { lappend roles out }
      foreach role $roles {
        set bits [lsort -unique [lmap element [dict get $entry elements $role] {lindex $element 1}]]
        if {[llength $bits] == 0} {
          error "$name: [dict get $entry label] has no [expr {$role eq "in" ? "inputs" : "outputs"}] on the bus"
        }
        if {$bits eq "*"} continue
        set bits [lsort -integer $bits]
        if {[llength $bits] != $width || [lindex $bits 0] != 0 || [lindex $bits end] != $width - 1} {
          error "$name: [dict get $entry label] carries [llength $bits] bits, expected $width"
        }
      }
    }

    # stages: each main station to the next, and into and out of a station beside them
    set stages {}
    set previous ""
    set beside {}
    foreach entry $chain {
      if {[dict get $entry beside]} {
        lappend beside $entry
        continue
      }
      if {$previous ne ""} {
        lappend stages [list $previous $entry]
        foreach side $beside {
          lappend stages [list $previous $side] [list $side $entry]
        }
      }
      set previous $entry
      set beside {}
    }
    lappend resolved_buses [dict create name $name width $width chain $chain main $main stages $stages]
  }
  puts "buses: the stations of [llength $resolved_buses] buses resolve"

  set bus_rows {}
  set stage_rows {}
  foreach bus $resolved_buses {
    dict with bus {}
    set first [lindex $main 0]
    set last [lindex $main end]
    set launch [dict get $first elements out]
    set capture [dict get $last elements in]

    # nets, repeaters and worst slack of each stage
    set bus_nets [dict create]
    set bus_repeaters [dict create]
    set bit_nets [dict create]
    set bit_repeaters [dict create]
    set worst_slack ""
    set worst_stage ""
    foreach stage $stages {
      lassign $stage from to
      set stage_label "[dict get $from label] to [dict get $to label]"
      set stage_nets [dict create]
      set stage_repeaters [dict create]
      foreach element [dict get $from elements out] {
        lassign $element key bit type object
        set net [$object getNet]
        if {$net eq "NULL"} {
          error "$name: $key is not connected"
        }
        lassign [forward_tree $net] used nets repeaters
        if {!$used} {
          error "$name: $key drives no logic"
        }
        foreach net $nets {
          dict set stage_nets $net 1
          if {$bit ne "*"} { dict set bit_nets $bit $net 1 }
        }
        foreach repeater $repeaters {
          dict set stage_repeaters $repeater 1
          if {$bit ne "*"} { dict set bit_repeaters $bit $repeater 1 }
        }
      }
      foreach element [expr {[dict get $to endpoints] ? {} : [dict get $to elements in]}] {
        lassign $element key bit type object
        if {$type eq "bterm"} {
          set nets [list [$object getNet]]
          set repeaters {}
        } else {
          lassign [backward_chain $object] nets repeaters
        }
        if {[llength $nets] == 0 || [lindex $nets 0] eq "NULL"} {
          error "$name: $key is not connected"
        }
        foreach net $nets {
          dict set stage_nets $net 1
          if {$bit ne "*"} { dict set bit_nets $bit $net 1 }
        }
        foreach repeater $repeaters {
          dict set stage_repeaters $repeater 1
          if {$bit ne "*"} { dict set bit_repeaters $bit $repeater 1 }
        }
      }
      set stage_length 0.0
      foreach net [dict keys $stage_nets] {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [dict exists $unannotated \
              "[plain [[$driver getInst] getName]]/[[$driver getMTerm] getName]"]} {
          error "$name: net [plain [$net getName]] has no parasitics in $::env(BUS_SPEF)"
        }
        set stage_length [expr {$stage_length + [net_length $net]}]
        dict set bus_nets $net 1
      }
      foreach repeater [dict keys $stage_repeaters] {
        dict set bus_repeaters $repeater 1
      }

      set sources [dict create]
      foreach element [dict get $from elements out] {
        dict set sources [timing_object $element out] 1
      }
      set sinks [dict create]
      foreach element [dict get $to elements in] {
        dict set sinks [timing_object $element in] 1
      }
      set slack ""
      set endpoint ""
      foreach end [find_timing_paths -path_delay max -from [dict keys $sources] -to [dict keys $sinks] \
                     -group_path_count 1 -endpoint_path_count 1] {
        set value [expr {[$end slack] * 1e12}]
        if {$slack eq "" || $value < $slack} {
          set slack $value
          set endpoint [get_full_name [$end pin]]
        }
      }
      if {$slack eq "" || abs($slack) > 1e6} {
        error "$name: no timed path from [dict get $from label] to [dict get $to label]"
      }
      if {$worst_slack eq "" || $slack < $worst_slack} {
        set worst_slack $slack
        set worst_stage $stage_label
      }
      puts [format "buses: %-32s %-72s %6d nets %6d repeaters %9.0f um %8.1f ps" $name $stage_label \
        [dict size $stage_nets] [dict size $stage_repeaters] $stage_length $slack]
      lappend stage_rows [list $name $stage_label [dict size $stage_nets] [dict size $stage_repeaters] \
        [format %.0f $stage_length] [format %.1f $slack] $endpoint]
    }

    # span: the farthest pair of a bit's first and last elements, where "*" elements carry every bit
    set targets [dict create]
    foreach element $capture {
      dict lappend targets [lindex $element 1] $element
    }
    set bounds [dict create]
    dict for {bit elements} $targets {
      dict set bounds $bit [extremes $elements]
    }
    set span 0.0
    foreach element $launch {
      set bit [lindex $element 1]
      set limits {}
      foreach key [list $bit *] {
        if {[dict exists $bounds $key]} {
          lappend limits [dict get $bounds $key]
        }
      }
      if {[llength $limits] == 0} {
        error "$name: bit $bit of [lindex $element 0] reaches no element of [dict get $last label]"
      }
      lassign [element_xy $element] x y
      foreach limit $limits {
        lassign $limit low_sum high_sum low_difference high_difference
        set span [expr {max($span, $x + $y - $low_sum, $high_sum - $x - $y, $x - $y - $low_difference, \
          $high_difference - $x + $y)}]
      }
    }

    # totals, per bit and layer shares
    set layers [dict create]
    set total 0.0
    foreach net [dict keys $bus_nets] {
      dict for {layer length} [net_layers $net] {
        if {![dict exists $layers $layer]} {
          dict set layers $layer 0.0
        }
        dict set layers $layer [expr {[dict get $layers $layer] + $length}]
        set total [expr {$total + $length}]
      }
    }
    if {$total <= 0} {
      error "$name: its nets have no length"
    }
    set shares {}
    foreach {layer length} [lsort -real -decreasing -stride 2 -index 1 $layers] {
      if {100.0 * $length / $total >= 0.5} {
        lappend shares "$layer [expr {round(100.0 * $length / $total)}]%"
      }
    }
    set bit_lengths [dict values [dict map {bit nets} $bit_nets {
      tcl::mathop::+ 0.0 {*}[lmap net [dict keys $nets] {net_length $net}]
    }]]
    set bit_counts [lmap repeaters [dict values $bit_repeaters] {dict size $repeaters}]
    set repeater_count [dict size $bus_repeaters]

    set notes {}
    if {[dict get $first kind] eq "source"} {
      lappend notes "bits are the registers that drive it"
    }
    if {$span < 100} {
      lappend notes "span under 100 um"
    }
    set station_labels [lmap entry [lrange $main 1 end-1] {dict get $entry label}]
    set station_text [llength $station_labels]
    if {[llength $station_labels]} {
      append station_text ": [join $station_labels {, }]"
    }
    foreach entry $chain {
      if {[dict get $entry beside]} {
        append station_text ", [dict get $entry label] beside"
      }
    }
    lappend bus_rows [list $name $width "[dict get $first label] [centroid $launch]" \
      "[dict get $last label] [centroid $capture]" [format %.1f $span] [join $shares ", "] $station_text \
      [format "%d, %.1f, %d" $repeater_count [expr {[tcl::mathop::+ 0.0 {*}$bit_counts] / $width}] \
        [tcl::mathfunc::max 0 {*}$bit_counts]] \
      [format "%.0f, %.1f, %.1f" $total [expr {[tcl::mathop::+ 0.0 {*}$bit_lengths] / $width}] \
        [tcl::mathfunc::max 0.0 {*}$bit_lengths]] \
      [format "%.1f (%s)" $worst_slack $worst_stage] [join $notes ", "]]
  }

  # report
  set layer_origin [expr {$length_source eq "wires" ? "the detailed wires" : \
    "the global-route guides (gcell centre to gcell centre), because the database has no detailed wires"}]
  set clocks [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks"}]
  set stream [open $report_path.new w]
  puts $stream ".. generated by flow/reports/buses.tcl from $database"
  puts $stream ""
  puts $stream "Bus plan, measured"
  puts $stream "=================="
  puts $stream ""
  puts $stream "The figures were measured on $database at the slow corner with $sdc and $clocks.\
    Parasitics were $parasitics. Lengths and layers come from $layer_origin."
  puts $stream ""
  puts $stream "A bus's nets run from each station's output through buffers and inverters to the first logic\
    input, and from the last logic output through buffers and inverters into the next station. Nets inside\
    the logic between stations (rotators, read selects, multiplexers, reduction trees) are not counted.\
    Where the last station stands for every register that a bus reaches, only the trees from the bus's own\
    registers count. The figures per bit count the nets and repeaters of one bit, so those behind logic that\
    merges bits (the address and control pins) appear in the totals only. Stations are the register stages between the endpoints, an endpoint's position is the\
    centroid of its pins, and the span is the largest Manhattan distance from a bit's first pin to its last.\
    The slack is the worst setup slack from each station to the next."
  puts $stream ""
  table $stream Buses {bus bits from to "span (um)" layers stations "repeaters (total, mean and max per bit)" \
    "routed length (um total, mean and max per bit)" "worst stage slack (ps)" note} $bus_rows
  table $stream Stages {bus stage nets repeaters "length (um)" "worst slack (ps)" "worst endpoint"} $stage_rows
  close $stream

  # the written report holds both tables and a row for every bus and stage
  set stream [open $report_path.new]
  set lines [split [read $stream] "\n"]
  close $stream
  foreach section {".. list-table:: Buses" ".. list-table:: Stages"} {
    if {$section ni $lines} {
      error "the report lacks $section"
    }
  }
  foreach bus $buses {
    set rows [llength [lsearch -all -exact $lines "   * - [dict get $bus name]"]]
    if {$rows < 2} {
      error "the report lacks rows of [dict get $bus name]"
    }
  }
  if {[llength [lsearch -all -glob $lines "   \\* - *"]] != 1 + [llength $bus_rows] + 1 + [llength $stage_rows]} {
    error "the report's row count is wrong"
  }
  file rename -force $report_path.new $report_path
  puts "buses: [llength $buses] buses, [llength $stage_rows] stages written to $report_path"
} message]} {
  puts "buses: FAILED: $message"
  file delete -force $report_path.new
  exit 1
}
exit 0
