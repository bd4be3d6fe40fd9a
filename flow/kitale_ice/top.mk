# ----------------------------------------------------------------------------
# top.mk : kitale_ice from synthesis to GDS
# ----------------------------------------------------------------------------

TOP_BUILD  = build/kitale_ice
TOP_CONFIG = flow/kitale_ice/config.mk
TOP_RTL    = $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/tile/*.sv))
TOP_SDC    = constraints/kitale_ice/func.sdc constraints/kitale_ice/scan_shift.sdc
TOP_TCL    = flow/kitale_ice/views.tcl

# Abstract and slow-corner view of the hardened tile: the tile's own views
# once it has handed them over, else views written from the placed tile
# after scan stitching.
# The tile's own views are not remade from here, since that would route it.
TILE_PLACED = build/kitale_tile/3_4_scan.odb
# Both names are exported to the flow's scripts, so a make called from a
# recipe inherits the choice of the make above it. make signoff starts
# before the tile has views and calls the top's build once it has them,
# so a value from the environment is decided again here. (The first make
# signoff at commit f9ffda5 built the top against the placed tile's views
# for that reason, and stopped at the clock tree stage, whose balance needs
# the routed tile's clock paths.)
ifeq ($(origin TILE_ABSTRACT),environment)
undefine TILE_ABSTRACT
endif
ifeq ($(origin TILE_SLOW_LIB),environment)
undefine TILE_SLOW_LIB
endif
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
.PHONY: top-scan top-cts top-route top-finish top-clock-report top-images
.PHONY: top-check top-check-routed top-tile-pin-slew top-design top-early top-ci top-signoff ci flat-timing
.PHONY: top-views view-margins handoff handoff-check

top-synth:     $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_1_floorplan.odb
top-power:     $(TOP_BUILD)/2_2_power.odb
top-global:    $(TOP_BUILD)/3_1_global.odb
top-place:     $(TOP_BUILD)/3_2_place.odb
top-scan:      $(TOP_BUILD)/3_3_scan.odb
top-cts:       $(TOP_BUILD)/4_cts.odb
top-route:     $(TOP_BUILD)/5_2_route.odb
top-finish:    $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds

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
# Scan, clock tree and routing
# ----------------------------------------------------------------------------

TOP_BACKEND = $(TOP_TCL) flow/kitale_ice/backend.tcl

$(TOP_BUILD)/3_3_scan.odb: $(TOP_BUILD)/3_2_place.odb flow/kitale_ice/scan.tcl flow/common/scan_swap.tcl \
                           flow/common/scan_stitch.tcl $(TOP_SDC) $(TOP_BACKEND)
	$(call top_stage,scan,3_3_scan)

# The tree is balanced to the insertion delay in the tile's slow view.
$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/3_3_scan.odb flow/kitale_ice/cts.tcl flow/kitale_ice/clock_taps.tcl \
                        flow/kitale_ice/clock_rebalance.tcl $(TILE_SLOW_LIB) $(TOP_SDC) $(TOP_BACKEND)
	$(call top_stage,cts,4_cts)

$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/4_cts.odb flow/kitale_ice/global_route.tcl flow/kitale_ice/clock_rebalance.tcl flow/kitale_ice/clock_taps.tcl $(TOP_SDC) $(TOP_BACKEND)
	$(call top_stage,global_route,5_1_grt)

$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/5_1_grt.odb flow/kitale_ice/detail_route.tcl
	$(call top_stage,detail_route,5_2_route)

# ----------------------------------------------------------------------------
# Final database, netlist and GDS
# ----------------------------------------------------------------------------

$(TOP_BUILD)/5_2_route.spef: $(TOP_BUILD)/5_2_route.odb flow/kitale_ice/extract.tcl $(TOP_BACKEND)
	$(call top_stage,extract,5_2_extract)

# The clock balance on the extraction first, then hold buffers and their
# routes on a fresh one, then setup by flavour swaps on a third, since each
# change moves the paths after it.
$(TOP_BUILD)/5_3_clock.odb: $(TOP_BUILD)/5_2_route.odb $(TOP_BUILD)/5_2_route.spef flow/kitale_ice/eco_clock.tcl \
                            flow/kitale_ice/clock_rebalance.tcl flow/kitale_ice/clock_taps.tcl \
                            flow/kitale_ice/slvt.tcl $(TOP_SDC) $(TOP_BACKEND)
	$(call top_stage,eco_clock,5_3_clock)

$(TOP_BUILD)/5_3_clock.spef: export TOP_EXTRACT_STAGE = 5_3_clock
$(TOP_BUILD)/5_3_clock.spef: $(TOP_BUILD)/5_3_clock.odb flow/kitale_ice/extract.tcl $(TOP_BACKEND)
	$(call top_stage,extract,5_3_clock_extract)

$(TOP_BUILD)/5_3_hold.odb: $(TOP_BUILD)/5_3_clock.odb $(TOP_BUILD)/5_3_clock.spef flow/kitale_ice/eco_hold.tcl \
                           flow/kitale_ice/slvt.tcl $(TOP_SDC) $(TOP_BACKEND)
	$(call top_stage,eco_hold,5_3_hold)

$(TOP_BUILD)/5_3_hold.spef: export TOP_EXTRACT_STAGE = 5_3_hold
$(TOP_BUILD)/5_3_hold.spef: $(TOP_BUILD)/5_3_hold.odb flow/kitale_ice/extract.tcl $(TOP_BACKEND)
	$(call top_stage,extract,5_3_extract)

$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/5_3_hold.odb $(TOP_BUILD)/5_3_hold.spef flow/kitale_ice/eco.tcl \
                          flow/kitale_ice/slvt.tcl $(TOP_SDC) $(TOP_BACKEND)
	$(call top_stage,eco,5_3_eco)

# Links that global routing sent around a tile lose the buffers of the
# detour and are routed again.
$(TOP_BUILD)/5_3_eco.spef: export TOP_EXTRACT_STAGE = 5_3_eco
$(TOP_BUILD)/5_3_eco.spef: $(TOP_BUILD)/5_3_eco.odb flow/kitale_ice/extract.tcl $(TOP_BACKEND)
	$(call top_stage,extract,5_3_eco_extract)

$(TOP_BUILD)/5_4_setup.odb: $(TOP_BUILD)/5_3_eco.odb $(TOP_BUILD)/5_3_eco.spef flow/kitale_ice/eco_setup.tcl \
                            flow/kitale_ice/slvt.tcl $(TOP_SDC) $(TOP_BACKEND)
	$(call top_stage,eco_setup,5_4_setup)

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/5_4_setup.odb flow/kitale_ice/finish.tcl flow/kitale_ice/slvt.tcl $(TOP_SDC) $(TOP_BACKEND)
	$(call top_stage,finish,6_final)

TOP_LEFS   = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
             $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
             $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
             $(PROJECT_ROOT)/$(TILE_ABSTRACT)
TILE_GDS   = build/kitale_tile/6_final.gds
TOP_GDS_IN = $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
             $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds $(wildcard $(TILE_GDS))

# KLayout finds the LEFs of its technology file relative to the DEF, and
# streams a GDS without vias, warning only, where they are not found. The
# SRAM has no layout in the kit, so its cell stays empty. Without the
# tile's own GDS its cell stays empty too, and the stream says so. The
# tile's files are read here but not remade, since that would route it.
#
# KLayout also reads every LEF beside the DEF by default, and the interim
# tile abstract there would define the tile twice, so that is turned off.
# Any other warning fails the stream. KLayout's note that it joined a
# routed path because of short end segments is one of them: on run R8 the
# joined path lost an M2 wire that the sign-off command's LVS then found
# missing from the GDS.
$(TOP_BUILD)/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt flow/kitale_ice/top.mk
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TOP_LEFS) --reference-dir $(TOP_BUILD)
	sed -i 's|<lefdef>|<lefdef><read-lef-with-def>false</read-lef-with-def>|' $@

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/klayout.lyt
	@test -f $(TILE_GDS) || echo "WARNING: $(TILE_GDS) is missing, the tiles stay empty in $@"
	GDS_ALLOW_EMPTY="fakeram_256x128$(if $(wildcard $(TILE_GDS)),,|kitale_tile)" \
	klayout -zz -rd design_name=kitale_ice -rd in_def=$(TOP_BUILD)/6_final.def \
	  -rd in_files="$(TOP_GDS_IN)" -rd seal_file="" -rd layer_map="" \
	  -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/6_gds.log 2>&1 \
	  || { tail -n 30 $(TOP_BUILD)/logs/6_gds.log; exit 1; }
	! grep -i "warning\|error" $(TOP_BUILD)/logs/6_gds.log | grep -v "Matches GDS_ALLOW_EMPTY\|DEF UNITS does not match reader DBU"

# ----------------------------------------------------------------------------
# Views for chip integration
# ----------------------------------------------------------------------------

TOP_VIEWS = $(TOP_BUILD)/kitale_ice.lef $(TOP_BUILD)/kitale_ice_slow.lib \
            $(TOP_BUILD)/kitale_ice_typical.lib $(TOP_BUILD)/kitale_ice_fast.lib

top-views: $(TOP_VIEWS)

# One openroad session a corner. The slow session also writes the abstract.
define top_views
	@mkdir -p $(TOP_BUILD)/logs
	for corner in slow typical fast; do \
	  TOP_VIEW_CORNER=$$corner TOP_BUILD_DIR=$(TOP_BUILD) $(OPENROAD_RUN) flow/kitale_ice/handoff_views.tcl \
	    > $(TOP_BUILD)/logs/views_$$corner.log 2>&1 \
	    || { tail -n 30 $(TOP_BUILD)/logs/views_$$corner.log; exit 1; }; \
	done
endef

# Early and late models from the same sessions' figures with the 5% on-chip
# variation, which the written models leave out
define top_timing_views
	python3 tests/handoff/view_margins.py --views $(TOP_BUILD) --build $(TOP_BUILD) \
	  --out $(TOP_BUILD)/view_margins --write $(TOP_BUILD)
endef

view-margins: $(TOP_VIEWS)
	$(call top_timing_views)

$(TOP_VIEWS) &: $(TOP_BUILD)/6_final.odb flow/kitale_ice/handoff_views.tcl $(TILE_SLOW_LIB) \
                constraints/kitale_ice/func.sdc $(TOP_BACKEND)
	$(call top_views)

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# Runs of record, as the runs table names them, and the sign-off reports
# of their databases
TILE_RUN            ?= R23
TOP_RUN             ?= R25
TILE_SIGNOFF_REPORT ?= build/signoff/kitale_tile/report.json
TOP_SIGNOFF_REPORT  ?= build/signoff/kitale_ice/report.json

HANDOFF     = build/handoff
HANDOFF_NEW = $(HANDOFF).new

# A hand-off names one commit, so any change outside build/ stops it.
define handoff_clean
	@changes="$$(git status --porcelain --untracked-files=all -- . ':(exclude)build')"; \
	test -z "$$changes" || { echo "$$changes"; echo "handoff: the tree has changes outside build/"; exit 1; }
endef

# The hand-off remakes no database and no tile view, since the top was
# signed off against these very files. The top's own views are written
# afresh from its signed-off database. The new folder is read back in
# every tool before it replaces the last hand-off.
handoff:
	$(call handoff_clean)
	$(call top_views)
	$(call top_timing_views)
	python3 flow/common/handoff.py --out $(HANDOFF_NEW) \
	  --tile-build $(TILE_BUILD) --tile-run $(TILE_RUN) --tile-report $(TILE_SIGNOFF_REPORT) \
	  --top-build $(TOP_BUILD) --top-run $(TOP_RUN) --top-report $(TOP_SIGNOFF_REPORT) \
	  --rc-rules $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
	$(PYTHON_EXE) tests/handoff/check_views.py $(HANDOFF_NEW)
	$(call handoff_clean)
	test "$$(git rev-parse HEAD)" = "$$(sed -n 's/^commit *//p' $(HANDOFF_NEW)/MANIFEST)"
	rm -rf $(HANDOFF)
	mv $(HANDOFF_NEW) $(HANDOFF)

