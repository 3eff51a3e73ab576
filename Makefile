# ----------------------------------------------------------------------------
# Makefile
# Build, test, implementation and sign-off of kamacite_biu
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
BUILD       ?= build
THREADS     ?= 8
export TMPDIR := /tmp
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk

.PHONY: all test
all: place

# Every check that continuous integration runs
test:
	THREADS=$(THREADS) tests/run_all.sh

# ----------------------------------------------------------------------------
# Stage makefiles
# ----------------------------------------------------------------------------

include tb/bench.mk
include model/model.mk
include flow/flow.mk
include checks/checks.mk
include checks/handoff.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Rebuilds to GDS where inputs changed, runs the own checks and the full
# sign-off; SIGNOFF_FLAGS=--record writes runs/signoff.csv
.PHONY: signoff
signoff:
	THREADS=$(THREADS) FLOW_OUT=$(or $(FLOW_OUT),$(BUILD)/flow) tests/signoff_run.sh
