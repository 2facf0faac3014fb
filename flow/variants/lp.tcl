# Low-power version (release 1.5): release 1.2's function at 120 MHz on the outline and floorplan of release 1.1

# floorplan: outline
# The version keeps release 1.1's die exactly, whatever its cell area.
set die_size {1826.40 1220.94}

# placement
# Placed with their gated clock nets, the tile memory's post registers of all four banks gathered around
# their one gate in pair 0's channel, drew the lookup's post differences to the channel's east mouth, and
# global routing overflowed there.
set place_hold_gated_clocks 1

# floorplan: slots
# With the gated registers placed by their data alone, the routes of the tile loader's write bus and the
# lookup's read addresses crowded the mouths of slots 0 and 1 below the north row, as in the compact
# derivative; 20 um of the band below each slot stay free of logic.
set slot_mouth_depth 20.0
