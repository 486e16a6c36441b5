# Release 2.2's configuration: clock gates, delay stages behind them, grid,
# density caps, repairs, scan, spares and clock-tree hooks
PAIR30_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(PAIR30_DIR)/../rmh_port_pair_2_2/config.mk

# FLOORPLAN
# 2.0's arrangement on a smaller core, sized for 52% starting utilization of
# the gated netlist (doc/plan.rst, "Area recovery 3.0"). The width comes out
# of the two pin channels only, so the inner column and the halos keep
# 2.0's widths.
export PAIR_PIN_CHANNEL = 83.20
export CORE_WIDTH = 1220.16
export CORE_HEIGHT = 892.08

# PLACEMENT
export PAIR21_PRE_GLOBAL_PLACE_TCL := $(PRE_GLOBAL_PLACE_TCL)
export PRE_GLOBAL_PLACE_TCL = $(PAIR30_DIR)/pre_global_place.tcl
export PAIR_PIN_KEEPOUT = 8.16

# CLOCK TREE
# In the second trial the delay stages of the unit gates, all standing at
# the gates beside clk_core, overfilled Metal3 there. Each further stage now
# stands 40 um on towards its gate's loads.
export CLOCK_DELAY_STEP = 40

# On the denser 3.0 core the tree builder chose inverter pairs. The tree
# keeps to the buffers that it chose for 2.2. The gate-level idle-spells
# failure of the inverter-pair layout came from its scan chain order, not
# from the tree (runs/rmh_3_0_layout_01.rst).
export CTS_BUF_LIST = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16

# REPAIRS
# Sign-off read the unit gates' enable from rst_core_n 0.17 ns worse than
# the flow, so the repairs keep 0.3 ns of setup in hand.
export SETUP_SLACK_MARGIN = 0.3

# The SRAM chains and the delay stages pad with a shorter delay cell where
# 0.45 to 0.75 ns is missing. With buffers alone the two ingress chains took
# five pads each, and the partition's sign-off power rose 0.13 mW over 2.2's.
export CLOCK_SHORT_DELAY_CELL = sg13g2_dlygate4sd2_1
export CLOCK_SHORT_DELAY = 0.45
