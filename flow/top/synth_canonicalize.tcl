# the tile is a black box here, and OpenROAD's netlist reader refuses a parameter on a macro instance
setparam -unset SLOTS t:manor_tile