# Reads back a hand-off folder, by default the last one
handoff-check:
	$(PYTHON_EXE) tests/handoff/check_views.py $(HANDOFF)

# ----------------------------------------------------------------------------
# Clock report and pictures
# ----------------------------------------------------------------------------

# One session for each corner and mode, as for the tile
top-clock-report: $(TOP_BUILD)/6_final.odb
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	rm -f $(TOP_BUILD)/reports/clock.txt
	status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  for mode in $(CLOCK_MODES); do \
	    log=$(TOP_BUILD)/logs/clock_$${corner}_$$mode.log; \
	    TOP_CLOCK_CORNER=$$corner TOP_CLOCK_MODE=$$mode TOP_CLOCK_DB=$< \
	      $(OPENROAD_RUN) flow/kitale_ice/clock_report.tcl > $$log 2>&1; \
	    code=$$?; grep "^clock" $$log | tee -a $(TOP_BUILD)/reports/clock.txt; \
	    if [ $$code -ne 0 ] || ! grep -q "^clock .* PASS$$" $$log; then \
	      echo "top-clock-report: $$corner $$mode failed (exit $$code), see $$log"; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

TOP_IMAGE = $(PYTHON_EXE) flow/kitale_ice/layout_image.py

top-images: $(TOP_BUILD)/3_3_scan.odb $(TOP_BUILD)/6_final.odb
	@mkdir -p runs/images
	$(TOP_IMAGE) $(TOP_BUILD)/3_3_scan.def runs/images/kitale_ice_placed.png --lef $(TOP_LEFS)
	$(TOP_IMAGE) $(TOP_BUILD)/6_final.def runs/images/kitale_ice_routed.png --lef $(TOP_LEFS) --routed

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The floorplan check reads the latest database given to it, so CI can hold
# the floorplan and power grid to their targets without placing the top.
# By default it reads the first database with the scan chains, whose hops
# it holds to their limit.
TOP_CHECK_DB ?= $(TOP_BUILD)/3_3_scan.odb

