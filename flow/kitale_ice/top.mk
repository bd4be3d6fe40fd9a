# ----------------------------------------------------------------------------
# top.mk : kitale_ice synthesis, floorplan and placement
# ----------------------------------------------------------------------------

TOP_BUILD  = build/kitale_ice
TOP_CONFIG = flow/kitale_ice/config.mk
TOP_RTL    = $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/tile/*.sv))
TOP_SDC    = constraints/kitale_ice/func.sdc constraints/kitale_ice/scan_shift.sdc
TOP_TCL    = flow/kitale_ice/views.tcl

# Abstract and slow-corner view of the hardened tile: the tile's own views
# once it has handed them over, else views written from the placed tile.
# The tile's own views are not remade from here, since that would route it.
TILE_PLACED = build/kitale_tile/3_3_place.odb
ifneq ($(wildcard build/kitale_tile/kitale_tile.lef),)
TILE_ABSTRACT ?= build/kitale_tile/kitale_tile.lef
TILE_SLOW_LIB ?= build/kitale_tile/kitale_tile_slow.lib
TILE_VIEWS     =
else
TILE_ABSTRACT ?= $(TOP_BUILD)/kitale_tile_placed.lef
TILE_SLOW_LIB ?= $(TOP_BUILD)/kitale_tile_placed_slow.lib
TILE_VIEWS     = $(TILE_ABSTRACT) $(TOP_BUILD)/kitale_tile_placed_slow.lib \
                 $(TOP_BUILD)/kitale_tile_placed_typical.lib $(TOP_BUILD)/kitale_tile_placed_fast.lib
TILE_VARS      = -D tile_lef=$(TILE_ABSTRACT) \
                 -D tile_slow_lib=$(TOP_BUILD)/kitale_tile_placed_slow.lib \
                 -D tile_typical_lib=$(TOP_BUILD)/kitale_tile_placed_typical.lib \
                 -D tile_fast_lib=$(TOP_BUILD)/kitale_tile_placed_fast.lib
endif
export TILE_ABSTRACT TILE_SLOW_LIB

.PHONY: top-synth top-floorplan top-power top-global top-place
.PHONY: top-check top-design top-early top-ci ci

top-synth:     $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_1_floorplan.odb
top-power:     $(TOP_BUILD)/2_2_power.odb
top-global:    $(TOP_BUILD)/3_1_global.odb
top-place:     $(TOP_BUILD)/3_2_place.odb

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

TOP_ORFS        = $(PROJECT_ROOT)/$(TOP_BUILD)/orfs
TOP_ORFS_RESULT = $(TOP_ORFS)/results/asap7/kitale_ice/base

# The slang frontend copies every parameter of the tile, local ones
# included, onto each black-box instance. The hardened tile is built with
# its defaults and has no parameters, so the list is dropped.
$(TOP_BUILD)/1_synth.v: $(TOP_RTL) $(TOP_CONFIG) constraints/kitale_ice/func.sdc
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	rm -rf $(TOP_ORFS)
	$(MAKE) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(PROJECT_ROOT)/$(TOP_CONFIG) \
	  WORK_HOME=$(TOP_ORFS) FLOW_VARIANT=base \
	  "DONT_USE_CELLS=$(SYNTH_DONT_USE)" \
	  $(TOP_ORFS_RESULT)/1_2_yosys.v > $(TOP_BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -n 30 $(TOP_BUILD)/logs/1_synth.log; exit 1; }
	cp $(TOP_ORFS)/reports/asap7/kitale_ice/base/synth_stat.txt $(TOP_BUILD)/reports/1_synth_stat.txt
	perl -0pe 's/\bkitale_tile\s+#\(.*?\)\s*(u_tile_\d+)/kitale_tile $$1/gs' $(TOP_ORFS_RESULT)/1_2_yosys.v > $@

# ----------------------------------------------------------------------------
# Interim tile views
# ----------------------------------------------------------------------------

TILE_PLACED_VIEWS = $(TOP_BUILD)/kitale_tile_placed.lef $(TOP_BUILD)/kitale_tile_placed_slow.lib \
                    $(TOP_BUILD)/kitale_tile_placed_typical.lib $(TOP_BUILD)/kitale_tile_placed_fast.lib

$(TILE_PLACED_VIEWS) &: $(TILE_PLACED) flow/kitale_ice/tile_views.tcl
	@mkdir -p $(TOP_BUILD)/logs
	for corner in slow typical fast; do \
	  TILE_VIEW_CORNER=$$corner $(OPENROAD_RUN) flow/kitale_ice/tile_views.tcl \
	    > $(TOP_BUILD)/logs/tile_views_$$corner.log 2>&1 \
	    || { tail -n 30 $(TOP_BUILD)/logs/tile_views_$$corner.log; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Floorplan, power grid and placement
# ----------------------------------------------------------------------------

# Each stage reads the database of the one before and writes its own.
define top_stage
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(OPENROAD_RUN) flow/kitale_ice/$(1).tcl > $(TOP_BUILD)/logs/$(2).log 2>&1 \
	  || { tail -n 30 $(TOP_BUILD)/logs/$(2).log; exit 1; }
endef

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/1_synth.v $(TILE_VIEWS) flow/kitale_ice/floorplan.tcl $(TOP_TCL)
	$(call top_stage,floorplan,2_1_floorplan)

$(TOP_BUILD)/2_2_power.odb: $(TOP_BUILD)/2_1_floorplan.odb flow/kitale_ice/power_grid.tcl $(TOP_TCL)
	$(call top_stage,power_grid,2_2_power)

$(TOP_BUILD)/3_1_global.odb: $(TOP_BUILD)/2_2_power.odb flow/kitale_ice/global_place.tcl $(TOP_SDC) $(TOP_TCL)
	$(call top_stage,global_place,3_1_global)

$(TOP_BUILD)/3_2_place.odb: $(TOP_BUILD)/3_1_global.odb flow/kitale_ice/detail_place.tcl $(TOP_SDC) $(TOP_TCL)
	$(call top_stage,detail_place,3_2_place)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The floorplan check reads the latest database given to it, so CI can hold
# the floorplan and power grid to their targets without placing the top.
TOP_CHECK_DB ?= $(TOP_BUILD)/3_2_place.odb

top-check: $(TOP_CHECK_DB)
	TOP_CHECK_DB=$(TOP_CHECK_DB) $(OPENROAD_RUN) tests/floorplan/check_top.tcl 2>&1 \
	  | tee $(TOP_BUILD)/logs/check_top.log; exit $${PIPESTATUS[0]}

top-design:
	signoff run signoff/kitale_ice.toml --only lock,design,bench

# The early run times the tile's ports through the same tile views as the
# flow. Until the tile hands over its own, the placed tile's slow view
# stands for every corner.
top-early: $(TOP_BUILD)/1_synth.v $(TILE_VIEWS)
	signoff run signoff/kitale_ice.toml --early $(TOP_BUILD)/1_synth.v $(TILE_VARS)

top-ci: top-early
	$(MAKE) top-check TOP_CHECK_DB=$(TOP_BUILD)/2_2_power.odb
