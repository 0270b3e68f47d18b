read_db $::env(FLOW_BUILD)/final.odb
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
