# ----------------------------------------------------------------------------
# Makefile : unit testbenches of the tile datapath
# ----------------------------------------------------------------------------

ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD   := $(ROOT)/build/unit
THREADS ?= 4
SEED    ?= 1

RTL := $(addprefix $(ROOT)/rtl/tile/, \
         kitale_micro_rotation.sv \
         kitale_gain_compensation.sv \
         kitale_forgetting_scale.sv \
         kitale_boundary.sv \
         kitale_rotation.sv)

VERILATOR_FLAGS := --binary --timing -j $(THREADS) -Wall -Wno-fatal --x-assign unique --x-initial unique

.PHONY: all vectors datapath arithmetic clean

all: datapath arithmetic

# ============================================================================
# Vectors from the reference model
# ============================================================================

# Always regenerated, so that SEED and a changed model take effect
vectors:
	mkdir -p $(BUILD)
	python3 $(ROOT)/tests/unit/gen_datapath_vectors.py --out $(BUILD) --seed $(SEED)

# ============================================================================
# Testbenches
# ============================================================================

$(BUILD)/obj_datapath/Vdatapath_tb: $(RTL) $(ROOT)/tests/unit/datapath_tb.sv
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/obj_datapath --top-module datapath_tb $^

$(BUILD)/obj_arithmetic/Varithmetic_tb: $(RTL) $(ROOT)/tests/unit/arithmetic_tb.sv
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/obj_arithmetic --top-module arithmetic_tb $^

# Random initial state, so that the reset of the control pipeline is exercised
datapath: vectors $(BUILD)/obj_datapath/Vdatapath_tb
	cd $(ROOT) && $(BUILD)/obj_datapath/Vdatapath_tb +verilator+rand+reset+2 +verilator+seed+$(SEED)

arithmetic: vectors $(BUILD)/obj_arithmetic/Varithmetic_tb
	cd $(ROOT) && $(BUILD)/obj_arithmetic/Varithmetic_tb

clean:
	rm -rf $(BUILD)/obj_datapath $(BUILD)/obj_arithmetic
	rm -f $(BUILD)/datapath_stimulus.hex $(BUILD)/datapath_expected.hex $(BUILD)/arithmetic_vectors.hex
