read_db $::env(ABSTRACT_ODB)

# Every layer that the block uses is blocked over its whole area, so the top
# routes over it only above M6
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