top-check: $(TOP_CHECK_DB)
	TOP_CHECK_DB=$(TOP_CHECK_DB) $(OPENROAD_RUN) tests/floorplan/check_top.tcl 2>&1 \
	  | tee $(TOP_BUILD)/logs/check_top.log; exit $${PIPESTATUS[0]}

top-check-routed: $(TOP_BUILD)/6_final.odb
	TOP_CHECK_DB=$< $(OPENROAD_RUN) tests/floorplan/check_top.tcl 2>&1 \
	  | tee $(TOP_BUILD)/logs/check_top_final.log; exit $${PIPESTATUS[0]}

# Transition at every tile input pin at the slow corner, one session a mode
top-tile-pin-slew: $(TOP_BUILD)/6_final.odb
	@mkdir -p $(TOP_BUILD)/reports
	rm -f $(TOP_BUILD)/reports/tile_pin_slew.txt
	status=0; \
	for mode in func scan_shift; do \
	  TOP_SLEW_MODE=$$mode TOP_SLEW_DB=$< $(OPENROAD_RUN) tests/slew/tile_input_slew.tcl \
	    > $(TOP_BUILD)/logs/tile_pin_slew_$$mode.log 2>&1 || status=1; \
	  grep "^SLEW" $(TOP_BUILD)/logs/tile_pin_slew_$$mode.log | tee -a $(TOP_BUILD)/reports/tile_pin_slew.txt; \
	done; \
	exit $$status

# Setup and hold through the tiles, from both levels' final netlists and
# SPEF, at the slow and fast corners
flat-timing:
	sh tests/flat/run.sh

top-design:
	signoff run signoff/kitale_ice.toml --only lock,design,bench

# The clock report and the routed floorplan check are steps of make signoff
# of their own, so that a miss there does not keep the command from running.
top-signoff: top-finish
	signoff run signoff/kitale_ice.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD)

# The early run times the tile's ports through the same tile views as the
# flow. Until the tile hands over its own, the placed tile's slow view
# stands for every corner.
top-early: $(TOP_BUILD)/1_synth.v $(TILE_VIEWS)
	signoff run signoff/kitale_ice.toml --early $(TOP_BUILD)/1_synth.v $(TILE_VARS)

top-ci: top-early
	$(MAKE) top-check TOP_CHECK_DB=$(TOP_BUILD)/2_2_power.odb
