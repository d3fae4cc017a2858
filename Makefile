# Kinross-ETC build: reference model, testbench, models, implementation and sign-off.

BUILD ?= build
PYTHON ?= python3

.PHONY: all test

all: test

# The test command of the README: what CI runs on every landing.
test: ci

include tb/bench.mk
-include formal/model.mk
include tools/flow.mk
-include tools/faults.mk
-include tools/ci.mk
-include tools/gating_checks.mk
-include tools/gating_tests.mk
-include tools/checks.mk
-include tools/handoff.mk
