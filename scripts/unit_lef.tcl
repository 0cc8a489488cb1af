# abstract of a routed level: its pins as routed, and every metal used
# inside the outline as an obstruction
read_db $::env(ODB_FILE)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
