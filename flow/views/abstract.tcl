read_db $::env(VIEWS_ODB)

write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUTPUT)
