# Filler ahead of detailed routing

# Fill every row gap before the router runs, so that the router sees the decap cells' metal
# and no filler is dropped next to a finished wire
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
