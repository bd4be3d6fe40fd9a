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
	signoff run signoff/kitale_tile.toml --only lock,design,bench,mutants -j 4 --out build/signoff/ci_kitale_tile

ci-function-top:
	signoff run signoff/kitale_ice.toml --only lock,design,bench,mutants -j 4 --out build/signoff/ci_kitale_ice

ci-flow:
	$(MAKE) tile-ci
	$(MAKE) top-ci

ci:
	$(MAKE) -j 3 --output-sync=target ci-function-tile ci-function-top ci-flow
