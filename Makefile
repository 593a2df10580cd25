# Triplet seeder: build and test entry points
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
BUILD ?= build
PYTHON ?= python3
export PYTHONPATH := $(CURDIR)/model
export TMPDIR ?= /tmp

# each mk/*.mk adds its own targets to these lists
CI_TARGETS :=
FULL_TARGETS :=

include $(sort $(wildcard mk/*.mk))

JOBS ?= 6

.PHONY: test full
test:
	scripts/run_targets.sh $(JOBS) $(CI_TARGETS)
full:
	scripts/run_targets.sh $(JOBS) $(FULL_TARGETS)
