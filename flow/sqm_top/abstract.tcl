# sqm_top abstract LEF for chip integration, from the ECO database
# Environment: ABSTRACT_ODB, ABSTRACT_LEF
read_db $::env(ABSTRACT_ODB)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
