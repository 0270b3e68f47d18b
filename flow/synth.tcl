yosys -import

set top $::env(DESIGN)
set period_ps $::env(CLOCK_PERIOD_PS)

# kit cells and macros as black boxes
foreach lib [concat $::env(LIBERTY_LVT) $::env(LIBERTY_MACROS)] {
  read_liberty -lib $lib
}

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}
set liberty {}
foreach lib $::env(LIBERTY_LVT) {
  lappend liberty -liberty $lib
}

# elaboration; the unit count keeps the modules
set hierarchy [expr {$::env(SYNTH_UNITS) ne "" ? "--keep-hierarchy" : ""}]
read_slang -D SYNTHESIS --top $top {*}$hierarchy {*}$::env(RTL_FILES)
hierarchy -check -top $top

# assertions and prints have no cells
chformal -remove
delete t:\$print t:\$check

if {$::env(SYNTH_UNITS) ne ""} {
  # unit sizes: the same mapping with the hierarchy kept
  synth -top $top
  dfflibmap {*}$liberty {*}$dont_use
  abc -D $period_ps {*}$liberty {*}$dont_use
  opt_clean -purge
  set full [file rootname $::env(SYNTH_UNITS)]_stat.txt
  tee -q -o $full stat -top $top {*}$liberty

  # units below the top, with their submodules, summed by module
  set stream [open $full]
  set report [read $stream]
  close $stream
  set units [dict create]
  set count [dict create]
  set in_hierarchy 0
  foreach line [split $report "\n"] {
    if {[string match "*=== design hierarchy ===*" $line]} {
      set in_hierarchy 1
    } elseif {$in_hierarchy && [regexp {^\s*(\d+)\s+\S+ ([A-Za-z_]\w*)\$} $line -> cells unit]} {
      dict incr units $unit
      dict incr count $unit $cells
    } elseif {$in_hierarchy && [regexp "^\\s*(\\d+)\\s+\\S+ $top\$" $line -> total]} {
      set top_cells $total
    }
  }
  set stream [open $::env(SYNTH_UNITS) w]
  puts $stream [format "%-24s %9s %9s" unit instances cells]
  foreach unit [lsort [dict keys $units]] {
    puts $stream [format "%-24s %9d %9d" $unit [dict get $units $unit] [dict get $count $unit]]
  }
  puts $stream [format "%-24s %9s %9d" $top "" $top_cells]
  close $stream
  exit
}

synth -top $top -flatten

# registers keep the names of the signals they drive
yosys rename -wire -suffix _reg t:\$_*DFF*

# flip-flops map to DFFHQN only, so that each can be swapped for an SDFH scan flop
dfflibmap {*}$liberty {*}$dont_use
opt

setundef -zero
abc -D $period_ps {*}$liberty {*}$dont_use
splitnets
opt_clean -purge

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

tee -o $::env(SYNTH_REPORT) stat {*}$liberty
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $::env(SYNTH_NETLIST)
