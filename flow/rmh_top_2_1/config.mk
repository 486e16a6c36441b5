# Release 2.0's configuration: die, partition places, pins, power grid,
# column rows, scan, spares and clock-tree hooks
TOP21_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PAIR_VIEWS ?= $(abspath $(TOP21_DIR)/../../build/rmh_port_pair_2_1/views)
PAIR_GDS ?= $(abspath $(TOP21_DIR)/../../build/rmh_port_pair_2_1/final.gds)
include $(TOP21_DIR)/../rmh_top_2_0/config.mk
