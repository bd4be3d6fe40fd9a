# ----------------------------------------------------------------------------
# tile.mk : kitale_tile from synthesis to hand-off views
# ----------------------------------------------------------------------------

TILE_BUILD  = build/kitale_tile
TILE_CONFIG = flow/kitale_tile/config.mk
TILE_RTL    = $(sort $(wildcard rtl/tile/*.sv))
TILE_SDC    = constraints/kitale_tile/func.sdc constraints/kitale_tile/scan_shift.sdc
TILE_TCL    = flow/common/platform.tcl flow/common/checks.tcl flow/kitale_tile/flow_sdc.tcl flow/kitale_tile/pin_budget_sdc.tcl

export TILE_BUILD

.PHONY: tile-synth tile-floorplan tile-power tile-slices tile-global tile-place tile-check tile-early tile-design tile-ci
.PHONY: tile-scan tile-cts tile-route tile-finish tile-views tile-views-early tile-check-routed tile-clock-report
.PHONY: tile-scan-shift tile-images tile-signoff tile-all

tile-synth:     $(TILE_BUILD)/1_synth.v
tile-floorplan: $(TILE_BUILD)/2_1_floorplan.odb
tile-power:     $(TILE_BUILD)/2_2_power.odb
tile-slices:    $(TILE_BUILD)/3_1_slices.odb
tile-global:    $(TILE_BUILD)/3_2_global.odb
tile-place:     $(TILE_BUILD)/3_3_place.odb
tile-scan:      $(TILE_BUILD)/3_4_scan.odb
tile-cts:       $(TILE_BUILD)/4_cts.odb
tile-route:     $(TILE_BUILD)/5_3_slew.odb
tile-finish:    $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.gds
tile-views:     $(TILE_BUILD)/kitale_tile.lef
tile-all:       tile-finish tile-views tile-images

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

# From global routing on, timing repair may also use SLVT cells, within the
# SLVT share of the specification. Flops and the clock tree stay LVT.
TILE_ROUTE_VT  = $(ASAP7_USE_VT) SLVT
TILE_ROUTE_ENV = ASAP7_USE_VT="$(TILE_ROUTE_VT)"

define tile_route_stage
	@mkdir -p $(TILE_BUILD)/logs $(TILE_BUILD)/reports
	$(TILE_ROUTE_ENV) $(OPENROAD_RUN) flow/kitale_tile/$(1).tcl > $(TILE_BUILD)/logs/$(2).log 2>&1 \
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
# Scan, clock tree and routing
# ----------------------------------------------------------------------------

$(TILE_BUILD)/3_4_scan.odb: $(TILE_BUILD)/3_3_place.odb flow/kitale_tile/scan.tcl flow/common/scan_stitch.tcl $(TILE_SDC) $(TILE_TCL)
	$(call tile_stage,scan,3_4_scan)

$(TILE_BUILD)/4_cts.odb: $(TILE_BUILD)/3_4_scan.odb flow/kitale_tile/cts.tcl $(TILE_SDC) $(TILE_TCL)
	$(call tile_stage,cts,4_cts)

$(TILE_BUILD)/5_1_grt.odb: $(TILE_BUILD)/4_cts.odb flow/kitale_tile/global_route.tcl $(TILE_SDC) $(TILE_TCL)
	$(call tile_route_stage,global_route,5_1_grt)

$(TILE_BUILD)/5_2_route.odb: $(TILE_BUILD)/5_1_grt.odb flow/kitale_tile/detail_route.tcl
	$(call tile_route_stage,detail_route,5_2_route)

# Slew at the extracted wires, mended by flavour swaps that keep the wires
$(TILE_BUILD)/5_3_slew.odb: $(TILE_BUILD)/5_2_route.odb flow/kitale_tile/extract.tcl flow/kitale_tile/slew_repair.tcl $(TILE_SDC) $(TILE_TCL)
	TILE_EXTRACT_DB=$< TILE_EXTRACT_SPEF=$(TILE_BUILD)/5_3_route.spef \
	  $(TILE_ROUTE_ENV) $(OPENROAD_RUN) flow/kitale_tile/extract.tcl > $(TILE_BUILD)/logs/5_3_extract.log 2>&1 \
	  || { tail -n 30 $(TILE_BUILD)/logs/5_3_extract.log; exit 1; }
	$(call tile_route_stage,slew_repair,5_3_slew)

# ----------------------------------------------------------------------------
# Final database, netlist and GDS
# ----------------------------------------------------------------------------

$(TILE_BUILD)/6_final.odb: $(TILE_BUILD)/5_3_slew.odb flow/kitale_tile/finish.tcl $(TILE_SDC) $(TILE_TCL)
	$(call tile_route_stage,finish,6_final)

TILE_VT_TAGS = $(patsubst %VT,%,$(TILE_ROUTE_VT))
TILE_LEFS    = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
               $(foreach tag,$(TILE_VT_TAGS),$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
TILE_GDS_IN  = $(foreach tag,$(TILE_VT_TAGS),$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

# KLayout finds the LEFs of its technology file relative to the DEF, and
# streams a GDS without vias, warning only, where they are not found.
$(TILE_BUILD)/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $(TILE_BUILD)/5_2_route.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TILE_LEFS) --reference-dir $(TILE_BUILD)

$(TILE_BUILD)/6_final.gds: $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/klayout.lyt
	klayout -zz -rd design_name=kitale_tile -rd in_def=$(TILE_BUILD)/6_final.def \
	  -rd in_files="$(TILE_GDS_IN)" -rd seal_file="" -rd layer_map="" \
	  -rd tech_file=$(TILE_BUILD)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TILE_BUILD)/logs/6_gds.log 2>&1 \
	  || { tail -n 30 $(TILE_BUILD)/logs/6_gds.log; exit 1; }
	! grep -i "warning\|error" $(TILE_BUILD)/logs/6_gds.log | grep -v "DEF UNITS does not match reader DBU"

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------

# One openroad session a corner. The slow session also writes the abstract.
define tile_views
	@mkdir -p $(TILE_BUILD)/logs
	for corner in slow typical fast; do \
	  TILE_VIEW_CORNER=$$corner TILE_VIEW_DB=$(1) TILE_VIEW_SPEF=$(TILE_BUILD)/6_final.spef $(TILE_ROUTE_ENV) $(OPENROAD_RUN) flow/kitale_tile/views.tcl \
	    > $(TILE_BUILD)/logs/views_$$corner.log 2>&1 \
	    || { tail -n 30 $(TILE_BUILD)/logs/views_$$corner.log; exit 1; }; \
	done
endef

$(TILE_BUILD)/kitale_tile.lef: $(TILE_BUILD)/6_final.odb flow/kitale_tile/views.tcl constraints/kitale_tile/func.sdc
	$(call tile_views,$(TILE_BUILD)/6_final.odb)

# Views from the tree before routing, for the top to start with
tile-views-early: $(TILE_BUILD)/4_cts.odb
	$(call tile_views,$(TILE_BUILD)/4_cts.odb)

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

# Slice sites after the tree and in the routed tile. The routed database is
# read before fill, since the check counts every cell into utilization.
tile-check-routed: $(TILE_BUILD)/4_cts.odb $(TILE_BUILD)/5_2_route.odb
	for database in $^; do \
	  TILE_CHECK_DB=$$database $(TILE_ROUTE_ENV) $(OPENROAD_RUN) tests/floorplan/check_tile.tcl 2>&1 \
	    | tee $(TILE_BUILD)/logs/check_$$(basename $$database .odb).log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

# One session for each corner and mode. Every session runs, and the target
# fails at the end if any of them failed or gave no verdict.
CLOCK_CORNERS = slow typical fast
CLOCK_MODES   = func scan_shift

tile-clock-report: $(TILE_BUILD)/6_final.odb
	@mkdir -p $(TILE_BUILD)/logs $(TILE_BUILD)/reports
	rm -f $(TILE_BUILD)/reports/clock.txt
	status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  for mode in $(CLOCK_MODES); do \
	    log=$(TILE_BUILD)/logs/clock_$${corner}_$$mode.log; \
	    TILE_CLOCK_CORNER=$$corner TILE_CLOCK_MODE=$$mode TILE_CLOCK_DB=$< $(TILE_ROUTE_ENV) \
	      $(OPENROAD_RUN) flow/kitale_tile/clock_report.tcl > $$log 2>&1; \
	    code=$$?; grep "^clock" $$log | tee -a $(TILE_BUILD)/reports/clock.txt; \
	    if [ $$code -ne 0 ] || ! grep -q "^clock .* PASS$$" $$log; then \
	      echo "tile-clock-report: $$corner $$mode failed (exit $$code), see $$log"; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

# Layout pictures of the placed and the routed tile
PYTHON_EXE ?= python3
TILE_IMAGE  = $(PYTHON_EXE) flow/kitale_tile/layout_image.py

tile-images: $(TILE_BUILD)/3_4_scan.odb $(TILE_BUILD)/6_final.gds
	@mkdir -p runs/images
	$(TILE_IMAGE) $(TILE_BUILD)/3_4_scan.def runs/images/kitale_tile_placed.png --lef $(filter %_1x_220121a.lef,$(TILE_LEFS))
	$(TILE_IMAGE) $(TILE_BUILD)/6_final.gds runs/images/kitale_tile_routed.png

tile-scan-shift: $(TILE_BUILD)/6_final.odb
	tests/scan/run.sh $(TILE_BUILD)/6_final.v

tile-signoff: tile-all
	signoff run signoff/kitale_tile.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD)
