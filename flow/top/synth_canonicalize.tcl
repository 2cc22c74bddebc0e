# the tile is a black box here, and OpenROAD's netlist reader refuses a parameter on a macro instance
setparam -unset SLOTS t:manor_tile

# the time base and the core reset reach each column through registers of their own; without keep,
# synthesis merges the copies that carry equal values into one register that drives the whole strip
# synthesis names each module after its instance (tp_time$manor_tp.u_time), so the selection takes
# a pattern and must match, or the keep is silently lost; the registers are still one multi-bit
# cell per stage and signal here (8 columns, 4 pairs and 2 halves of three, and the counter)
yosys proc tp_time*
setattr -set keep 1 tp_time*/t:*dff*
yosys select -assert-min 43 tp_time*/t:*dff*
