# Settings from the clock tree to the GDS, on top of the level's own
include $(RATLINE_LEVEL_CONFIG)

# Clock tree of BUFx12 alone, with clock wires estimated as M5
export CTS_BUF_LIST ?= BUFx12_ASAP7_75t_L
export LAYER_PARASITICS_FILE ?= $(RATLINE_ROOT)/flow/common/rc.tcl

# SRAM clocks join the register tree after it is built, and the repair
# runs in the post-tree hook once the port budgets follow the tree
export PRE_CTS_TCL ?= $(RATLINE_ROOT)/flow/common/cts_sram_clocks.tcl
export POST_CTS_TCL ?= $(RATLINE_ROOT)/flow/common/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export RATLINE_FLOW_SDC := $(SDC_FILE)

# Detailed routing, with the rows filled first
export PRE_DETAIL_ROUTE_TCL ?= $(RATLINE_ROOT)/flow/common/route_fill.tcl
