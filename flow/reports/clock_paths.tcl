foreach name {DESIGN PLATFORM_DIR LIBERTY_LVT LIBERTY_SLVT LIBERTY_MACROS CLOCK_PATHS_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock_paths: FAILED: $name is not set"
    exit 1
  }
}
set database $::env(CLOCK_PATHS_DB)
set spef [expr {[info exists ::env(CLOCK_PATHS_SPEF)] ? $::env(CLOCK_PATHS_SPEF) : ""}]
set path_count 100

# A path's full_clock_expanded report, read line by line: launch clock pins, data pins and capture clock pins with
# their times in ps, the clock edges and the pessimism credit. A line of any other form stops the script, and so
# does a time that is not the sum of the time before and the line's delay. The report is read since the timer's Tcl
# gives neither the arrivals along a clock path nor the reference pin behind a port's delay.
proc read_path {end} {
  sta::redirect_string_begin
  sta::report_path_ends [list $end]
  set text [sta::redirect_string_end]
  set path [dict create launch {} data {} capture {} crpr "" slack ""]
  set events [join {{clock source latency} {clock uncertainty} {inter-clock uncertainty}
    {clock reconvergence pessimism} {library setup time} {clock gating setup time} {input external delay}
    {output external delay}} |]
  set forms [string map [list NUMBER {-?\d+\.\d+} EVENTS $events] {
    edge {^\s*(NUMBER)\s+(NUMBER)\s+clock (\S+) \((rise|fall) edge\)$}
    pin {^\s*(NUMBER)\s+(NUMBER) [v^] (\S+) \((\S+)\)$}
    event {^\s*(NUMBER)\s+(NUMBER)\s+(?:[v^] )?(EVENTS)$}
    slack {^\s+(NUMBER)\s+slack \((MET|VIOLATED)\)$}
    total {^\s+(NUMBER)\s+data (required|arrival) time$}
    other {^(Path Group|Path Type): |^\s+\(.*\)$|^\s+Delay\s+Time\s+Description$|^-+$|^$}
  }]
  set part ""
  set previous 0.0
  foreach line [split $text "\n"] {
    set delay ""
    if {[regexp {^(Startpoint|Endpoint): (\S+)} $line -> key name]} {
      dict set path [string tolower $key] $name
    } elseif {[regexp [dict get $forms other] $line] || [regexp [dict get $forms total] $line]} {
      continue
    } elseif {[regexp [dict get $forms edge] $line -> delay time clock]} {
      set part [expr {$part eq "" ? "launch" : "capture"}]
      dict set path ${part}_clock $clock
      dict set path ${part}_edge $time
      set previous [expr {$time - $delay}]
    } elseif {[regexp [dict get $forms pin] $line -> delay time name cell]} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        error "no pin $name, in line '$line'"
      }
      if {$part eq "launch" && ![sta::is_clock $pin]} {
        set part data
      }
      dict lappend path $part [list $name $time]
    } elseif {[regexp [dict get $forms event] $line -> delay time event]} {
      if {$event eq "clock reconvergence pessimism"} {
        dict set path crpr $delay
      } elseif {$event eq "input external delay"} {
        set part data
      }
    } elseif {[regexp [dict get $forms slack] $line -> slack]} {
      dict set path slack $slack
    } else {
      error "unread line '$line' in the path to [get_full_name [$end pin]]"
    }
    if {$delay ne ""} {
      if {abs($previous + $delay - $time) > 0.002} {
        error "time $time is not $previous + $delay in line '$line'"
      }
      set previous $time
    }
  }
  foreach key {startpoint endpoint launch_clock capture_clock slack} {
    if {![dict exists $path $key] || [dict get $path $key] eq ""} {
      error "no $key in the path to [get_full_name [$end pin]]"
    }
  }
  if {[llength [dict get $path launch]] == 0 || [llength [dict get $path capture]] == 0} {
    error "no clock pins in the path to [dict get $path endpoint]"
  }
  if {[sta::crpr_enabled] && [dict get $path crpr] eq ""} {
    error "no clock reconvergence pessimism in the path to [dict get $path endpoint]"
  }
  if {abs([dict get $path slack] - 1e12 * [$end slack]) > 0.01} {
    error "slack [dict get $path slack] read, [expr {1e12 * [$end slack]}] in the timer, for [dict get $path endpoint]"
  }
  return $path
}

