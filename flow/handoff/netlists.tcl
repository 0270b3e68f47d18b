read_db $::env(FLOW_BUILD)/final.odb
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_PHYSICAL_NETLIST)
