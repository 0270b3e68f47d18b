# pin centres by edge and port group, for the pin table of the integration notes
read_db $::env(PIN_TABLE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set groups [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
    set along $y
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
    set along $y
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
    set along $x
  } else {
    set edge north
    set along $x
  }
  set name [$bterm getName]
  regsub {\[.*} $name {} base
  if {$base in {clk axi_clk rst_n scan_in scan_out} && ($base ni {scan_in scan_out} || $edge eq "south")} {
    puts [format "port %-12s %-6s %-3s %s %.3f" $name $edge $layer [expr {$edge in {west east} ? "y" : "x"}] $along]
  }
  dict lappend groups [list $edge $layer] $along
}
dict for {key values} $groups {
  lassign $key edge layer
  set sorted [lsort -real $values]
  puts [format "group %-6s %-3s pins %4d from %.3f to %.3f" $edge $layer [llength $sorted] [lindex $sorted 0] \
    [lindex $sorted end]]
}
