read_db $::env(FLOW_BUILD)/final.odb
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $::env(FLOW_BUILD)/final.v
