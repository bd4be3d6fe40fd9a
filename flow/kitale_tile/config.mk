# ----------------------------------------------------------------------------
# config.mk : kitale_tile synthesis settings for ORFS
# ----------------------------------------------------------------------------

export DESIGN_NAME        = kitale_tile
export DESIGN_NICKNAME    = kitale_tile
export PLATFORM           = asap7

export VERILOG_FILES      = $(sort $(wildcard $(PROJECT_ROOT)/rtl/tile/*.sv))
export SDC_FILE           = $(PROJECT_ROOT)/constraints/kitale_tile/func.sdc
export SYNTH_HDL_FRONTEND = slang

# Slow corner and the clock period for ABC
export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 941

# Mapping for speed
# The stock full and half adder cells make slow carry chains at the slow
# corner, so adders are left to ABC. The generic ABC pass of Yosys' synth is
# skipped because the Liberty pass that follows redoes its work. ORFS's area
# script is the one that maps for delay: before placement it took the
# micro-rotation stages from -72 ps to +312 ps of slack for 5% more cells.
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 1

# Flat netlist with register names kept
export SYNTH_HIERARCHICAL = 0
export SYNTH_INSBUF       = 0
