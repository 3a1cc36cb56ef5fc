# Wire parasitics
source /opt/orfs/flow/platforms/asap7/setRC.tcl

# Estimate clock wires as M5 (19 ohm/um), where the tree is routed, rather
# than at the platform's 51 ohm/um, which overstates insertion delay
set_wire_rc -clock -layer M5
