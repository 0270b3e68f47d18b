source $::env(FLOW_DIR)/handoff/port_slacks.tcl

# this corner's libraries only: with a second corner loaded, the fast view takes the slow corner's clock-to-output
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(HANDOFF_LIBERTY) {
  read_liberty $lib
}
read_db $::env(FLOW_BUILD)/final.odb
read_spef $::env(FLOW_BUILD)/final.spef

# the constraints propagate the clocks only once the tree is built
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# The model and the flat timing of the ports take a session each. Once the session has timed the block,
# write_timing_model makes the clock-to-output arcs up to 60 ps slower, and after it the outputs' slacks read up to
# 30 ps better. write_timing_model ignores set_timing_derate, so the model holds no on-chip variation.
if {[info exists ::env(HANDOFF_MODEL)]} {
  write_timing_model -library_name $::env(DESIGN)_$::env(HANDOFF_CORNER) -cell_name $::env(DESIGN) \
    $::env(HANDOFF_MODEL)
} else {
  write_port_slacks $::env(HANDOFF_PORTS)
}
