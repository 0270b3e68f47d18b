source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(FLOW_BUILD)/3_macros.odb
set block [ord::get_db_block]

# taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strap positions: M5 on M7 tracks PDN_VDD_TRACK and PDN_VSS_TRACK of every reserved period, and M8
# centred between M6 straps, because pdngen builds no M5 to M8 stack through an M6 strap; the stacks
# then touch unreserved M7 tracks only
set m7_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M7]]
set track_x [ord::dbu_to_microns [lindex [$m7_grid getGridX] 0]]
set track_pitch [ord::dbu_to_microns [expr {[lindex [$m7_grid getGridX] 1] - [lindex [$m7_grid getGridX] 0]}]]
set vdd_x [expr {$track_x + $::env(PDN_VDD_TRACK) * $track_pitch}]
set vss_x [expr {$track_x + $::env(PDN_VSS_TRACK) * $track_pitch}]
set m5_pitch [expr {2 * $::env(M7_RESERVED_PERIOD) * $track_pitch}]
set m5_width 0.12
set m6_pitch 4.32
set m6_width 0.288
set m8_pitch [expr {2 * $m6_pitch}]
set m8_width 1.6
set m9_pitch 10.8
set m9_width 1.6
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set vdd_y [expr {$core_bottom + $m6_pitch / 2}]

# offset of a strap centred at position from a grid that starts at origin
proc strap_offset {position origin pitch} {
  set offset [expr {fmod($position - $origin, $pitch)}]
  return [expr {$offset < 0 ? $offset + $pitch : $offset}]
}

# standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$vss_x - $vdd_x - $m5_width}] \
  -pitch $m5_pitch -offset [strap_offset $vdd_x $core_left $m5_pitch] -starts_with POWER
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$m6_pitch / 2 - $m6_width}] \
  -pitch $m6_pitch -offset [strap_offset $vdd_y $core_bottom $m6_pitch] -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -pitch $m8_pitch -offset [strap_offset [expr {$vdd_y + $m6_pitch / 4}] $core_bottom $m8_pitch] -starts_with POWER
# narrow M8 straps halfway between the wide ones, so that the register files get a second M8 strap of each net
# (run H0: 4% drop at their supply pins); 0.46 um keeps the 1 um spacing that the wide straps need, and gives
# their stacks as many V6 as V7 rows
set m8_narrow_width 0.46
add_pdn_stripe -grid core -layer M8 -width $m8_narrow_width -spacing [expr {$m8_pitch / 2 - $m8_narrow_width}] \
  -pitch $m8_pitch -offset [strap_offset [expr {$vdd_y + 3 * $m6_pitch / 4}] $core_bottom $m8_pitch] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset [expr {$m9_pitch / 4}] -starts_with POWER
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}
# at most 8 rows in the M5 to M8 stacks: their M6 pad then stays under the 640 nm M6 width limit (M6.W.2), and
# the V7 rows match the V6 rows, whose M7 pad is all the enclosure that a V7 cut gets (V7.M7.EN.1)
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grids: turned macros have vertical M4 stripes, crossed by M6 with stacked vias; the others
# have horizontal stripes, crossed by M5
# the macro grids take half the placement halo, because at the full halo the core grid ends on the outer
# rail of the rows beside a macro and pdngen leaves that rail without vias
set halo [expr {$::env(MACRO_HALO) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  set left [ord::dbu_to_microns [$box xMin]]
  set bottom [ord::dbu_to_microns [$box yMin]]
  set turned [expr {[$inst getOrient] in {R90 MYR90}}]
  set register_file [expr {$turned && [[$inst getMaster] getName] eq "fakeregfile_64x64"}]
  # a strap over a supply stripe of its own net keeps the M4 to M6 stacks off that stripe; the register file's
  # stripes alternate every 0.768 um (12 M7 tracks) from a VDD stripe at track PDN_VDD_TRACK, so its straps go
  # 4 and 8 tracks further, between the stripes
  if {$register_file} {
    set macro_vdd_x [expr {$vdd_x + 4 * $track_pitch}]
    set macro_vss_x [expr {$vdd_x + 8 * $track_pitch}]
  } else {
    set macro_vdd_x $vdd_x
    set macro_vss_x $vss_x
  }
  regsub -all {[][\\.*+?(){}|^$]} $name {\\&} pattern
  define_pdn_grid -name $name -macro -instances [list "^$pattern\$"] -halo [list $halo $halo $halo $halo] \
    -voltage_domains CORE
  add_pdn_stripe -grid $name -layer M5 -width $m5_width -spacing [expr {$macro_vss_x - $macro_vdd_x - $m5_width}] \
    -pitch $m5_pitch -offset [strap_offset $macro_vdd_x $left $m5_pitch] -starts_with POWER
  add_pdn_stripe -grid $name -layer M6 -width $m6_width -spacing [expr {$m6_pitch / 2 - $m6_width}] \
    -pitch $m6_pitch -offset [strap_offset $vdd_y $bottom $m6_pitch] -starts_with POWER
  if {$turned} {
    add_pdn_connect -grid $name -layers {M4 M6}
  } else {
    add_pdn_connect -grid $name -layers {M4 M5}
  }
  add_pdn_connect -grid $name -layers {M5 M6}
  add_pdn_connect -grid $name -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
  # register files: a second M6 strap beside each, halfway to the narrow M8 strap; none may cross an M8 strap,
  # or pdngen stacks no vias to it there
  if {$register_file} {
    set shift [expr {($m6_pitch / 4 + $m6_width / 2 - $m8_narrow_width / 2) / 2}]
    add_pdn_stripe -grid $name -layer M6 -width $m6_width -spacing [expr {$m6_pitch / 2 - 2 * $shift - $m6_width}] \
      -pitch $m6_pitch -offset [strap_offset [expr {$vdd_y - $m6_pitch / 2 + $shift}] $bottom $m6_pitch] -starts_with GROUND
  }
}

pdngen

# no supply via or M5 strap on the turned macros' pin rows
source $::env(FLOW_DIR)/pdn_pin_rows.tcl
clear_pin_rows $::env(PIN_ROW_CLEARANCE_OUTSIDE) $::env(PIN_ROW_CLEARANCE_INSIDE)

# M2 end caps on the rails' V1 arrays: the via rule leaves the end cuts 5 nm of M2 with the V2 pad, which the deck
# counts as no end cap, so a router or cell V1 on the next M2 track falls under V1.S.3 (30 nm) at 27 to 28.5 nm
# (runs I and I2: all 269 to 274 markers); with a cap the pair is judged by V1.S.4 (27 nm)
set m2 [[ord::get_db_tech] findLayer M2]
set v1 [[ord::get_db_tech] findLayer V1]
set cap [ord::microns_to_dbu $::env(PDN_V1_END_CAP)]
set capped 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      lassign [$sbox getViaXY] x y
      set cuts {}
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $v1} {
          lappend cuts $box
        }
      }
      if {$cuts eq {}} continue
      odb::dbSBox_create $swire $m2 [expr {$x + [tcl::mathfunc::min {*}[lmap box $cuts {$box xMin}]] - $cap}] \
        [expr {$y + [tcl::mathfunc::min {*}[lmap box $cuts {$box yMin}]]}] \
        [expr {$x + [tcl::mathfunc::max {*}[lmap box $cuts {$box xMax}]] + $cap}] \
        [expr {$y + [tcl::mathfunc::max {*}[lmap box $cuts {$box yMax}]]}] [$sbox getWireShapeType]
      incr capped
    }
  }
}
puts "supply V1 arrays with M2 end caps: $capped"
check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(FLOW_BUILD)/4_pdn.odb
