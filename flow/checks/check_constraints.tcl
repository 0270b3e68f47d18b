set failures 0
proc check {name ok {detail ""}} {
  global failures
  if {$ok} {
    puts "PASS  $name $detail"
  } else {
    puts "FAIL  $name $detail"
    incr failures
  }
}

if {[catch {
  foreach name {FLOW_BUILD FLOW_DIR DESIGN CHECK_MODE PLATFORM_DIR LIBERTY_LVT LIBERTY_SLVT LIBERTY_MACROS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  set mode $::env(CHECK_MODE)
  set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(FLOW_BUILD)/5_global_place.odb"}]
  set sdc constraints/$::env(DESIGN)_$mode.sdc
  foreach path [list $database $sdc] {
    if {![file readable $path]} {
      error "cannot read $path"
    }
  }

  source $::env(FLOW_DIR)/libraries.tcl
  read_db $database
  source $::env(PLATFORM_DIR)/setRC.tcl
  set block [ord::get_db_block]

  # constraints of the mode: any warning means a name that matches nothing or a command that failed
  utl::redirectStringBegin
  set status [catch {read_sdc $sdc} message]
  set sdc_log [utl::redirectStringEnd]
  if {$status} {
    error "read_sdc $sdc: $message"
  }
  set sdc_messages [lsearch -all -inline -regexp [split $sdc_log "\n"] {WARNING|ERROR}]
  check "$mode constraints match the design" [expr {[llength $sdc_messages] == 0}] \
    "[llength $sdc_messages] messages [lrange $sdc_messages 0 4]"

  # every endpoint constrained, every input and output with a delay, every register clocked; in shift
  # the clock gates' test enables are held at 1, which OpenSTA lets no clock edge through, so scan_en
  # is left free there as in the flow
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }
  utl::redirectStringBegin
  set status [catch {check_setup -verbose} message]
  set setup_log [utl::redirectStringEnd]
  if {$status} {
    error "check_setup: $message"
  }
  set findings {}
  set heading ""
  foreach line [split $setup_log "\n"] {
    if {[string trim $line] eq ""} continue
    if {![string match " *" $line]} {
      set heading $line
    } else {
      lappend findings "$heading [string trim $line]"
    }
  }
  check "$mode check_setup clean" [expr {[llength $findings] == 0}] \
    "[llength $findings] findings [lrange $findings 0 3]"

  # macros legal: fixed, inside the core, on the manufacturing grid, apart
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set illegal {}
  foreach inst $macros {
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend illegal "[$inst getName] not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend illegal "[$inst getName] outside the core"
    }
    if {$x % $grid || $y % $grid} {
      lappend illegal "[$inst getName] off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$box xMax] > [$obox xMin] && [$box yMin] < [$obox yMax] && [$box yMax] > [$obox yMin]} {
        lappend illegal "[$inst getName] overlaps [$other getName]"
      }
    }
  }
  check "macros legal" [expr {[llength $macros] == 22 && [llength $illegal] == 0}] \
    "[llength $macros] macros, [llength $illegal] faults [lrange $illegal 0 4]"

  # supplies: every supply pin on its net, and each net one connected grid; cells are not legalized
  # yet, so the grid is checked without their rail contacts
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  check "supply pins connected" [expr {[llength $loose] == 0}] "[llength $loose] loose [lrange $loose 0 4]"
  foreach net {VDD VSS} {
    utl::redirectStringBegin
    set status [catch {check_power_grid -net $net -floorplanning} message]
    set grid_log [utl::redirectStringEnd]
    check "power grid $net" [expr {$status == 0}] \
      [expr {$status ? "$message [lrange [split [string trim $grid_log] "\n"] 0 3]" : ""}]
  }
} message]} {
  puts "FAIL  check could not run: $message"
  exit 2
}

puts [expr {$failures ? "check_constraints: $failures failed" : "check_constraints: all passed"}]
exit [expr {$failures ? 1 : 0}]
