# Top settings from the clock tree on, over the common ones
export RATLINE_ROOT ?= $(realpath $(dir $(DESIGN_CONFIG))/../..)

include $(RATLINE_ROOT)/flow/common/route.mk

# Typical corner too, with its own views of the partitions. Sign-off
# times the top at SS, TT and FF, so the trunk is balanced and hold is
# repaired at all three (flow/ratline/cts_balance.tcl).
export CORNERS = slow typical fast
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(foreach part,$(PARTITIONS),$(RATLINE_BUILD)/$(part)/abstract/$(part)_typical.lib)
