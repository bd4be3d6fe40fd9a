# ----------------------------------------------------------------------------
# Makefile : Kitale-ICE build, by level
# ----------------------------------------------------------------------------

SHELL := /bin/bash

include flow/common/common.mk
include flow/kitale_tile/tile.mk
include flow/kitale_ice/top.mk
