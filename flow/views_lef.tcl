read_db $env(FINAL).odb

# every used layer blocked over the die, pins and supply straps kept as pins
write_abstract_lef -bloat_occupied_layers $env(VIEW_OUT)
