# Top level
export RATLINE_ROOT ?= $(realpath $(dir $(DESIGN_CONFIG))/../..)
export RATLINE_LEVEL = ratline
RATLINE_BUILD ?= $(RATLINE_ROOT)/build

export PLATFORM = asap7
export DESIGN_NAME = ratline
export DESIGN_NICKNAME = ratline

# Sources; the partitions come in as blocks
export VERILOG_FILES = $(RATLINE_ROOT)/rtl/common/ratline_pkg.sv \
                       $(RATLINE_ROOT)/rtl/common/clock_gate.sv \
                       $(RATLINE_ROOT)/rtl/common/reset_sync.sv \
                       $(sort $(wildcard $(RATLINE_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(RATLINE_ROOT)/constraints/ratline_flow.sdc

# Abstracts and layouts of the partitions
PARTITIONS = lane frontend
export ADDITIONAL_LEFS = $(foreach part,$(PARTITIONS),$(RATLINE_BUILD)/$(part)/abstract/$(part).lef)
export ADDITIONAL_LIBS = $(foreach part,$(PARTITIONS),$(RATLINE_BUILD)/$(part)/abstract/$(part)_slow.lib)
# Their layouts as each partition signs off on them, which the project's
# Makefile names (RATLINE_PARTITION_GDS)
export ADDITIONAL_GDS = $(RATLINE_PARTITION_GDS)
ifneq ($(filter do-gds,$(MAKECMDGOALS)),)
  ifneq ($(words $(RATLINE_PARTITION_GDS)),2)
    $(error RATLINE_PARTITION_GDS must name the two partitions' GDS files)
  endif
endif

include $(RATLINE_ROOT)/flow/common/asap7.mk

# Each corner with its own views of the partitions
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(foreach part,$(PARTITIONS),$(RATLINE_BUILD)/$(part)/abstract/$(part)_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach part,$(PARTITIONS),$(RATLINE_BUILD)/$(part)/abstract/$(part)_fast.lib)

# Floorplan from the partitions' outlines
export PRE_FLOORPLAN_TCL = $(RATLINE_ROOT)/flow/ratline/outline.tcl
export PDN_TCL = $(RATLINE_ROOT)/flow/ratline/pdn.tcl
# Merge word registers in the merge strip and the repeaters at the lane
# columns' edges, fixed once the taps stand
export POST_PDN_TCL = $(RATLINE_ROOT)/flow/ratline/fixed_cells.tcl
export TOP_REPEATER = BUFx8_ASAP7_75t_L
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
# Rows stop 3 um above and below a partition, which leaves the 5.76 um
# channel between the lane rows to the wires alone
export MACRO_ROWS_HALO_Y = 3
export TOP_STRIP = 5
export TOP_SPINE = 20
export TOP_MERGE = 12
export TOP_CHANNEL = 8

# The top routes up to M7; M8 and M9 carry power only
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(RATLINE_ROOT)/flow/ratline/fastroute.tcl

# Global routing leaves a few dozen tiles over by one wire where the bus
# pins stand at the lanes' west edges, which counts a track that meets a
# block's obstruction within a tile as lost; detailed routing, on real
# tracks, decides
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# No repair at global route. With those tiles over, each net that repair
# touched was routed again against them: repair_design took 33 minutes and
# the incremental route after it did not finish in 40.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(RATLINE_ROOT)/flow/ratline/grt_congestion.tcl
# Antenna repair after a route with tiles over drops the routes that the
# flow's next step reads (EST-0005); it found no violation, and the repair
# after detailed routing stays
export SKIP_ANTENNA_REPAIR = 1

# Detailed route: fill, and the partitions' band wiring as blockages
export PRE_DETAIL_ROUTE_TCL = $(RATLINE_ROOT)/flow/ratline/route_prepare.tcl

# Final report with resistance on the mesh layers
export PRE_FINAL_REPORT_TCL = $(RATLINE_ROOT)/flow/ratline/final_rc.tcl

# Scan through the top's own flops, then the partitions
export PRE_GLOBAL_PLACE_TCL = $(RATLINE_ROOT)/flow/ratline/gplace_hold.tcl
export POST_DETAIL_PLACE_TCL = $(RATLINE_ROOT)/flow/ratline/place_repair.tcl
export POST_GLOBAL_PLACE_TCL = $(RATLINE_ROOT)/flow/ratline/placed_cells.tcl

# Clock tree: a chain from the port to each partition, clock gate and
# group of registers, trees below the gates and groups, then delays to
# balance the chains
export PRE_CTS_TCL = $(RATLINE_ROOT)/flow/ratline/cts_trunk.tcl
export POST_CTS_TCL = $(RATLINE_ROOT)/flow/ratline/cts_balance.tcl
