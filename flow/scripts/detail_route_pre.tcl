# Decap cells carry M1 obstructions, so the rows are filled before detailed
# routing, where the router still sees them.
filler_placement $::env(FILL_CELLS)
check_placement
