# ----------------------------------------------------------------------------
# Makefile
# Build, test, implementation and sign-off of kamacite_biu
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
BUILD       ?= build
THREADS     ?= 8
export TMPDIR := /tmp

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
