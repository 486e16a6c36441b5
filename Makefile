# Dochart-RMH build
# Tool commands live in tools/tools.mk; each part of the work adds its targets by include.

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := $(ROOT)/build

include tools/tools.mk
include tools/sim/sim.mk
include model/model.mk
include tb/bench.mk
include flow/rmh_port_pair.mk
include flow/rmh_top.mk

.PHONY: help
help:
	@echo "make model | bench | bench-quick RUN=... | sim-poppy | place-pair | equiv-pair | place-top | ci"
