read_db $::env(LAYOUT)
file mkdir build/manor_tile/views
write_abstract_lef -bloat_occupied_layers build/manor_tile/views/manor_tile.lef
