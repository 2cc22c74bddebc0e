export DESIGN_NAME = manor_tile
export DESIGN_NICKNAME = manor_tile
export PLATFORM = asap7

export SYNTH_HDL_FRONTEND = slang
# slang makes memories of unpacked arrays, and memory_map leaves those whose entries sit behind
# their own clock gates unmapped; the tile has no RAM, so every array stays flops
export SYNTH_SLANG_ARGS = --no-implicit-memories
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# slow corner, RVT first so that flops and clock buffers are RVT
export CORNER = WC
export ASAP7_USE_VT ?= RVT LVT

# the stock FAx1/HAxp5 adder map and synth's own abc pass both cost depth at this clock
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# the SDC takes its period from the mode, which the ORFS pattern can't read
export ABC_CLOCK_PERIOD_IN_PS = 1000
