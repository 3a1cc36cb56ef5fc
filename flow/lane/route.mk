# Lane settings from the clock tree on, ahead of the common ones
#
# The routed lane (lane_route3) lost about 44 ps a failing path to its
# clock: the gated trees and the register tree share only the clk port, so
# the 5% OCV acts on all of their 330 to 370 ps of insertion delay (about
# 32 ps), and the clock gates' enables are captured on the gates' early
# clock. Read on lane_route3's routed database, SLVT clock buffers took
# the worst launch's insertion from 356 to 306 ps and setup from -56.6 to
# -50.0 ps on top of the Vt swaps. The tree is built of SLVT buffers, and
# its clock gates are swapped to SLVT ahead of it.
export RATLINE_ROOT ?= $(realpath $(dir $(DESIGN_CONFIG))/../..)
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
export PRE_CTS_TCL = $(RATLINE_ROOT)/flow/lane/cts_prepare.tcl

include $(RATLINE_ROOT)/flow/common/route.mk
