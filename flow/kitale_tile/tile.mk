# ----------------------------------------------------------------------------
# tile.mk : kitale_tile synthesis, floorplan and placement
# ----------------------------------------------------------------------------

TILE_BUILD  = build/kitale_tile
TILE_CONFIG = flow/kitale_tile/config.mk
TILE_RTL    = $(sort $(wildcard rtl/tile/*.sv))
TILE_SDC    = constraints/kitale_tile/func.sdc constraints/kitale_tile/scan_shift.sdc
TILE_TCL    = flow/common/platform.tcl flow/common/checks.tcl flow/kitale_tile/flow_sdc.tcl

export TILE_BUILD

.PHONY: tile-synth tile-floorplan tile-power tile-slices tile-global tile-place tile-check tile-early tile-design tile-ci

tile-synth:     $(TILE_BUILD)/1_synth.v
tile-floorplan: $(TILE_BUILD)/2_1_floorplan.odb
tile-power:     $(TILE_BUILD)/2_2_power.odb
tile-slices:    $(TILE_BUILD)/3_1_slices.odb
tile-global:    $(TILE_BUILD)/3_2_global.odb
tile-place:     $(TILE_BUILD)/3_3_place.odb

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

TILE_ORFS        = $(PROJECT_ROOT)/$(TILE_BUILD)/orfs
TILE_ORFS_RESULT = $(TILE_ORFS)/results/asap7/kitale_tile/base

$(TILE_BUILD)/1_synth.v: $(TILE_RTL) $(TILE_CONFIG) constraints/kitale_tile/func.sdc
	@mkdir -p $(TILE_BUILD)/logs $(TILE_BUILD)/reports
	$(MAKE) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(PROJECT_ROOT)/$(TILE_CONFIG) \
	  WORK_HOME=$(TILE_ORFS) FLOW_VARIANT=base \
	  "DONT_USE_CELLS=$(SYNTH_DONT_USE)" \
	  $(TILE_ORFS_RESULT)/1_2_yosys.v > $(TILE_BUILD)/logs/1_synth.log 2>&1
	cp $(TILE_ORFS)/reports/asap7/kitale_tile/base/synth_stat.txt $(TILE_BUILD)/reports/1_synth_stat.txt
	cp $(TILE_ORFS_RESULT)/1_2_yosys.v $@

# ----------------------------------------------------------------------------
# Floorplan, power grid and placement
# ----------------------------------------------------------------------------

# Each stage reads the database of the one before and writes its own.
define tile_stage
	@mkdir -p $(TILE_BUILD)/logs $(TILE_BUILD)/reports
	$(OPENROAD_RUN) flow/kitale_tile/$(1).tcl > $(TILE_BUILD)/logs/$(2).log 2>&1 \
	  || { tail -n 30 $(TILE_BUILD)/logs/$(2).log; exit 1; }
endef

$(TILE_BUILD)/2_1_floorplan.odb: $(TILE_BUILD)/1_synth.v flow/kitale_tile/floorplan.tcl flow/common/scan_swap.tcl $(TILE_TCL)
	$(call tile_stage,floorplan,2_1_floorplan)

$(TILE_BUILD)/2_2_power.odb: $(TILE_BUILD)/2_1_floorplan.odb flow/kitale_tile/power_grid.tcl $(TILE_TCL)
	$(call tile_stage,power_grid,2_2_power)

$(TILE_BUILD)/3_1_slices.odb: $(TILE_BUILD)/2_2_power.odb flow/kitale_tile/slice_place.tcl $(TILE_TCL)
	$(call tile_stage,slice_place,3_1_slices)

$(TILE_BUILD)/3_2_global.odb: $(TILE_BUILD)/3_1_slices.odb flow/kitale_tile/global_place.tcl $(TILE_SDC) $(TILE_TCL)
	$(call tile_stage,global_place,3_2_global)

$(TILE_BUILD)/3_3_place.odb: $(TILE_BUILD)/3_2_global.odb flow/kitale_tile/detail_place.tcl $(TILE_SDC) $(TILE_TCL)
	$(call tile_stage,detail_place,3_3_place)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

tile-check: $(TILE_BUILD)/3_3_place.odb
	$(OPENROAD_RUN) tests/floorplan/check_tile.tcl 2>&1 | tee $(TILE_BUILD)/logs/check_tile.log; \
	  exit $${PIPESTATUS[0]}

tile-design:
	signoff run signoff/kitale_tile.toml --only lock,design

tile-early: $(TILE_BUILD)/3_3_place.odb
	signoff run signoff/kitale_tile.toml --early $(TILE_BUILD)/3_3_place.odb

tile-ci: tile-global tile-check tile-early
