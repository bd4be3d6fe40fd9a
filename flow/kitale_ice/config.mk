# ----------------------------------------------------------------------------
# config.mk : kitale_ice synthesis settings for ORFS
# ----------------------------------------------------------------------------

export DESIGN_NAME     = kitale_ice
export DESIGN_NICKNAME = kitale_ice
export PLATFORM        = asap7

# The tile RTL is read only for its ports: the tile is a hardened macro, so
# synthesis keeps it as a black box and the top links it to its abstract.
export VERILOG_FILES    = $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv)) \
                          $(sort $(wildcard $(PROJECT_ROOT)/rtl/tile/*.sv))
export SYNTH_BLACKBOXES = kitale_tile
export SDC_FILE         = $(PROJECT_ROOT)/constraints/kitale_ice/func.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Slow corner and the clock period for ABC
export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 941

# Mapping for speed
# The stock adder map chains half-adder cells into slow ripple carries at
# the slow corner, so adders are left to ABC, whose "area" script maps for
# delay. Yosys' generic ABC pass is skipped, since the Liberty pass redoes it.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 1

# Flat netlist with register names kept
export SYNTH_HIERARCHICAL = 0
export SYNTH_INSBUF       = 0
