# ----------------------------------------------------------------------------
# common.mk : tools and platform settings shared by every level
# ----------------------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_HOME    ?= /opt/orfs/flow
BUILD        ?= $(PROJECT_ROOT)/build

THREADS      ?= 4
OPENROAD     ?= openroad
OPENROAD_RUN  = $(OPENROAD) -exit -no_init -threads $(THREADS)

export FLOW_HOME PROJECT_ROOT
export TMPDIR ?= /tmp

# ----------------------------------------------------------------------------
# ASAP7 cell flavours
# ----------------------------------------------------------------------------

# LVT first, so that flops and clock buffers are LVT. SLVT joins later only
# where a path needs it, within the SLVT share of the specification.
ASAP7_USE_VT ?= LVT
export ASAP7_USE_VT

# DFFHQx4 has no scan twin, so synthesis must map every flop to DFFHQN. The
# platform sets DONT_USE_CELLS itself, so it is passed on make's command line.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
