source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(FLOW_BUILD)/2_floorplan.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set grid [[ord::get_db_tech] getManufacturingGrid]
set halo $::env(MACRO_HALO)

# the macros of one unit, by master and instance name, sorted by name
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# M5 supply straps sit on M7 track PDN_VDD_TRACK of every M7_RESERVED_PERIOD, so that their via stacks
# to M8 stay off the reserved tracks; a turned macro is moved by less than half a period so that its
# vertical VDD stripes line up with those straps
set m7_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M7]]
set track_x [lindex [$m7_grid getGridX] 0]
set track_pitch [expr {[lindex [$m7_grid getGridX] 1] - $track_x}]
set strap_period [expr {$::env(M7_RESERVED_PERIOD) * $track_pitch}]
set vdd_strap_x [expr {$track_x + $::env(PDN_VDD_TRACK) * $track_pitch}]

set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m5_origin [lindex [$m5_grid getGridX] 0]
set m5_pitch [expr {[lindex [$m5_grid getGridX] 1] - $m5_origin}]

# lower-left corner in core coordinates (um), snapped to the manufacturing grid
proc place {inst x y orient} {
  global core_left core_bottom grid strap_period vdd_strap_x m5_origin m5_pitch
  $inst setOrient $orient
  set x [expr {round(([ord::microns_to_dbu [expr {$core_left + $x}]]) / $grid) * $grid}]
  set y [expr {round(([ord::microns_to_dbu [expr {$core_bottom + $y}]]) / $grid) * $grid}]
  $inst setLocation $x $y
  if {$orient in {R90 MYR90}} {
    set stripe [[$inst findITerm VDD] getBBox]
    set stripe_x [expr {[$stripe xMin] + [ord::microns_to_dbu 0.048]}]
    set shift [expr {($vdd_strap_x - $stripe_x) % $strap_period}]
    if {$shift > $strap_period / 2} {
      set shift [expr {$shift - $strap_period}]
    }
    set x [expr {$x + $shift}]

    # the macro then moves by less than half an M5 pitch so that the M5 tracks inside each signal pin lie as far
    # from the pin's ends as they can: a via on a track at a pin's end reaches into the macro's obstruction, and
    # a detailed-routing worker whose edge cuts the pin between its tracks keeps only that end (DRT-0255, run G).
    # A pin as long as an odd number of pitches has its centre on a track; one as long as an even number, its
    # centre halfway between two.
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        set pin [$iterm getBBox]
        break
      }
    }
    set pin_length [expr {[$pin xMax] - [$pin xMin]}]
    set target 0
    if {$pin_length % $m5_pitch == 0 && ($pin_length / $m5_pitch) % 2 == 0} {
      set target [expr {$m5_pitch / 2}]
    }
    set residue [expr {(([$pin xMin] + [$pin xMax]) / 2 + $shift - $m5_origin - $target) % $m5_pitch}]
    if {$residue > $m5_pitch / 2} {
      set residue [expr {$residue - $m5_pitch}]
    }
    set x [expr {$x - $residue}]
    $inst setLocation $x $y
  }
  $inst setPlacementStatus FIRM
  puts [format "%-70s %-6s %9.3f %9.3f" [$inst getName] $orient [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc soft_blockage {x1 y1 x2 y2} {
  global core_left core_bottom
  create_blockage -soft -region [list [expr {$core_left + $x1}] [expr {$core_bottom + $y1}] \
    [expr {$core_left + $x2}] [expr {$core_bottom + $y2}]]
}

set array [find_macros fakeram7_256x256 *check_message_memory*]
set banks [find_macros fakeram7_256x256 *posterior_memory*]
set buffers [find_macros fakeregfile_64x64 *intermediate_buffer*]
set schedule [find_macros fakeram7_256x34 *schedule_store*]
if {[llength $array] != 12 || [llength $banks] != 4 || [llength $buffers] != 4 || [llength $schedule] != 2} {
  error "macros found: [llength $array] check message, [llength $banks] posterior, [llength $buffers] buffer, [llength $schedule] schedule"
}

# turned by 90 degrees: width and height swap
set ram_width 84.0
set ram_height 33.25
set regfile_width 28.0
set regfile_height 8.36
set schedule_width 8.93
set schedule_height 42.0

# check-message array, flush with the north edge: depth group d in row d from the top, lane group g in column g
set column_pitch [expr {$core_width / 4}]
set row_gap $::env(ARRAY_ROW_GAP)
foreach inst $array {
  if {![regexp {depth\D*(\d+).*group\D*(\d+)} [$inst getName] -> depth group]} {
    error "no depth and group in [$inst getName]"
  }
  set x [expr {$group * $column_pitch + ($column_pitch - $ram_width) / 2}]
  set y [expr {$core_height - $ram_height - $depth * ($ram_height + $row_gap)}]
  place $inst $x $y R90
}
set array_bottom [expr {$core_height - 3 * $ram_height - 2 * $row_gap}]

# register files at the top of each lane group, pins facing the lanes
set regfile_top [expr {$array_bottom - 10.0}]
foreach inst $buffers {
  if {![regexp {group\D*(\d+)} [$inst getName] -> group]} {
    error "no group in [$inst getName]"
  }
  place $inst [expr {$group * $column_pitch + ($column_pitch - $regfile_width) / 2}] \
    [expr {$regfile_top - $regfile_height}] R90
}

# posterior banks: 2 x 2 around the bank channel, upper pair pins down, lower pair mirrored so bit i
# of every bank lies at the same x
set bank_gap 10.0
set cluster_left [expr {$core_width / 2 - $bank_gap / 2 - $ram_width}]
set lower_bottom 4.32
set upper_bottom [expr {$lower_bottom + $ram_height + $::env(BANK_CHANNEL)}]
foreach inst $banks {
  if {![regexp {bank\D*(\d+)} [$inst getName] -> bank]} {
    error "no bank in [$inst getName]"
  }
  set x [expr {$cluster_left + ($bank % 2) * ($ram_width + $bank_gap)}]
  if {$bank < 2} {
    place $inst $x $upper_bottom R90
  } else {
    place $inst $x $lower_bottom MYR90
  }
}

# schedule macros east of the banks, stacked, pins facing west: in the south-west, the sequencer's fetch queue
# settled in the bank channel 140 um from their pins, with AXI4-Lite loading the tables from the south-east
set schedule_left [expr {$cluster_left + 2 * $ram_width + $bank_gap + 27.0}]
set y $lower_bottom
foreach inst $schedule {
  place $inst $schedule_left $y R0
  set y [expr {$y + $schedule_height + 6.0}]
}

# keep-outs
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 5
for {set row 0} {$row < 2} {incr row} {
  set y [expr {$core_height - ($row + 1) * $ram_height - $row * $row_gap}]
  soft_blockage 0 [expr {$y - $row_gap}] $core_width $y
}
for {set group 1} {$group < 4} {incr group} {
  set x [expr {$group * $column_pitch}]
  soft_blockage [expr {$x - ($column_pitch - $ram_width) / 2}] $array_bottom \
    [expr {$x + ($column_pitch - $ram_width) / 2}] $core_height
}
# the strips between the outer array columns and the core's sides: filled with cells, they overflowed
# horizontally in the row gaps of column 0
set strip [expr {($column_pitch - $ram_width) / 2}]
soft_blockage 0 $array_bottom $strip $core_height
soft_blockage [expr {$core_width - $strip}] $array_bottom $core_width $core_height
soft_blockage [expr {$cluster_left + $ram_width}] $lower_bottom \
  [expr {$cluster_left + $ram_width + $bank_gap}] [expr {$upper_bottom + $ram_height}]
soft_blockage $schedule_left [expr {$lower_bottom + $schedule_height}] \
  [expr {$schedule_left + $schedule_width}] [expr {$lower_bottom + $schedule_height + 6.0}]

# pins by edge: streams low on their sides near their units, axi south-east with the axi_clk scan chain, the other
# scan chains north between array columns
set stream_top [expr {$core_bottom + $upper_bottom + $ram_height}]
set_io_pin_constraint -pin_names [get_ports {llr_*}] -region left:[expr {$core_bottom + 5}]-$stream_top
set_io_pin_constraint -pin_names [get_ports {hd_*}] -region right:[expr {$core_bottom + 5}]-$stream_top
set_io_pin_constraint -pin_names [get_ports {s_axi_* irq axi_rst_n scan_in[16] scan_out[16]}] \
  -region bottom:[expr {$core_left + $core_width * 0.70}]-[expr {$core_left + $core_width * 0.95}]
set_io_pin_constraint -pin_names [get_ports {clk axi_clk rst_n}] \
  -region bottom:[expr {$core_left + $core_width * 0.45}]-[expr {$core_left + $core_width * 0.55}]
set gap_center [expr {$core_left + 2 * $column_pitch}]
set north_scan [get_ports scan_en]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend north_scan {*}[get_ports "scan_in\[$chain\] scan_out\[$chain\]"]
}
set_io_pin_constraint -pin_names $north_scan \
  -region top:[expr {$gap_center - 8}]-[expr {$gap_center + 8}]
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL)

write_db $::env(FLOW_BUILD)/3_macros.odb
