# Settings shared by every level
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 925

# Synthesis at the slow corner, LVT first and SLVT for the repair
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# Both corners for every repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Margins against the 925 ps constraints
export SETUP_SLACK_MARGIN = 46
# Hold inside a partition reads a few ps worse in flat timing than alone,
# so the partitions keep 6 ps of hold margin over the SDC's uncertainty
export HOLD_SLACK_MARGIN = 6
export RATLINE_SETUP_MARGIN = 46

# Floorplan hooks
export PRE_FLOORPLAN_TCL = $(RATLINE_ROOT)/flow/common/outline.tcl
export FOOTPRINT_TCL = $(RATLINE_ROOT)/flow/$(RATLINE_LEVEL)/pins.tcl
export MACRO_PLACEMENT_TCL = $(RATLINE_ROOT)/flow/$(RATLINE_LEVEL)/macros.tcl
export POST_FLOORPLAN_TCL = $(RATLINE_ROOT)/flow/common/scan_swap.tcl
export PDN_TCL = $(RATLINE_ROOT)/flow/common/pdn_partition.tcl
export POST_PDN_TCL = $(RATLINE_ROOT)/flow/common/band_blockages.tcl
export MACRO_PLACE_HALO = 3 2
export MACRO_ROWS_HALO_X = 3
export MACRO_ROWS_HALO_Y = 2

# Partitions route up to M6 and leave M7 and above to the top
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement hooks
export POST_GLOBAL_PLACE_TCL = $(RATLINE_ROOT)/flow/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(RATLINE_ROOT)/flow/common/place_repair.tcl
export GPL_TIMING_DRIVEN = 1
# Keep none of the timing-driven placer's own buffering. Kept, it rebuffered
# every net at 63% overflow and left 17,348 buffers in the routed lane
# (lane_route2), placed for a spread that was far from the final one; the
# repairs after placement buffer where the final placement needs it
export GPL_KEEP_OVERFLOW = 0
export GPL_ROUTABILITY_DRIVEN = 1

# Scan
export SCAN_CHAINS = 8
export SCAN_KEEP_PLAIN = *u_stage*

# The project's own report replaces the flow's metrics, which cost minutes a stage at this size
export SKIP_REPORT_METRICS = 1
