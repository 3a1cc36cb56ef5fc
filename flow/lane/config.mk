# Lane partition
export RATLINE_ROOT ?= $(realpath $(dir $(DESIGN_CONFIG))/../..)
export RATLINE_LEVEL = lane

export PLATFORM = asap7
export DESIGN_NAME = lane
export DESIGN_NICKNAME = lane

# Sources
LANE_RTL ?= $(sort $(wildcard $(RATLINE_ROOT)/rtl/lane/*.sv))
export VERILOG_FILES = $(RATLINE_ROOT)/rtl/common/ratline_pkg.sv \
                       $(RATLINE_ROOT)/rtl/common/clock_gate.sv \
                       $(RATLINE_ROOT)/rtl/common/reset_sync.sv \
                       $(RATLINE_ROOT)/rtl/common/sram_256x128.sv \
                       $(RATLINE_ROOT)/rtl/common/sram_256x64.sv \
                       $(LANE_RTL)
export SDC_FILE = $(RATLINE_ROOT)/constraints/lane_flow.sdc

# SRAM views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

include $(RATLINE_ROOT)/flow/common/asap7.mk

# Map for delay. The search paths chain compares, selects and adds in one
# cycle, and ABC's area script with the clock target met the floorplan's
# timing where the speed script left -214 ps, for 8% more cell area.
export ABC_AREA = 1

# Floorplan. The outline is sized for the routed area at the RTL freeze
# (cells, taps and macros of run lane_route2), and its width for the
# top's lane columns: their pitch must meet both the 0.054 um site grid
# and the 0.57 um routing tile grid, so it is a multiple of 5.13 um, and
# the width leaves at most 8.3 um of channel to the next column
export FLOOR_UTILIZATION = 48
export FLOOR_FREEZE_AREA = 17275
export FLOOR_ASPECT = 1.0
export FLOOR_COLUMN_PITCH = 5.13
export FLOOR_COLUMN_CHANNEL = 8
export MACRO_COLUMN = 0.30

# Placement. The lane keeps the timing-driven placer's own buffering: its
# loop nets fan out to every slot, and without those buffers the placed
# lane read -1,315 ps before repair, against -228 ps with them
export GPL_KEEP_OVERFLOW = 1

# Trees for the placer's widest nets, after the scan chains are stitched
export POST_GLOBAL_PLACE_TCL = $(RATLINE_ROOT)/flow/lane/global_place.tcl

# Vt swaps on the failing paths ahead of the global route's repair
export PRE_GLOBAL_ROUTE_TCL = $(RATLINE_ROOT)/flow/lane/grt_repair.tcl
