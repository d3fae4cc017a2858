# Kinross-ETC build: RTL checks, testbench, models, implementation and sign-off.

BUILD ?= build
PYTHON ?= python3

.PHONY: all test

all: test

-include tb/bench.mk
-include formal/model.mk
-include tools/flow.mk
-include flow/flow.mk
