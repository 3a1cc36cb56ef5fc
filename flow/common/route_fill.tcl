# Filler ahead of detailed routing

# Fill the rows now, so that the router sees the decap cells' metal. Added
# after routing, they can break spacing to the wires.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
