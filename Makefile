# ----------------------------------------------------------------------------
# Makefile : Kitale-ICE build, by level
# ----------------------------------------------------------------------------

SHELL := /bin/bash

include flow/common/common.mk
include flow/kitale_tile/tile.mk
include flow/kitale_ice/top.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The sign-off command checks the RTL, the bench and its mutants at both
# levels while the flow runs beside it. The tile's global placement stage
# fails on an unconstrained endpoint, an unmatched constraint, an illegal
# macro or an unconnected supply.
.PHONY: ci ci-function-tile ci-function-top ci-flow

ci-function-tile:
	signoff run signoff/kitale_tile.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_kitale_tile

ci-function-top:
	signoff run signoff/kitale_ice.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_kitale_ice

ci-flow:
	$(MAKE) tile-ci
	$(MAKE) top-ci

ci:
	$(MAKE) -j 3 --output-sync=target ci-function-tile ci-function-top ci-flow

# ----------------------------------------------------------------------------
# Sign-off from a clean checkout
# ----------------------------------------------------------------------------

# Both levels to GDS, the sign-off command at each level (tile first, since
# the top reads its views), and the project's own scripts. Takes hours, so it
# runs outside CI. Every step runs even when one before it fails, and the
# target fails if any did. The sign-off command records its figures in
# runs/signoff.csv (--record).
#
# Three phases: the tile to its views; then the top's build beside the
# tile's sign-off and checks; then the top's sign-off beside the top's own
# checks. Each branch runs its steps in order; the flow at THREADS and the
# sign-off command at SIGNOFF_CORES beside it keep within the 15 cores.
.PHONY: signoff signoff-tile-branch signoff-top-build signoff-top-checks signoff-top-command xcheck

SIGNOFF_RECORD ?=
SIGNOFF_CORES  ?= 6

SIGNOFF_TILE_STEPS = tile-signoff tile-scan-shift tile-clock-report tile-check-routed
SIGNOFF_TOP_STEPS  = top-clock-report top-check-routed top-tile-pin-slew top-scan-shift \
                     func-scan-in flat-timing vt-share xcheck

define run_steps
	status=0; \
	for step in $(1); do \
	  $(MAKE) $$step SIGNOFF_RECORD=$(SIGNOFF_RECORD) SIGNOFF_CORES=$(SIGNOFF_CORES) \
	    || { echo "make signoff: $$step failed"; status=1; }; \
	done; \
	exit $$status
endef

signoff-tile-branch:
	$(call run_steps,$(SIGNOFF_TILE_STEPS))

signoff-top-build:
	$(call run_steps,top-finish)

signoff-top-command:
	$(call run_steps,top-signoff)

signoff-top-checks:
	$(call run_steps,$(SIGNOFF_TOP_STEPS))

signoff:
	@echo "make signoff: start $$(date -u +%FT%TZ) at $$(git rev-parse --short HEAD)"
	status=0; \
	$(MAKE) tile-all || { echo "make signoff: tile-all failed"; status=1; }; \
	$(MAKE) -j 2 signoff-tile-branch signoff-top-build SIGNOFF_RECORD=--record SIGNOFF_CORES=$(SIGNOFF_CORES) \
	  || status=1; \
	$(MAKE) -j 2 signoff-top-command signoff-top-checks SIGNOFF_RECORD=--record SIGNOFF_CORES=$(SIGNOFF_CORES) \
	  || status=1; \
	echo "make signoff: end $$(date -u +%FT%TZ), status $$status"; \
	exit $$status

xcheck:
	sh tests/xcheck/run.sh

# Proofs that the mutant survivors change no output, outside CI
.PHONY: mutant-proofs
mutant-proofs:
	sh tests/formal/run.sh build/formal

# Both clocks 1 ns apart in each direction, over the sixteen chains
.PHONY: top-scan-shift vt-share func-scan-in
top-scan-shift: $(TOP_BUILD)/6_final.odb $(TILE_BUILD)/6_final.odb
	tests/scan/run_top.sh $(TOP_BUILD)/6_final.v $(TILE_BUILD)/6_final.v

# Proof for the scan_in multicycle of the functional constraints: with
# scan_enable and test_mode at 0, no register of either level reads scan_in
func-scan-in: $(TOP_BUILD)/6_final.odb $(TILE_BUILD)/6_final.odb
	sh tests/scan/func_scan_in.sh $(TOP_BUILD)/6_final.v $(TILE_BUILD)/6_final.v

vt-share: $(TOP_BUILD)/6_final.odb $(TILE_BUILD)/6_final.odb
	python3 tests/netlist/vt_share.py $(TILE_BUILD)/6_final.v $(TOP_BUILD)/6_final.v

