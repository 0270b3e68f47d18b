source $::env(FLOW_DIR)/handoff/port_slacks.tcl

# the model in a wrapper with the block's ports
read_liberty $::env(HANDOFF_MODEL)
read_verilog $::env(HANDOFF_MODEL_TOP)
link_design $::env(DESIGN)_model

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_port_slacks $::env(HANDOFF_PORTS)
