# a buffer beside each input port whose setup paths fail, so that repair_timing can rebuffer the net behind it:
# the resizer does not buffer a net that a port drives, and a scan_in port at the die's north edge reached its
# chain's first flop 320 um away unbuffered (run F's tree stage: 349 ps on the port's net, slack -104 ps at SS)
proc buffer_failing_inputs {buffer_cell} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set inside [ord::microns_to_dbu 3.0]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {CLOCK POWER GROUND}} continue
    set name [$bterm getName]
    set paths [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} continue
    set slack [get_property [lindex $paths 0] slack]
    if {$slack eq "" || $slack >= 0} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inside), [$core xMax] - $inside)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inside), [$core yMax] - $inside)}]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [[$bterm getNet] getName]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name port_buffer_$count
    puts [format "port buffer %d on %s, slack %.1f ps" $count $name $slack]
    incr count
  }
  return $count
}

# Buffers that meet a port stay put: the setup repair's unbuffering took the buffers of 18 inputs away in run I's
# global route, and sign-off wants a buffer between every port and the logic
proc keep_port_buffers {} {
  set block [ord::get_db_block]
  set kept {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
    foreach iterm [$net getITerms] {
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend kept [$iterm getInst]
      }
    }
  }
  set ::port_buffer_names [lsort -unique [lmap inst $kept {$inst getName}]]
  if {$::port_buffer_names ne {}} {
    set_dont_touch [get_cells $::port_buffer_names]
  }
  return [llength $::port_buffer_names]
}

# Hold repair may buffer behind a kept buffer, but with the buffer dont_touch it finds no load to buffer on the
# port's net and stops (RSZ-3009 on scan_in[16] in run L's global route), and global_connect skips dont_touch cells
# (ODB-0383), so the buffers are released for both
proc release_port_buffers {} {
  if {[info exists ::port_buffer_names] && $::port_buffer_names ne {}} {
    unset_dont_touch [get_cells $::port_buffer_names]
  }
}
