# the tile is a black box here, and OpenROAD's netlist reader refuses a parameter on a macro instance
setparam -unset SLOTS t:manor_tile

# the time base and the core reset reach each column through registers of their own; without keep,
# synthesis merges the copies that carry equal values into one register that drives the whole strip
yosys proc tp_time
setattr -set keep 1 tp_time/t:*dff*
