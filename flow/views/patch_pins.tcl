# brings the signal pins of a macro master in a database up to its run-time view (flow/views/macro_lef.py): every
# shape of each signal pin is replaced by the view's rectangles, and the master's pin access is cleared, so that
# a database made before the view changed can be routed with the view that sign-off reads
proc patch_pins {master_name view} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  # pin name -> list of {layer x0 y0 x1 y1} in database units, signal pins only
  set shapes [dict create]
  set input [open $view]
  set pin ""
  set layer_name ""
  set supply 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
      set supply 0
      dict set shapes $pin {}
    } elseif {$pin ne "" && [regexp {^\s*END (\S+)} $line -> name] && $name eq $pin} {
      if {$supply} {
        dict unset shapes $pin
      }
      set pin ""
    } elseif {$pin ne "" && [regexp {USE (POWER|GROUND)} $line]} {
      set supply 1
    } elseif {$pin ne "" && [regexp {LAYER (\S+)} $line -> layer_name]} {
    } elseif {$pin ne "" && [regexp {RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)} $line -> x0 y0 x1 y1]} {
      dict lappend shapes $pin [list $layer_name {*}[lmap v [list $x0 $y0 $x1 $y1] {expr {round($v * $dbu)}}]]
    }
  }
  close $input
  set patched 0
  dict for {name rects} $shapes {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      error "$master_name has no pin $name"
    }
    set mpins [$mterm getMPins]
    if {[llength $mpins] != 1 || [llength $rects] == 0} {
      error "$master_name/$name: [llength $mpins] pins, [llength $rects] rectangles in the view"
    }
    set mpin [lindex $mpins 0]
    foreach box [$mpin getGeometry] {
      odb::dbBox_destroy $box
    }
    foreach rect $rects {
      lassign $rect layer_name x0 y0 x1 y1
      odb::dbBox_create $mpin [[ord::get_db_tech] findLayer $layer_name] $x0 $y0 $x1 $y1
    }
    incr patched
  }
  $master clearPinAccess 0
  puts "$master_name: $patched signal pins patched from $view"
  return $patched
}
