foreach name {DESIGN PLATFORM_DIR LIBERTY_FAST_LVT LIBERTY_FAST_SLVT LIBERTY_MACROS HOLD_CAUSES_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "hold_causes: FAILED: $name is not set"
    exit 1
  }
}
set database $::env(HOLD_CAUSES_DB)
set spef [expr {[info exists ::env(HOLD_CAUSES_SPEF)] ? $::env(HOLD_CAUSES_SPEF) : ""}]
set example_count 10

# A path's full_clock_expanded report with input pins, read line by line: launch clock pins, data pins and capture
# clock pins with their times in ps, the clock edges and the pessimism credit (which a hold report lists below
# zero, since it lowers the required time). A line of any other form stops the script, and so does a time that is
# not the sum of the time before and the line's delay. The report is read since the timer's Tcl gives neither the
# arrivals along a clock path nor the reference pin behind a port's delay.
proc read_path {end} {
  sta::redirect_string_begin
  sta::report_path_ends [list $end]
  set text [sta::redirect_string_end]
  set path [dict create launch {} data {} capture {} crpr "" slack ""]
  set events [join {{clock source latency} {clock uncertainty} {inter-clock uncertainty}
    {clock reconvergence pessimism} {library hold time} {clock gating hold time} {input external delay}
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
        dict set path crpr [expr {0.0 - $delay}]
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
  if {[dict get $path crpr] eq ""} {
    if {[sta::crpr_enabled]} {
      error "no clock reconvergence pessimism in the path to [dict get $path endpoint]"
    }
    dict set path crpr 0.0
  }
  if {abs([dict get $path slack] - 1e12 * [$end slack]) > 0.01} {
    error "slack [dict get $path slack] read, [expr {1e12 * [$end slack]}] in the timer, for [dict get $path endpoint]"
  }
  return $path
}

if {[catch {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach lib [concat $::env(LIBERTY_FAST_LVT) $::env(LIBERTY_FAST_SLVT) $::env(LIBERTY_MACROS)] {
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

  # hold buffers and the endpoints behind them
  set hold_buffers [dict create]
  set outputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} continue
    dict set hold_buffers [$inst getName] ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend outputs [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  if {[dict size $hold_buffers] == 0} {
    error "no hold buffer (hold*) in $database"
  }
  set endpoints [get_fanout -from $outputs -endpoints_only -flat]
  if {[llength $endpoints] == 0} {
    error "the hold buffers reach no endpoint"
  }

  # worst hold path of each endpoint, read where it passes a hold buffer
  sta::set_report_path_format full_clock_expanded
  sta::set_report_path_digits 3
  sta::set_report_path_fields 1 0 0 0 0 0 0 0
  set records {}
  foreach end [find_timing_paths -path_delay min -to $endpoints -group_path_count [llength $endpoints] \
                 -endpoint_path_count 1] {
    set names [dict create]
    foreach pin [[$end path] pins] {
      if {[regexp {^(.*)/[^/]+$} [get_full_name $pin] -> owner] && [dict exists $hold_buffers $owner]} {
        dict set names $owner 1
      }
    }
    if {[dict size $names] == 0} continue
    set path [read_path $end]

    set times [dict create]
    foreach point [dict get $path data] {
      dict set times [lindex $point 0] [lindex $point 1]
    }
    set buffer_delay 0.0
    foreach name [dict keys $names] {
      set input ""
      set output ""
      dict for {pin time} $times {
        if {[string match $name/* $pin]} {
          if {[get_property [sta::find_pin $pin] direction] eq "input"} {
            set input $time
          } else {
            set output $time
          }
        }
      }
      if {$input eq "" || $output eq ""} {
        error "hold buffer $name without both pins in the path to [dict get $path endpoint]"
      }
      set buffer_delay [expr {$buffer_delay + $output - $input}]
    }

    set slack [dict get $path slack]
    set launch [expr {[lindex [dict get $path launch] end 1] - [dict get $path launch_edge]}]
    set capture [expr {[lindex [dict get $path capture] end 1] - [dict get $path capture_edge]}]
    # the slack holds the pessimism credit, so the skew that the path sees is net of it
    set crpr [dict get $path crpr]
    set skew [expr {$capture - $launch - $crpr}]
    set bare [expr {$slack - $buffer_delay}]
    if {[get_property [get_property $end startpoint] is_port]} {
      set cause "port budget"
    } elseif {$bare >= 0} {
      set cause margin
    } elseif {$bare + max($skew, 0) >= 0} {
      set cause skew
    } else {
      set cause "short path"
    }
    lappend records [dict create slack $slack buffer_delay $buffer_delay launch $launch capture $capture crpr $crpr \
      skew $skew bare $bare cause $cause buffers [dict keys $names] startpoint [dict get $path startpoint] \
      endpoint [dict get $path endpoint] clocks "[dict get $path launch_clock]>[dict get $path capture_clock]"]
  }
  if {[llength $records] == 0} {
    error "no endpoint's worst hold path passes a hold buffer"
  }

  # each buffer under the cause of its worst endpoint
  set records [lsort -real -index 1 [lmap record $records {list $record [dict get $record slack]}]]
  set records [lmap entry $records {lindex $entry 0}]
  set buffer_causes [dict create]
  foreach record $records {
    foreach name [dict get $record buffers] {
      if {![dict exists $buffer_causes $name]} {
        dict set buffer_causes $name [dict get $record cause]
      }
    }
  }

  puts "hold_causes: $database at the fast corner, parasitics $parasitics, clocks propagated"
  puts "hold buffers (hold*): [dict size $hold_buffers], [dict size $buffer_causes] of them on the worst hold path of\
    [llength $records] endpoints, [expr {[dict size $hold_buffers] - [dict size $buffer_causes]}] on none"
  puts "skew: capture less launch arrival less the pessimism credit; bare: slack less the hold buffers' delay"
  puts "a buffer on the worst paths of several endpoints counts once, under the cause of its endpoint with the least\
    slack"
  puts ""
  puts [format "  %-12s %10s %13s   %s" cause endpoints "hold buffers" "endpoints by clocks (launch>capture)"]
  set causes {"port budget" margin skew "short path"}
  foreach cause $causes {
    set pairs [dict create]
    set count 0
    foreach record $records {
      if {[dict get $record cause] eq $cause} {
        dict incr pairs [dict get $record clocks]
        incr count
      }
    }
    set buffers [llength [lsearch -all -exact [dict values $buffer_causes] $cause]]
    puts [format "  %-12s %10d %13d   %s" $cause $count $buffers \
      [join [lmap {pair number} $pairs {list $pair $number}] ", "]]
  }

  # examples, by slack without the hold buffers
  foreach cause $causes {
    set members {}
    foreach record $records {
      if {[dict get $record cause] eq $cause} {
        lappend members [list $record [dict get $record bare]]
      }
    }
    puts ""
    puts "$cause: [expr {min([llength $members], $example_count)}] worst of [llength $members], by slack without the\
      hold buffers (ps)"
    if {[llength $members] == 0} continue
    puts [format "  %8s %8s %8s %8s %8s %8s %8s %7s  %-14s %s" slack buffers bare launch capture crpr skew \
      "on path" clocks "startpoint, endpoint"]
    foreach member [lrange [lsort -real -index 1 $members] 0 [expr {$example_count - 1}]] {
      set record [lindex $member 0]
      puts [format "  %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %7d  %-14s %s, %s" [dict get $record slack] \
        [dict get $record buffer_delay] [dict get $record bare] [dict get $record launch] [dict get $record capture] \
        [dict get $record crpr] [dict get $record skew] [llength [dict get $record buffers]] [dict get $record clocks] \
        [dict get $record startpoint] [dict get $record endpoint]]
    }
  }
} message]} {
  puts "hold_causes: FAILED: $message"
  exit 1
}
exit 0
