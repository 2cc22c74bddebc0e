export DESIGN_NAME = manor_tp
export DESIGN_NICKNAME = manor_tp
export PLATFORM = asap7

# same synthesis as the tile
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SLANG_ARGS = --no-implicit-memories
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export CORNER = WC
export ASAP7_USE_VT ?= RVT LVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# the SDC takes its period from the mode, which the ORFS pattern can't read
export ABC_CLOCK_PERIOD_IN_PS = 1000

# the tile is a hardened macro, so synthesis only needs its ports
export SYNTH_BLACKBOXES = manor_tile
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export SYNTH_CANONICALIZE_TCL = $(dir $(DESIGN_CONFIG))synth_canonicalize.tcl
