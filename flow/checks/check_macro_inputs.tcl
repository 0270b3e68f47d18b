if {[catch {
  foreach name {FLOW_BUILD FLOW_DIR DESIGN PLATFORM_DIR LIBERTY_LVT LIBERTY_SLVT LIBERTY_MACROS TECH_LEF CELL_LEFS
                MACRO_LEFS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  set netlist [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : "$::env(FLOW_BUILD)/1_synth.v"}]
  foreach path [concat [list $netlist $::env(TECH_LEF)] $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(LIBERTY_LVT) \
                  $::env(LIBERTY_SLVT) $::env(LIBERTY_MACROS)] {
    if {![file readable $path]} {
      error "cannot read $path"
    }
  }

  source $::env(FLOW_DIR)/libraries.tcl
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  if {[catch {read_verilog $netlist} message] || [catch {link_design $::env(DESIGN)} message]} {
    error "$netlist: $message"
  }

  # flip-flop outputs, without the macros that OpenSTA counts as registers
  set macro_names {fakeram7_256x256 fakeram7_256x34 fakeregfile_64x64}
  set flop_outputs [dict create]
  foreach pin [all_registers -edge_triggered -output_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] ni $macro_names} {
      dict set flop_outputs [get_full_name $pin] 1
    }
  }
  if {[dict size $flop_outputs] == 0} {
    error "no flip-flops found in $netlist"
  }

  # pins to check: macro inputs without the clocks, clock-gate enables
  set checked {}
  set macro_count 0
  foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    set ref [get_property $cell ref_name]
    if {$ref ni $macro_names} {
      error "unexpected macro $ref at [get_full_name $cell]"
    }
    incr macro_count
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set port [get_lib_pins */$ref/[get_property $pin lib_pin_name]]
      if {![get_property $port is_clock]} {
        lappend checked $pin
      }
    }
  }
  set gate_count 0
  foreach cell [get_cells -hierarchical -filter "ref_name =~ ICGx*"] {
    incr gate_count
    lappend checked [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
  }
  if {$macro_count != 22 || $gate_count == 0} {
    error "$macro_count macros and $gate_count clock gates in $netlist, expected 22 macros and some gates"
  }

  # walk back through buffers and inverters to the driver
  set offending 0
  set constant 0
  foreach pin $checked {
    set net [get_nets -of_objects $pin]
    set verdict "more than 64 buffers and inverters"
    for {set stage 0} {$stage < 64} {incr stage} {
      set drivers [get_pins -of_objects $net -filter "direction == output"]
      set ports [get_ports -of_objects $net -filter "direction == input"]
      if {[llength $drivers] + [llength $ports] != 1} {
        set verdict "[llength $drivers] drivers and [llength $ports] ports"
        break
      }
      if {[llength $ports]} {
        set verdict "port [get_full_name $ports]"
        break
      }
      set driver [lindex $drivers 0]
      set cell [get_cells -of_objects $driver]
      set ref [get_property $cell ref_name]
      set lib_cell [get_lib_cells */$ref]
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
      if {[dict exists $flop_outputs [get_full_name $driver]]} {
        set verdict flop
        break
      }
      if {[llength $inputs] == 0} {
        set verdict constant
        break
      }
      if {([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]) && [llength $inputs] == 1} {
        set net [get_nets -of_objects [lindex $inputs 0]]
        continue
      }
      set verdict "logic [get_full_name $driver] ($ref) on [get_full_name [get_nets -of_objects $driver]]"
      break
    }
    if {$verdict eq "constant"} {
      incr constant
    } elseif {$verdict ne "flop"} {
      puts "FAIL  [get_full_name $pin] driven by $verdict"
      incr offending
    }
  }
} message]} {
  puts "FAIL  check could not run: $message"
  exit 2
}

puts "check_macro_inputs: $offending of [llength $checked] pins fed by logic ($macro_count macros, $gate_count clock\
  gates, $constant pins tied)"
exit [expr {$offending ? 1 : 0}]
