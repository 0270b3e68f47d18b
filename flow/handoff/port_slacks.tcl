# Writes the worst setup and hold slack through each data port in ps, first with the constraints' derates and then
# without them, which leaves the session without derates. INF stands for no timed path. Clock ports and ports that
# case analysis holds constant are left out.
proc write_port_slacks {path} {
  set ports {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set pin [sta::get_port_pin_error port $port]
    if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
    lappend ports [list [get_full_name $port] $port]
  }

  set ports [lsort -dictionary -index 0 $ports]

  set slacks {}
  foreach entry $ports {
    lassign $entry name port
    dict set slacks $name [list [get_property $port direction] [get_property $port slack_max] \
      [get_property $port slack_min]]
  }
  unset_timing_derate
  set stream [open $path w]
  puts $stream "port direction setup hold setup_underated hold_underated"
  foreach entry $ports {
    lassign $entry name port
    puts $stream [join [list $name {*}[dict get $slacks $name] [get_property $port slack_max] \
      [get_property $port slack_min]]]
  }
  close $stream
}