if {[catch {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach lib [concat $::env(LIBERTY_LVT) $::env(LIBERTY_SLVT) $::env(LIBERTY_MACROS)] {
    read_liberty $lib
  }
  read_db $database
  source $::env(PLATFORM_DIR)/setRC.tcl

  # parasitics before the constraints, since the port budgets count from the mean clock arrival when they are read
  if {$spef ne ""} {
    read_spef $spef
    set parasitics "read from $spef"
  } elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "estimated from the global routes"
  } else {
    if {![info exists ::env(CTS_WIRE_LAYER)] || $::env(CTS_WIRE_LAYER) eq ""} {
      error "CTS_WIRE_LAYER is not set, and the clock nets are estimated on it"
    }
    set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
  set ::clock_tree_built 1
  read_sdc constraints/$::env(DESIGN)_func.sdc

  # clock nets are known only once the constraints are read
  if {$parasitics eq "estimated from placement"} {
    estimate_parasitics -placement
  }

  # worst setup paths, one per endpoint
  set ranked {}
  foreach end [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1] {
    lappend ranked [list [$end slack] $end]
  }
  set ends [lmap entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$path_count - 1}]] {lindex $entry 1}]
  if {[llength $ends] < $path_count} {
    error "[llength $ends] setup paths found, $path_count asked"
  }

  puts "clock_paths: $database at the slow corner, parasitics $parasitics, clocks propagated"
  puts "insertion: clock arrival at the register's clock pin (or at the reference pin of a port's delay) less the\
    clock edge; common: the capture path's arrival at the last pin that both clock paths share, from the clock port"
  puts [format "%9s %9s %9s %9s %7s %7s  %-14s %s" slack launch capture common share crpr clocks \
    "startpoint, endpoint, last common pin"]
  sta::set_report_path_format full_clock_expanded
  sta::set_report_path_digits 3
  set shares {}
  foreach end $ends {
    set path [read_path $end]
    set launch [dict get $path launch]
    set capture [dict get $path capture]
    set common ""
    set common_insertion 0.0
    foreach first $launch second $capture {
      if {[lindex $first 0] ne [lindex $second 0]} break
      set common [lindex $second 0]
      set common_insertion [expr {[lindex $second 1] - [dict get $path capture_edge]}]
    }
    set launch_insertion [expr {[lindex $launch end 1] - [dict get $path launch_edge]}]
    set capture_insertion [expr {[lindex $capture end 1] - [dict get $path capture_edge]}]
    if {$capture_insertion <= 0} {
      error "capture insertion $capture_insertion ps at [dict get $path endpoint]"
    }
    set share [expr {100.0 * $common_insertion / $capture_insertion}]
    lappend shares $share
    set crpr [expr {[dict get $path crpr] eq "" ? "off" : [format %.1f [dict get $path crpr]]}]
    puts [format "%9.1f %9.1f %9.1f %9.1f %6.1f%% %7s  %-14s %s, %s, %s" [dict get $path slack] $launch_insertion \
      $capture_insertion $common_insertion $share $crpr "[dict get $path launch_clock]>[dict get $path capture_clock]" \
      [dict get $path startpoint] [dict get $path endpoint] [expr {$common eq "" ? "none" : $common}]]
  }
  puts [format "common share of the capture insertion over %d paths: mean %.1f%%, minimum %.1f%%" [llength $shares] \
    [expr {[tcl::mathop::+ {*}$shares] / [llength $shares]}] [tcl::mathfunc::min {*}$shares]]
} message]} {
  puts "clock_paths: FAILED: $message"
  exit 1
}
exit 0
