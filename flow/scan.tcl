# clock port behind a net, through buffers and clock gates
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$driver findITerm $input]
    if {$iterm eq "NULL"} {
      return ""
    }
    set net [$iterm getNet]
  }
  return ""
}

# members {x y item}: down the left half, then up the right half, so that both ends lie north
proc down_and_up {members} {
  set middle [lindex [lsort -real -index 0 $members] [expr {[llength $members] / 2}] 0]
  set down {}
  set up {}
  foreach member $members {
    if {[lindex $member 0] < $middle} {
      lappend down $member
    } else {
      lappend up $member
    }
  }
  return [concat [lsort -real -decreasing -index 1 $down] [lsort -real -index 1 $up]]
}

# chains: lists of scan flops, stitched from scan_in[i] to scan_out[i] in order
proc stitch_chains {chains} {
  set block [ord::get_db_block]
  set index 0
  foreach chain $chains {
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$index"]
      [$block findBTerm "scan_in\[$index\]"] connect $previous
    }
    foreach flop $chain {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    set output [$block findBTerm "scan_out\[$index\]"]
    set old [$output getNet]
    $output disconnect
    $output connect $previous

    # the net that the port leaves keeps the port's name, and a written netlist would merge the two
    if {$old ne "NULL" && $old ne $previous && [$old getName] eq [$output getName]} {
      $old rename "scan_out_${index}_net"
    }
    puts "scan chain $index: [llength $chain] flops"
    incr index
  }
}

# members {x y item} in sectors of about equal flop count around the scan pins, each sector out and
# back, so that every chain starts and ends beside its pins; the flop count of a member is its item's length
proc sector_chains {members apex count} {
  lassign $apex px py
  set angled [lsort -real -index 3 [lmap member $members {
    lassign $member x y
    concat $member [expr {atan2($py - $y, $x - $px)}] [expr {abs($x - $px) + abs($y - $py)}]
  }]]
  set total [tcl::mathop::+ {*}[lmap member $angled {llength [lindex $member 2]}]]
  set sectors {}
  set sector {}
  set filled 0
  foreach member $angled {
    lappend sector $member
    incr filled [llength [lindex $member 2]]
    if {$filled >= $total * ([llength $sectors] + 1) / $count && [llength $sectors] < $count - 1} {
      lappend sectors $sector
      set sector {}
    }
  }
  lappend sectors $sector
  return [lmap sector $sectors {
    set half [expr {[llength $sector] / 2}]
    concat [lsort -real -index 4 [lrange $sector 0 [expr {$half - 1}]]] \
      [lsort -real -decreasing -index 4 [lrange $sector $half end]]
  }]
}
