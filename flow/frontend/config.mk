# Front end partition
export RATLINE_ROOT ?= $(realpath $(dir $(DESIGN_CONFIG))/../..)
export RATLINE_LEVEL = frontend

export PLATFORM = asap7
export DESIGN_NAME = frontend
export DESIGN_NICKNAME = frontend

# Sources
FRONTEND_RTL ?= $(sort $(wildcard $(RATLINE_ROOT)/rtl/frontend/*.sv))
export VERILOG_FILES = $(RATLINE_ROOT)/rtl/common/ratline_pkg.sv \
                       $(RATLINE_ROOT)/rtl/common/clock_gate.sv \
                       $(RATLINE_ROOT)/rtl/common/reset_sync.sv \
                       $(RATLINE_ROOT)/rtl/common/sram_256x128.sv \
                       $(FRONTEND_RTL)
export SDC_FILE = $(RATLINE_ROOT)/constraints/frontend_flow.sdc

# SRAM views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

include $(RATLINE_ROOT)/flow/common/asap7.mk

# Floorplan, sized for the routed area at the RTL freeze (cells, taps and
# macros of run frontend_route4)
export FLOOR_UTILIZATION = 52
export FLOOR_FREEZE_AREA = 21731
export FLOOR_ASPECT = 1.5
export MACRO_CHANNEL = 12
