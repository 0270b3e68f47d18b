if {![info exists ::env(CLOCK_RUNS_DB)] || $::env(CLOCK_RUNS_DB) eq ""} {
  puts "clock_runs: FAILED: CLOCK_RUNS_DB is not set"
  exit 1
}
set database $::env(CLOCK_RUNS_DB)
set longest_allowed 3
set trunk_length 40.0

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc sink_pins {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend sinks $bterm
    }
  }
  return $sinks
}

# routed wire length where the net has a wire, else the half perimeter of its pins' box
proc net_length {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set length 0
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isSegment]} {
          incr length [$shape getLength]
        }
      }
    }
    return [list [ord::dbu_to_microns $length] routed]
  }
  set boxes [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]
  if {[llength $boxes] < 2} {
    return [list 0.0 pins]
  }
  set xs [concat [lmap box $boxes {$box xMin}] [lmap box $boxes {$box xMax}]]
  set ys [concat [lmap box $boxes {$box yMin}] [lmap box $boxes {$box yMax}]]
  set half_perimeter [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list [ord::dbu_to_microns $half_perimeter] pins]
}

# A run is a chain of buffers and inverters that each drive exactly one load; a trunk repeater, a clock gate
# or a cell with more loads ends it. The walk carries the open run down each single-load net.
proc trace_clock {port} {
  global trunk_length
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on port $port"
  }
  set figures [dict create nets 0 buffers 0 gates 0 sinks 0 runs {} repeaters {} routed 0]
  set visited [dict create]
  set stack [list [list [$bterm getNet] {}]]
  while {[llength $stack]} {
    lassign [lindex $stack end] net run
    set stack [lrange $stack 0 end-1]
    if {[dict exists $visited $net]} continue
    dict set visited $net 1
    dict incr figures nets
    foreach sink [sink_pins $net] {
      set output ""
      if {[string match *dbITerm* $sink]} {
        set inst [$sink getInst]
        set cell [[$inst getMaster] getName]
        set pin [[$sink getMTerm] getName]
        if {[regexp {^(BUF|INV|HB)} $cell] && $pin eq "A"} {
          set output [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $cell] && $pin eq "CLK"} {
          set output [[$inst findITerm GCLK] getNet]
        }
      }
      if {$output eq "" || $output eq "NULL"} {
        dict incr figures sinks
        if {[llength $run]} {
          dict lappend figures runs $run
        }
        continue
      }
      dict incr figures [expr {[string match ICG* $cell] ? "gates" : "buffers"}]
      lassign [net_length $output] length source
      if {$source eq "routed"} {
        dict incr figures routed
      }
      if {[string match BUF* $cell] && $length >= $trunk_length} {
        dict lappend figures repeaters [list [plain [$inst getName]] $cell [plain [$output getName]] $length $source]
        if {[llength $run]} {
          dict lappend figures runs $run
        }
        lappend stack [list $output {}]
      } elseif {![string match ICG* $cell] && [llength [sink_pins $output]] == 1} {
        lappend stack [list $output [concat $run [list [list [plain [$inst getName]] $cell]]]]
      } else {
        if {[llength $run]} {
          dict lappend figures runs $run
        }
        lappend stack [list $output {}]
      }
    }
  }
  return $figures
}

if {[catch {
  read_db $database

  set failures {}
  foreach port {clk axi_clk} {
    set figures [trace_clock $port]
    dict with figures {}
    if {$sinks == 0} {
      error "$port reaches no sink"
    }
    puts [format "%s: %d nets, %d buffers and inverters, %d clock gates, %d sinks; lengths from %d routed nets, the\
      rest from the half perimeter of their pins' box" $port $nets $buffers $gates $sinks $routed]

    set longest {}
    set counts [dict create]
    set over {}
    foreach run $runs {
      dict incr counts [llength $run]
      if {[llength $run] > [llength $longest]} {
        set longest $run
      }
      if {[llength $run] > $longest_allowed} {
        lappend over $run
      }
    }
    if {[llength $longest] == 0} {
      puts "  longest run: none"
    } else {
      puts "  longest run: [llength $longest] cells"
      foreach member $longest {
        puts [format "    %-60s %s" {*}$member]
      }
    }
    puts "  runs by length (cells: runs): [join [lmap length [lsort -integer [dict keys $counts]] {
      format "%d: %d" $length [dict get $counts $length]
    }] {, }]"
    puts "  runs over $longest_allowed cells: [llength $over]"
    foreach entry [lsort -integer -decreasing -index 0 [lmap run $over {list [llength $run] $run}]] {
      lassign $entry length run
      puts [format "    %3d cells  %s to %s" $length [lindex $run 0 0] [lindex $run end 0]]
    }

    puts "  trunk repeaters (buffers on nets of $trunk_length um or more, not counted in runs): [llength $repeaters]"
    puts [format "    %-50s %-20s %-50s %9s  %s" instance cell net length from]
    foreach repeater [lsort -real -decreasing -index 3 $repeaters] {
      lassign $repeater name cell net length source
      puts [format "    %-50s %-20s %-50s %6.1f um  %s" $name $cell $net $length \
        [expr {$source eq "routed" ? "routed wire" : "pin box"}]]
    }
    if {[llength $longest] > $longest_allowed} {
      lappend failures "$port has a run of [llength $longest] cells, [lindex $longest 0 0] to [lindex $longest end 0]"
    }
  }
  if {[llength $failures]} {
    error "runs longer than $longest_allowed cells: [join $failures {; }]"
  }
} message]} {
  puts "clock_runs: FAILED: $message"
  exit 1
}
puts "clock_runs: no run longer than $longest_allowed cells in $database"
exit 0
