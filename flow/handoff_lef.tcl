read_db $::env(PNR_DIR)/final.odb

# Every layer in use is blocked over the die, except at the pins, so the top routes only over what is free.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/$::env(TOP).lef
