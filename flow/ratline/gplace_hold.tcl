# Scan enable held out of timing-driven placement

# The timing-driven pass stops (RSZ-2008) while it rebuffers scan_en, whose
# loads span the die and reach the front end's far edge. Keep the net
# untouched, and so unbuffered at its port, until the stitch hook releases
# it. repair_design then builds its tree.
set_dont_touch [get_nets scan_en]
